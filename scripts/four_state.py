#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tests/four_state/dmu_reset_tb.v"
MODELS = ["sim/fakeram7_256x256.v", "sim/ICGx1_ASAP7_75t_R.v"]
OUTPUTS = 12


def fail(message):
    print(f"FAIL {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Four-state reset simulation of the dmu RTL in Icarus Verilog")
parser.add_argument("--reset-cycles", type=int, default=64, help="clk cycles with rst_n low (default 64)")
parser.add_argument("--axi-reset-cycles", type=int, default=8, help="axi_clk cycles with axi_rst_n low (default 8)")
parser.add_argument("--check-cycles", type=int, default=100, help="clk cycles checked after release (default 100)")
parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                    help="simulate FILE in place of the design file of the same name")
parser.add_argument("--netlist", help="simulate this gate netlist of dmu with the ASAP7 cell models instead of the RTL")
parser.add_argument("--out", default="build/sims/four_state", help="work folder")
args = parser.parse_args()

os.chdir(ROOT)
os.makedirs(args.out, exist_ok=True)

# Check the tools
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")

# Collect the design files
with open("design.json") as handle:
    design = json.load(handle)
files = list(design["files"])
for replacement in args.replace:
    name = os.path.basename(replacement)
    matches = [index for index, path in enumerate(files) if os.path.basename(path) == name]
    if len(matches) != 1:
        fail(f"{replacement} matches no design file")
    files[matches[0]] = replacement
    print(f"using {replacement} in place of the design's {name}")
sources = [BENCH] + files + MODELS

# Use the kit's RVT models for every Vt of a gate netlist
if args.netlist:
    if not os.path.isfile(args.netlist):
        fail(f"netlist {args.netlist} is missing")
    model_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    cell_models = sorted(glob.glob(os.path.join(model_folder, "asap7sc7p5t_*.v")))
    if not cell_models:
        fail(f"no ASAP7 cell models in {model_folder}")
    with open(args.netlist) as handle:
        text = handle.read()
    text = re.sub(r"^(\s*[A-Za-z0-9]+_ASAP7_75t_)(?:L|SL|R)(\s)", r"\1R\2", text, flags=re.M)
    simulated = os.path.join(args.out, "dmu_netlist_rvt.v")
    with open(simulated, "w") as handle:
        handle.write(text)
    print(f"using netlist {args.netlist} in place of the RTL")
    sources = [BENCH, simulated] + cell_models + [os.path.join(model_folder, "empty.v"), MODELS[0]]
for path in sources:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# Compile
image = os.path.join(args.out, "dmu_reset_tb.vvp")
print(f"compiling {len(sources)} files with iverilog")
compile_command = [
    "iverilog", "-g2012", "-o", image, "-s", "dmu_reset_tb",
    f"-Pdmu_reset_tb.RESET_CYCLES={args.reset_cycles}",
    f"-Pdmu_reset_tb.AXI_RESET_CYCLES={args.axi_reset_cycles}",
    f"-Pdmu_reset_tb.CHECK_CYCLES={args.check_cycles}",
] + sources
result = subprocess.run(compile_command, capture_output=True, text=True)
with open(os.path.join(args.out, "compile.log"), "w") as log:
    log.write(result.stdout + result.stderr)
if result.returncode != 0:
    sys.stdout.write(result.stdout + result.stderr)
    fail(f"iverilog exited with {result.returncode}")

# Simulate and relay the bench's lines
print("simulating")
start = time.time()
lines = []
with open(os.path.join(args.out, "simulate.log"), "w") as log:
    process = subprocess.Popen(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        log.write(line)
        line = line.rstrip("\n")
        lines.append(line)
        if not line.startswith("VCD"):
            print(line)
    process.wait()
print(f"simulation took {time.time() - start:.1f} s")
if process.returncode != 0:
    fail(f"vvp exited with {process.returncode}")

# Count the verdicts
passed = sum(1 for line in lines if re.match(r"pass \w+:", line))
failed = sum(1 for line in lines if re.match(r"FAIL \w+:", line))
if not any(line.startswith("bench done:") for line in lines):
    print("FAIL the bench did not finish")
    failed += 1
elif passed + failed != OUTPUTS:
    print(f"FAIL the bench gave {passed + failed} verdicts, not {OUTPUTS}")
    failed += 1
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
