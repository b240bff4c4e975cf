#!/usr/bin/env python3
# Timing model check on a wrapper

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WRAPPER = "tests/handoff/dmu_wrapper.v"
CONFIG = "signoff/dmu.toml"
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
JUDGED = ("ss", "ff")

# Interfaces of the functional mode with the clock of each port group
INTERFACES = [
    ("pixel in", "input", "clk", ["pix_in_*"]),
    ("pixel out", "output", "clk", ["pix_out_*"]),
    ("compensation write in", "input", "clk", ["comp_wr_valid", "comp_wr_last", "comp_wr_line*", "comp_wr_data*"]),
    ("compensation write out", "output", "clk", ["comp_wr_ready"]),
    ("sense in", "input", "clk", ["sense_in_*"]),
    ("sense out", "output", "clk", ["sense_out_*"]),
    ("axi in", "input", "axi_clk", ["s_axi_*"]),
    ("axi reset", "input", "axi_clk", ["axi_rst_n"]),
    ("axi out", "output", "axi_clk", ["s_axi_*"]),
    ("scan in", "input", "clk", [f"scan_in[{bit}]" for bit in range(16)]),
    ("scan out", "output", "clk", [f"scan_out[{bit}]" for bit in range(16)]),
    ("scan in 16", "input", "axi_clk", ["scan_in[16]"]),
    ("scan out 16", "output", "axi_clk", ["scan_out[16]"]),
]

# Ports with no budget: clocks, and the core reset and scan enable, which the
# model leaves without a hold arc or holds at 0
UNBUDGETED = {"clk", "axi_clk", "rst_n", "scan_en"}

STA_SCRIPT = """\
read_liberty {driver_library}
read_liberty {model}
read_verilog {wrapper}
link_design dmu_wrapper
puts "MODEL [get_full_name [get_lib_cells */dmu]]"
read_sdc {sdc}

# Report the worst slack of each port and check
foreach port [get_ports *] {{
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach side {{max min}} {{
    if {{$direction eq "input"}} {{
      set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }} else {{
      set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }}
    if {{[llength $paths]}} {{
      puts "SLACK $name $side [get_property [lindex $paths 0] slack]"
    }}
  }}
}}
"""


def fail(message):
    print(f"FAIL  {message}")
    print("Timing model check: could not run")
    sys.exit(1)


# Match a port name to a pattern, a bus bit only exactly
def matches(name, pattern):
    return name == pattern or ("[" not in pattern and fnmatch.fnmatchcase(name, pattern))


# Return the first port entry of the functional mode that matches a port
# and gives a budget in the given direction, as sign-off reads them
def budget(entries, port, direction):
    key = f"{direction}_ns"
    for entry in entries:
        if "func" not in entry.get("modes", ["func"]):
            continue
        if key in entry and matches(port, entry["name"]):
            return entry[key]
    return None


# Return the first functional clock entry that matches a clock
def clock_entry(entries, clock):
    for entry in entries:
        if "func" in entry.get("modes", ["func"]) and matches(clock, entry["name"]):
            return entry
    return None


# Return the wrapper's ports, one for each bit, with their directions
def port_names(wrapper):
    names = []
    text = open(wrapper).read()
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)", text, re.M):
        if width:
            high, low = map(int, width[1:-1].split(":"))
            names += [(f"{name}[{bit}]", direction) for bit in range(low, high + 1)]
        else:
            names.append((name, direction))
    return names


parser = argparse.ArgumentParser(description="Time a wrapper of each hand-off timing model against the port budgets")
parser.add_argument("--views", default="build/handoff", help="hand-off folder (default build/handoff)")
parser.add_argument("--corners", nargs="*", default=list(CORNERS), help="corners to check (default ss tt ff)")
args = parser.parse_args()
os.chdir(ROOT)

# Read the budgets, clocks and port conditions from the sign-off configuration
if shutil.which("sta") is None:
    fail("sta is not on PATH")
