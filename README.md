# DMU

The DMU is the per-subpixel demura engine of the timing controller of a 4K
120 Hz OLED monitor. Each core cycle it takes one pixel of three 10-bit codes,
corrects each subpixel for the mobility and threshold of its drive transistor
with terms from six 256x256 SRAMs, and returns three source-driver codes
exactly 48 cycles later. It is built flat in ASAP7 at 1.188 GHz, with about
50,000 cells.

![Placed layout, run 1](runs/r01-place.png)

The design is **not signed off**. The RTL, model and testbench pass, and the
design is placed on its floorplan with timing met to within 1 ps at the slow
corner. After the clock trees and global routing (run 2) the slow corner
misses by 133.6 ps, mostly from clock skew. Detailed routing and the whole
sign-off run are still open.

## Targets

Figures come from run 1 (commit `e5ac1a0`, placement) or run 2 (commit
`cd6dbef`, clock trees and global routing), as noted. The bench
figures come from `signoff run signoff/dmu.toml --only lock,design,bench,coverage,mutants`
on commit `fd65ce1`.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Function | bit-exact against the reference model | 9 of 9 bench runs pass, every output pixel compared | met on RTL |
| Throughput | 1 pixel a cycle | 1.0 (`bench_pixels_per_cycle`) | met on RTL |
| Latency | exactly 48 cycles | 48 (`bench_latency_cycles`) | met on RTL |
| Core clock | 841.8 ps at SS with OCV | WNS -1.0 ps with ideal clocks (run 1); -133.6 ps, TNS -4,946.5 ps after global routing (run 2) | open |
| AXI clock | 1683.6 ps | WNS +341.9 ps with ideal clocks (run 1) | open |
| Hold | SS and FF | -19.3 ps at SS, -11.2 ps at FF after global routing (run 2) | open |
| Outline | 1.4:1, 54% starting utilization | 1.401, 54.1% (core 247.37 x 176.58 um) | met |
| Pin edges | west, east, north, south as specified | floorplan check passes | met at placement |
| Routing layers | signals M1 to M7, supply M8 and M9 | flow settings and floorplan check pass; not routed | open |
| SLVT share | at most 25% of cells | 6.7% (run 1), 8.9% after global routing (run 2) | met so far |
| RVT share after the ECO | at least 30% | 62.6% before any ECO | not run |
| Static IR drop | at most 3% a rail, 5 mW an SRAM | not measured | open |
| Coverage | 90% lines and branches | passes (signoff coverage) | met |
| Mutants | 26 of 30, 14 of 20 in control | passes, 2 survivors | met |
| Cells | about 50,000 (estimate) | 49,185 synthesized, 51,160 placed, 65,792 after hold repair (run 2) | recorded |
| TT leakage before and after the ECO | reported | not measured | open |

## What is closed and what is open

Closed:

- the specification (`doc/plan.rst`), the interface description
  (`doc/interface.rst`) and the review table (`doc/design_review.rst`);
- the full-size RTL, the reference model with its self-test, and the
  testbench, which pass `signoff run --only lock,design,bench,coverage,mutants`;
- the four-state reset simulation (12 of 12 outputs known after the minimum
  reset) and the scan shift simulation through all 17 chains on the placed
  database;
- constraints for both modes and the flow through placement, with the early
  sign-off passing.

Open, with their rows in `signoff/pending`:

- timing after the clock trees: the register tree's spread is 212.5 ps at
  the slow corner, and static table paths cross the die (run 2 record);
- detailed routing, GDS and the whole sign-off run;
- IR drop, power, leakage and the Vt-recovery ECO;
- the hand-off views.

## Building and testing

You need the `signoff` command (the project's sign-off tool), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module, and Python 3 with NumPy.

Run the tests as CI does:

    make ci

This runs the model's self-test, the function checks of `signoff`
(lock, design, bench, coverage, mutants), the flow through placement with its
checks, the floorplan check and the early sign-off. A run in a fresh clone
took about 17 minutes on this 15-core machine, 11 of them in the flow.

Other targets:

| Target | What it builds |
|---|---|
| `make synth` | synthesized netlist, `build/flow/dmu_synth.v` |
| `make place` | floorplan, power grid, scan and placement, `build/flow/placed.odb` |
| `make report` | placed timing, density and picture |
| `make four-state` | the four-state reset simulation in Icarus |
| `make scan-shift` | the scan shift simulation of the placed netlist |
| `python3 model/make_cases.py` | the golden vectors in `tests/cases/` |

`build/` holds every result and can be deleted. Each stage reruns only when
the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | the project's simulation models of the SRAM and the clock gate |
| `model/` | the reference model, its self-test and the vector generator |
| `tb/` | the top-level testbench |
| `tests/` | golden vectors and the benches of the project's own simulations |
| `flow/` | constraints and the flow scripts |
| `scripts/` | CI, floorplan check, four-state and scan shift simulations |
| `signoff/` | the sign-off configuration, limits and pending items |
| `doc/` | specification, interface and design review |
| `runs/` | the runs table and a record of each run that decided something |
