#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tests/scan_shift/dmu_scan_tb.v"
SRAM_MODEL = "sim/fakeram7_256x256.v"
DATABASE = "build/flow/results/asap7/dmu/base/3_place.odb"
SCAN_PORTS = 17
SPARE_PREFIX = "spare_"


def fail(message):
    print(f"FAIL {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain of the placed dmu")
parser.add_argument("database", nargs="?", default=DATABASE, help=f"stitched database (default {DATABASE})")
parser.add_argument("--chains", help="chain file (default scan_chains.txt beside the database)")
parser.add_argument("--netlist", help="simulate this netlist instead of writing one from the database")
parser.add_argument("--check-bits", type=int, default=256, help="shift cycles beyond the longest chain (default 256)")
parser.add_argument("--out", default="build/sims/scan", help="work folder")
parser.add_argument("--timeout", type=int, default=900, help="simulation time limit in seconds (default 900)")
args = parser.parse_args()

os.chdir(ROOT)
os.makedirs(args.out, exist_ok=True)

# Check the tools and the cell models
tools = ["iverilog", "vvp"] if args.netlist else ["openroad", "iverilog", "vvp"]
for tool in tools:
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")
model_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
cell_models = sorted(glob.glob(os.path.join(model_folder, "asap7sc7p5t_*.v")))
empty_models = os.path.join(model_folder, "empty.v")
if not cell_models or not os.path.isfile(empty_models):
    fail(f"no ASAP7 cell models in {model_folder}")
for path in (BENCH, SRAM_MODEL):
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# Write the netlist from the database
chain_file = args.chains or os.path.join(os.path.dirname(args.database), "scan_chains.txt")
if args.netlist:
    netlist = args.netlist
    if not os.path.isfile(netlist):
        fail(f"netlist {netlist} is missing")
    print(f"using netlist {netlist}")