try:
    config = tomllib.load(open(CONFIG, "rb"))
    limits = tomllib.load(open(config["include"], "rb"))
    design = json.load(open(config["design"]))
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read the sign-off configuration: {error}")
ports_config = limits.get("timing", {}).get("port", []) + config.get("timing", {}).get("port", [])
clocks_config = limits.get("timing", {}).get("clock", []) + config.get("timing", {}).get("clock", [])
periods = {clock["port"]: clock["period_ns"] * 1000.0 for clock in design["clocks"]}
uncertainty = {}
for clock in periods:
    entry = clock_entry(clocks_config, clock)
    if entry is None:
        fail(f"no functional clock entry for {clock}")
    uncertainty[clock] = [value * 1000.0 for value in entry["uncertainty_ns"]]
conditions = next((entry for entry in ports_config if entry["name"] == "*" and "driver" in entry), None)
if conditions is None:
    fail("no port driver and load in the sign-off configuration")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
driver_cell = conditions["driver"]
flavor = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[driver_cell.rsplit("_", 1)[1]]

# Sort the wrapper's ports into interfaces
ports = port_names(WRAPPER)
if not ports:
    fail(f"no ports in {WRAPPER}")
directions = dict(ports)
groups = {name: [] for name, *_ in INTERFACES}
budgets = {}
loose = []
for port, direction in ports:
    if port in UNBUDGETED:
        continue
    match = next((entry for entry in INTERFACES if entry[1] == direction
                  and any(matches(port, pattern) for pattern in entry[3])), None)
    if match is None:
        loose.append(port)
        continue
    value = budget(ports_config, port, direction)
    if value is None:
        fail(f"{port} has no functional {direction} budget in the sign-off configuration")
    groups[match[0]].append(port)
    budgets[port] = (match[2], value)
if loose:
    fail(f"ports in no interface: {', '.join(loose)}")

# Ports that the specification leaves untimed
allowed = set()
for entry in config.get("allow", []):
    if entry.get("what") in ("unread_input", "constant_output"):
        allowed.update(entry["names"])

