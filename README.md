# DMU

The DMU is the per-subpixel demura engine of the timing controller of a 4K
120 Hz OLED monitor. Each core cycle it takes one pixel of three 10-bit codes,
corrects each subpixel for the mobility and threshold of its drive transistor
with terms from six 256x256 SRAMs, and returns three source-driver codes
exactly 48 cycles later. It is built flat in ASAP7 at 1.188 GHz, with about
50,000 cells.

![Routed layout of run 4, M3 to M7, with the router's markers in red](runs/r04-routed.png)

The design is **not signed off**. The RTL, model and testbench pass, and the
RTL is frozen with its outline (a die of 253.26 x 180.90 um), with one change
since the freeze that a report called for (the plan, "RTL freeze"). Run 4
went from synthesis through detailed routing, bounded at two iterations, to a
final database and GDS, and the whole sign-off ran on it in both modes at
every corner. It ended in SIGNOFF OPEN: 22 checks pass, and routing, DRC,
LVS, slack, clocks, electrical and the record stay open. 2,824 router markers
are left, setup misses by 95.6 ps at SS and hold by 79.1 ps at FF on
extracted parasitics, and no repair has run on the routed database. The run
records (`runs/r03-route-signoff.rst`, `runs/r04-read-register.rst`) give
the causes and the next changes.

## Targets

Figures come from run 4's final database and whole sign-off run (flow at
commit `52a2420`) unless noted. The bench figures come from
`signoff run signoff/dmu.toml --only lock,design,bench,coverage,mutants` on
commit `3247431`, whose RTL is the frozen RTL with the one change that the
plan lists under "RTL freeze".

| Target | Specification | Measured | Status |
|---|---|---|---|
| Function | bit-exact against the reference model | 9 of 9 bench runs pass, every output pixel compared | met on RTL |
| Throughput | 1 pixel a cycle | 1.0 (`bench_pixels_per_cycle`) | met on RTL |
| Latency | exactly 48 cycles | 48 (`bench_latency_cycles`) | met on RTL |
| Core clock | 841.8 ps at SS with OCV | WNS -95.6 ps, TNS -4,998 ps, 186 endpoints, on extracted parasitics without repair | open |
| Hold | SS and FF | -33.0 ps at SS, -79.1 ps at FF (767 endpoints) without repair | open |
| Clock tree | slew at most 60 ps at TT, port-register skew within 5% of the period | 95.6 ps at a lane register; port skew 89.5 ps at SS, register spread 158.5 ps | open |
| Outline | 1.4:1, 54% starting utilization | die 253.26 x 180.90 um, 1.4000; 54.0% at the freeze, 53.9% after the read-request change (floorplan check allows 0.54 +- 0.005) | met |
| Pin edges | west, east, north, south as specified | floorplan check passes on the final database | met |
| Routing | signals M1 to M7, supply M8 and M9, clean | routed on M2 to M7; 2,197 violations and 228 shorts by sign-off's count | open |
| DRC and LVS | clean | markers in 14 rules; 100 shorts in LVS | open |
| SLVT share | at most 25% of cells | 9.51% of 58,986 | met so far |
| RVT share after the ECO | at least 30% | 62.1% before any ECO | not run |
| Static IR drop | at most 3% a rail, 5 mW an SRAM | 1.13% on VDD, 1.23% on VSS (signoff ir, ideal supplies at the M9 pins) | met |
| Power | reported | 78.30 mW on the workload at TT, 50.0 mW of it the SRAM model (estimate) | recorded |
| Coverage | 90% lines and branches | passes (signoff coverage) | met |
| Mutants | 26 of 30, 14 of 20 in control | passes, 2 survivors | met |
| Cells | about 50,000 (estimate) | 48,821 synthesized (`synth_cells`), 58,986 routed | recorded |
| TT leakage before and after the ECO | reported | 90.7 uW in the cells and 773.4 uW estimated for the SRAMs on the final database (`make leakage`); the ECO has not run | open |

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
- constraints for both modes and the flow to a routed GDS (`make final`),
  with the early sign-off passing on the placed database;
- a whole sign-off run in both modes on run 4's routed database, with every
  miss listed in `signoff/pending`, and the project's own checks on the same
  database;
- static IR drop and power on run 4's routed database.

Open, with their rows in `signoff/pending`:

- timing: the worst setup paths run from the fill port's write decision to
  every store's bank registers across the die, and no repair has run on the
  routed database;
- clock tree: port-register skew and register clock slew are over their
  limits after routing;
- detailed routing: the router is bounded at two iterations and leaves 2,824
  markers, most of them at the table strips, so routing, DRC and LVS fail;
- electrical: slew over the limit on 80 pins at SS, and three scan inputs
  without an input buffer;
- the timing ECO, the Vt-recovery ECO and leakage after it, and the hand-off
  views.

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
| `make eco` | timing repair on the routed database, `build/flow/eco.odb` with `build/flow/eco_report.txt`, which the final stage then takes as its routed database |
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