else:
    if not os.path.isfile(args.database):
        fail(f"database {args.database} is missing")
    netlist = os.path.join(args.out, "dmu_netlist.v")
    script = os.path.join(args.out, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(args.database)}\n")
        handle.write(f"write_verilog {os.path.abspath(netlist)}\n")
    print(f"writing the netlist of {args.database}")
    if os.path.exists(netlist):
        os.remove(netlist)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                            capture_output=True, text=True)
    with open(os.path.join(args.out, "write_netlist.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(netlist):
        sys.stdout.write(result.stdout + result.stderr)
        fail(f"openroad could not write the netlist (exit {result.returncode})")
if not os.path.isfile(chain_file):
    fail(f"chain file {chain_file} is missing")

# Map every Vt to the RVT models, which are the only ones in the kit
# The three Vt variants of a cell have the same function.
with open(netlist) as handle:
    text = handle.read()
text = re.sub(r"^(\s*[A-Za-z0-9]+_ASAP7_75t_)(?:L|SL|R)(\s)", r"\1R\2", text, flags=re.M)
simulated = os.path.join(args.out, "dmu_netlist_rvt.v")
with open(simulated, "w") as handle:
    handle.write(text)

# Check that every cell has a model
defined = set()
for path in cell_models + [empty_models, SRAM_MODEL]:
    with open(path) as handle:
        defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
instances = [entry for entry in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, flags=re.M)
             if entry[0] != "module"]
masters = {master for master, _ in instances}
missing = sorted(masters - defined)
if missing:
    fail(f"no simulation model for {', '.join(missing)}")
scan_flops = {name.lstrip("\\") for master, name in instances if master.startswith("SDF")}
plain_flops = sorted(name.lstrip("\\") for master, name in instances if re.match(r"(DFF|DHL|DLL|ASYNC)", master))
spare_flops = [name for name in plain_flops if name.startswith(SPARE_PREFIX)]
plain_flops = [name for name in plain_flops if not name.startswith(SPARE_PREFIX)]
print(f"netlist: {len(instances)} instances of {len(masters)} cells, {len(scan_flops)} scan flops")
print(f"flops and latches without scan, spares aside: {len(plain_flops)}")
for name in plain_flops:
    print(f"  {name}")
print(f"spare flops without scan: {len(spare_flops)}")

# Read the chains
chains = {}
with open(chain_file) as handle:
    for number, line in enumerate(handle, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(f"{chain_file}:{number} has {len(fields)} fields, not 4")
        chain, position, name, clock = int(fields[0]), int(fields[1]), fields[2], fields[3]
        entries = chains.setdefault(chain, [])
        if position != len(entries):
            fail(f"{chain_file}:{number} gives position {position} where {len(entries)} was expected")
        entries.append((name.replace("\\", ""), clock))
if sorted(chains) != list(range(SCAN_PORTS)):
    fail(f"{chain_file} lists chains {sorted(chains)}, not 0 to {SCAN_PORTS - 1}")
listed = [name for chain in sorted(chains) for name, _ in chains[chain]]
unknown = [name for name in listed if name not in scan_flops]
if unknown:
    fail(f"{len(unknown)} flops of the chain file are not scan flops in the netlist, the first is {unknown[0]}")
if len(set(listed)) != len(listed):
    fail(f"{chain_file} lists a flop twice")
for chain in sorted(chains):
    clocks = sorted({clock for _, clock in chains[chain]})
    print(f"chain {chain}: {len(chains[chain])} flops on {', '.join(clocks)}")
unchained = len(scan_flops) - len(listed)
if unchained:
    print(f"note: {unchained} scan flops of the netlist are on no chain of the chain file")

# Describe the chains to the bench
include = os.path.join(args.out, "scan_chains.vh")
with open(include, "w") as handle:
    handle.write(f"localparam CHAINS = {len(chains)};\n")
    handle.write(f"localparam FLOPS = {len(listed)};\n")
    handle.write(f"localparam MAX_LENGTH = {max(len(entries) for entries in chains.values())};\n")
    handle.write("integer length [0:CHAINS-1];\n")
    handle.write("integer offset [0:CHAINS-1];\n")
    handle.write("wire [FLOPS-1:0] tap;\n\n")
    handle.write("initial begin\n")
    offset = 0
    for chain in sorted(chains):
        handle.write(f"  length[{chain}] = {len(chains[chain])};\n")
        handle.write(f"  offset[{chain}] = {offset};\n")
        offset += len(chains[chain])
    handle.write("end\n\n")
    for index, name in enumerate(listed):
        handle.write(f"assign tap[{index}] = u_dmu.\\{name} .QN;\n")

# Compile
image = os.path.join(args.out, "dmu_scan_tb.vvp")
sources = [BENCH, simulated] + cell_models + [empty_models, SRAM_MODEL]
print(f"compiling the bench, the netlist and {len(cell_models) + 2} model files with iverilog")
start = time.time()
result = subprocess.run(["iverilog", "-g2012", "-I", args.out, "-o", image, "-s", "dmu_scan_tb",
                         f"-Pdmu_scan_tb.CHECK_BITS={args.check_bits}"] + sources,
                        capture_output=True, text=True)
with open(os.path.join(args.out, "compile.log"), "w") as log:
    log.write(result.stdout + result.stderr)
if result.returncode != 0:
    sys.stdout.write((result.stdout + result.stderr)[-4000:])
    fail(f"iverilog exited with {result.returncode}")
print(f"compiled in {time.time() - start:.0f} s")

# Simulate and relay the bench's lines
print("simulating")
start = time.time()
lines = []
with open(os.path.join(args.out, "simulate.log"), "w") as log:
    process = subprocess.Popen(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    try:
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            print(line, flush=True)
            if time.time() - start > args.timeout:
                process.kill()
                fail(f"simulation ran past {args.timeout} s")
    finally:
        process.wait()
print(f"simulation took {time.time() - start:.0f} s")
if process.returncode != 0:
    fail(f"vvp exited with {process.returncode}")

# Count the verdicts
passed = sum(1 for line in lines if line.startswith("pass chain "))
failed = sum(1 for line in lines if line.startswith("FAIL chain "))
if not any(line.startswith("bench done:") for line in lines):
    print("FAIL the bench did not finish")
    failed += 1
elif passed + failed != len(chains):
    print(f"FAIL the bench gave {passed + failed} verdicts for {len(chains)} chains")
    failed += 1
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
