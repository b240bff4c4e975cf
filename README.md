# DMU

The DMU is the per-subpixel demura engine of the timing controller of a 4K
120 Hz OLED monitor. Each core cycle it takes one pixel of three 10-bit codes,
corrects each subpixel for the mobility and threshold of its drive transistor
with terms from six 256x256 SRAMs, and returns three source-driver codes
exactly 48 cycles later. It is built flat in ASAP7 at 1.188 GHz, with about
50,000 cells.

![Placed layout, run 3](runs/r03-place.png)

The design is **not signed off**. The RTL, model and testbench pass, and the
RTL is frozen with its outline (a die of 253.26 x 180.90 um). Run 3 placed
the design with each color's tables fenced into its lane, built the clock
trees with a register spread of 125.7 ps at the slow corner, and routed it
globally with no overflow. Its slow-corner setup misses by 287.6 ps on
global-route parasitics, before any repair on them, and detailed routing was
in its fourth and last iteration at this commit, with 3,860 markers left after the third. The whole sign-off run is still open.

## Targets

Figures come from run 3 (commit `9d6c644`, placement, clock trees and global
routing) unless noted. The bench figures come from
`signoff run signoff/dmu.toml --only lock,design,bench,coverage,mutants` on
commit `fd65ce1`, whose RTL is the frozen RTL.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Function | bit-exact against the reference model | 9 of 9 bench runs pass, every output pixel compared | met on RTL |
| Throughput | 1 pixel a cycle | 1.0 (`bench_pixels_per_cycle`) | met on RTL |
| Latency | exactly 48 cycles | 48 (`bench_latency_cycles`) | met on RTL |
| Core clock | 841.8 ps at SS with OCV | WNS -5.6 ps with ideal clocks at placement; -21.6 ps after the tree and its repair; -287.6 ps, TNS -135,107 ps on global-route parasitics without repair | open |
| Hold | SS and FF | -84.5 ps at SS, -154.8 ps at FF on global-route parasitics without repair | open |
| Outline | 1.4:1, 54% starting utilization | die 253.26 x 180.90 um, 1.4000, 54.0% | met |
| Pin edges | west, east, north, south as specified | floorplan check passes | met at placement |
| Routing layers | signals M1 to M7, supply M8 and M9 | global route on M2 to M7 with no overflow; floorplan check passes | open |
| SLVT share | at most 25% of cells | 6.8% at placement, 7.4% after global routing | met so far |
| RVT share after the ECO | at least 30% | 65.1% before any ECO | not run |
| Static IR drop | at most 3% a rail, 5 mW an SRAM | not measured | open |
| Coverage | 90% lines and branches | passes (signoff coverage) | met |
| Mutants | 26 of 30, 14 of 20 in control | passes, 2 survivors | met |
| Cells | about 50,000 (estimate) | 49,185 synthesized, 51,440 placed, 62,088 after the tree | recorded |
| TT leakage before and after the ECO | reported | 85.1 uW in the cells and 773.4 uW estimated for the SRAMs after global routing (`make leakage`); the ECO has not run | open |

## What is closed and what is open

Closed:

- the specification (`doc/plan.rst`) with RTL freeze and the outline, the
  interface description (`doc/interface.rst`) and the review table
  (`doc/design_review.rst`);
- the full-size RTL, the reference model with its self-test, and the
  testbench, which pass `signoff run --only lock,design,bench,coverage,mutants`;
- the project's own checks: the four-state reset simulation, the scan shift
  simulation through all 17 chains, the floorplan check, and the Vt mix and
  outline check, each seen to fail on a bad input (`doc/verification.rst`);
- constraints for both modes and the flow through global routing, with the
  early sign-off passing on the placed database.

Open, with their rows in `signoff/pending`:

- timing: the store's bank enables are decided in the tracker and registered
  in every store in the same cycle, a path across the die (run 3 record);
  hold misses on global-route parasitics were left to an ECO on the routed
  database;
- detailed routing (bounded at four iterations), GDS and the whole sign-off
  run;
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
| `make groute`, `make route`, `make final` | clock trees, global and detailed routing, GDS and the final reports |
| `make signoff` | the whole design to GDS, then `signoff run` and the project's own checks |
| `make check-floorplan` | the floorplan and scan check of the placed design |
| `make check-layout` | the Vt mix and outline of `build/flow/final.odb` (`LAYOUT_DB=` for another) |
| `make leakage` | the leakage at TT of the same database |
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
| `scripts/` | CI, floorplan and layout checks, TT leakage, four-state and scan shift simulations |
| `signoff/` | the sign-off configuration, limits and pending items |
| `doc/` | specification, interface and design review |
| `runs/` | the runs table and a record of each run that decided something |