failures = 0
check_folder = os.path.join(args.views, "check")
os.makedirs(check_folder, exist_ok=True)
for corner in args.corners:
    tag = CORNERS.get(corner)
    if tag is None:
        fail(f"unknown corner {corner}")
    model = os.path.join(args.views, f"dmu_{corner}.lib")
    latency_file = os.path.join(args.views, f"dmu_{corner}.latency")
    driver_library = os.path.join(platform, f"asap7sc7p5t_INVBUF_{flavor}_{tag}_nldm_220122.lib.gz")
    print(f"Corner {corner}: {model}")
    missing = [path for path in (model, latency_file, driver_library) if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  {corner:<4} load          missing {', '.join(missing)}")
        failures += 1
        continue

    # Count budgets from the block's mean clock arrival, as the specification does
    mean = {}
    for line in open(latency_file):
        fields = line.split()
        if len(fields) == 2 and not line.startswith("#"):
            mean[fields[0]] = float(fields[1])
    if set(mean) != set(periods):
        print(f"FAIL  {corner:<4} load          {latency_file} gives {sorted(mean)}, not {sorted(periods)}")
        failures += 1
        continue

    # Write the wrapper's constraints
    sdc_path = os.path.join(check_folder, f"wrapper_{corner}.sdc")
    lines = ["# Wrapper constraints at the specification's port budgets", ""]
    for clock, period in periods.items():
        lines.append(f"create_clock -name {clock} -period {period:.1f} [get_ports {clock}]")
        lines.append(f"set_clock_uncertainty -setup {uncertainty[clock][1]:.1f} [get_clocks {clock}]")
        lines.append(f"set_clock_uncertainty -hold {uncertainty[clock][0]:.1f} [get_clocks {clock}]")
    lines.append("")
    lines.append("# Propagate the clocks. With ideal clocks OpenSTA takes the model's clock")
    lines.append("# tree delay out of its arcs, as if the block's registers were ideal too.")
    lines.append("set_propagated_clock [all_clocks]")
    lines.append("")
    lines.append("# Drive the data inputs only. The budgets count from the mean arrival")
    lines.append("# after the edge at the block's clock pins, the latency file's figure,")
    lines.append("# so the clock edge stands at the pins: a driver there would delay it")
    lines.append("# and move every budget by the driver's delay.")
    lines.append(f"set_driving_cell -lib_cell {driver_cell} -pin Y [all_inputs -no_clocks]")
    lines.append(f"set_load {conditions['load_ff']} [all_outputs]")
    lines.append("set_case_analysis 0 [get_ports scan_en]")
    for port, (clock, (low, high)) in budgets.items():
        early, late = low * 1000.0, high * 1000.0
        if directions[port] == "input":
            lines.append(f"set_input_delay -clock {clock} -max {mean[clock] + late:.1f} [get_ports {{{port}}}]")
            lines.append(f"set_input_delay -clock {clock} -min {mean[clock] + early:.1f} [get_ports {{{port}}}]")
        else:
            lines.append(f"set_output_delay -clock {clock} -max {late - mean[clock]:.1f} [get_ports {{{port}}}]")
            lines.append(f"set_output_delay -clock {clock} -min {early - mean[clock]:.1f} [get_ports {{{port}}}]")
    with open(sdc_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    tcl_path = os.path.join(check_folder, f"wrapper_{corner}.tcl")
    with open(tcl_path, "w") as handle:
        handle.write(STA_SCRIPT.format(driver_library=driver_library, model=os.path.abspath(model),
                                       wrapper=os.path.abspath(WRAPPER), sdc=os.path.abspath(sdc_path)))

    # Time the wrapper
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", tcl_path], capture_output=True, text=True)
    with open(os.path.join(check_folder, f"wrapper_{corner}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("Error")]
    loaded = re.search(r"^MODEL (\S+)", result.stdout, re.M)
    if result.returncode or errors or not loaded:
        detail = errors[0] if errors else f"sta exit status {result.returncode}"
        print(f"FAIL  {corner:<4} load          {detail}")
        failures += 1
        continue
    print(f"PASS  {corner:<4} load          {loaded.group(1)} links in dmu_wrapper")
    slack = {}
    for port, side, value in re.findall(r"^SLACK (\S+) (max|min) (\S+)", result.stdout, re.M):
        slack[(port, side)] = float(value)

    # Judge each interface at its worst port
    judged = corner in JUDGED
    print(f"      mean arrival clk {mean['clk']:.1f} ps, axi_clk {mean['axi_clk']:.1f} ps")
    print(f"      {'Interface':<24} {'Ports':>5} {'Timed':>5} {'Budget':>7} {'Setup':>9} {'Hold':>9}  (ps)")
    for name, direction, clock, _ in INTERFACES:
        members = groups[name]
        if not members:
            continue
        timed = [port for port in members if (port, "max") in slack or (port, "min") in slack]
        worst = {}
        for side in ("max", "min"):
            values = [slack[(port, side)] for port in members if (port, side) in slack]
            worst[side] = min(values) if values else None
        text = {side: f"{value:9.1f}" if value is not None else f"{'none':>9}" for side, value in worst.items()}
        print(f"      {name:<24} {len(members):>5} {len(timed):>5} {budgets[members[0]][1][1] * 1000:>7.0f} "
              f"{text['max']} {text['min']}")
        untimed = [port for port in members if port not in timed and port not in allowed]
        bad = [side for side, value in worst.items() if value is None or value < 0]
        verdict = "PASS" if not untimed and (not bad or not judged) else "FAIL"
        if verdict == "FAIL":
            failures += 1
        label = "judged" if judged else "reported only"
        detail = f"setup {text['max'].strip()}, hold {text['min'].strip()} ps, {label}"
        if untimed:
            detail += f", no arc at {', '.join(untimed[:5])}"
        print(f"{verdict}  {corner:<4} {name:<24} {detail}")

if failures:
    print(f"Timing model check: {failures} failed")
    sys.exit(1)
print("Timing model check: all passed")
