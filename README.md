# DMU

The DMU is the per-subpixel demura engine of the timing controller of a 4K
120 Hz OLED monitor. Each core cycle it takes one pixel of three 10-bit codes,
corrects each subpixel for the mobility and threshold of its drive transistor
with terms from six 256x256 SRAMs, and returns three source-driver codes
exactly 48 cycles later. It is built flat in ASAP7 at 1.188 GHz, with about
50,000 cells.

![Routed layout of run 8, M3 to M7; the router left no markers](runs/r08-routed.png)

The design is **not signed off**. The RTL, model and testbench pass, and the
RTL is frozen with its outline (a die of 253.26 x 180.90 um), with the
changes since the freeze that reports called for (the plan, "RTL freeze").
Run 8, the latest routed run, went from run 6's synthesized netlist through
placement with the power grid's M7 straps, run 6's clock tree stage and a
detailed route that ran to its own end with no violation left, to a final
database and GDS, and the whole sign-off ran on it in both modes at every
corner. DRC now passes, with the M7 straps, as do routing, LVS, electrical
and IR drop. Open are four setup misses of 25.9 ps at most in the blue
lane's voltage-code stage, which the ECO stage's Vt swaps could not close,
the port-register skew and the clock slew at the sense exit registers, and
the sign-off record. Run 6 before it closed setup and hold by its ECO's Vt
swaps but had DRC markers at the old grid's stacked vias. The Vt-recovery
ECO on run 8 recovered 18% of the cells' TT leakage without a timing
change, and its sign-off passes DRC and the frozen-design check. The tree
stage has since changed (useful skew, stronger chain ends). Run 9 took it
from run 8's placement through global route with no overflow and setup at
-44.0 ps (run 8: -65.6 ps), but with the port registers 46.0 ps from the
mean at SS there. Its detailed route ended with no violation in 2 h 32 min,
and on the routed database the ECO stage's Vt swaps took setup from -19.4
to -9.1 ps at SS and hold from -5.1 to +2.0 ps at FF; the stage's rerouting
path, for the four misses left, and everything after it had not ended at
this commit (`runs/r09-useful-skew.rst`). The run records in `runs/` give the causes and the
next changes.

## Targets

Figures come from run 8's final database, after the ECO stage's Vt swaps,
and the whole sign-off run on it (RTL at commit `633c6ab`, flow at commit
`80dbeb0`, ECO stage at commit `2facd0c` with its database written after
the swaps, `runs/r08-m7-straps.rst`) unless noted. Run 6's figures come from
its final database after its ECO (flow at commit `dc02873`, ECO stage at
commit `5261729`, `runs/r06-eco.rst`). The bench figures come from
`signoff run signoff/dmu.toml --only lock,design,bench,coverage,mutants`
on commit `633c6ab`, and the same checks passed again in the whole sign-off
runs of runs 6 and 8.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Function | bit-exact against the reference model | 11 of 11 bench runs pass, every output pixel compared | met on RTL |
| Throughput | 1 pixel a cycle | 1.0 (`bench_pixels_per_cycle`) | met on RTL |
| Latency | exactly 48 cycles | 48 (`bench_latency_cycles`) | met on RTL |
| Core clock | 841.8 ps at SS with OCV | run 8: WNS -25.9 ps at SS at 4 of 22,730 endpoints, blue voltage-code stage (-37.7 ps at 11 before the Vt swaps); run 6: +3.1 ps after its ECO | open |
| Hold | SS, TT and FF | run 8: +9.0 ps at SS, +5.4 ps at TT, +2.0 ps at FF in both modes (-5.7 ps at FF before the Vt swaps) | met |
| Clock tree | slew at most 60 ps at TT, port registers within 5% of the period of the mean clock arrival | run 8: slew 75.8 ps at TT at 40 of 10,489 register clock pins; port registers up to 62.8, 42.8 ps at SS, TT from the mean (101 and 6 of 879 over); register spread 99.7 ps at SS | open |
| Outline | 1.4:1, 54% starting utilization | die 253.26 x 180.90 um, 1.4000; 54.0% at the freeze (floorplan check allows 0.54 +- 0.005) | met |
| Pin edges | west, east, north, south as specified | floorplan check passes on run 6's final database | met |
| Routing | signals M1 to M7, supply M8 and M9, clean | run 8: routed on M2 to M7; the router ended with no violation, and sign-off's routing check passes | met |
| DRC and LVS | clean | run 8: DRC passes with the M7 straps (no marker in a judged rule, 99 windows), LVS passes | met |
| SLVT share | at most 25% of cells | run 8: 10.52% of 58,954 | met so far |
| RVT share after the ECO | at least 30%, SLVT at most 25% | run 8: 73.19% RVT, 6.20% SLVT of 58,954 after the Vt-recovery ECO on its final database, which is not closed (60.47% and 10.52% before; `make check-layout`) | measured, not closed |
| Static IR drop | at most 3% a rail, 5 mW an SRAM | run 8: 1.97% (signoff ir, ideal supplies at the M9 pins) | met |
| Power | reported | run 8: 81.4 mW on the workload at TT, with the SRAM model's power (estimate) | recorded |
| Coverage | 90% lines and branches | 99.07% lines, 98.77% branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20, 2 survivors | met |
| Cells | about 50,000 (estimate) | 48,749 synthesized (`synth_cells`), 58,954 routed in run 8 | recorded |
| TT leakage before and after the ECO | reported | run 8: cells 152.95 uW before and 125.48 uW after the Vt-recovery ECO on its final database, which is not closed; SRAMs 773.4 uW (estimate) (`make leakage`) | measured, not closed |
| Hand-off views | GDS, LEF, Liberty at SS, TT, FF, netlist, SPEF, SDC per mode | built by `make handoff` from the Vt-recovery ECO's databases of runs 6 and 8; `make handoff-check` passes on run 6's views (abstract, SPEF, Liberty against the port budgets) and fails on run 8's at the sense exit, setup -22.9 ps at SS in the model | open |

## What is closed and what is open

Closed:

- the specification (`doc/plan.rst`) with RTL freeze and the outline, the
  interface description (`doc/interface.rst`) and the review table
  (`doc/design_review.rst`, with the cases of both reviews);
- the full-size RTL, the reference model with its self-test, and the
  testbench, which pass `signoff run --only lock,design,bench,coverage,mutants`;
- a proof that the write data register holds each beat until the macros
  take it (`make formal`);
- the project's own checks: the four-state reset simulation, the scan shift
  simulation through all 17 chains, the floorplan check, and the Vt mix and
  outline check, each seen to fail on a bad input (`doc/verification.rst`);
- constraints for both modes and the flow to a routed GDS (`make final`),
  with repair after the tree and on global-route parasitics, and the early
  sign-off passing on the placed database;
- a detailed route that runs to its own end with no violation left, and
  sign-off's routing, LVS and electrical checks passing on runs 6 and 8;
- DRC: the power grid joins the M6 straps to M8 through M7 straps, and
  sign-off's DRC check passes on run 8's routed GDS and on the GDS of its
  Vt-recovery ECO (run 6, with stacked M5 to M8 vias, had markers of
  M6.W.2 and V7.M7.EN.1 there);
- hold at every corner in both modes on run 8 after the ECO stage's Vt
  swaps, and setup and hold on run 6 after its ECO (`runs/r06-eco.rst`);
- whole sign-off runs in both modes on the routed databases of runs 6 and
  8, with every miss listed in `signoff/pending`;
- static IR drop and power on run 8's routed database;
- the Vt-recovery ECO as a make stage with its own sign-off configuration,
  which keeps the cells around failing endpoints and rechecks the whole
  design after its swaps; on run 8 it passes the frozen-design check and
  DRC, and adds no timing miss. The hand-off views with their checks and
  the integration notes (`doc/integration.rst`) were run on run 6's
  database after its timing ECO.

Open, with their rows in `signoff/pending`:

- setup: on run 8, four endpoints of the blue voltage-code stage miss by up
  to 25.9 ps at SS after the ECO's Vt swaps. Every cell on the path is SLVT
  and its capture clock arrives 77.5 ps before its launch clock. The tree
  stage now gives such registers useful skew after repair, where their
  outgoing paths and hold allow it (the plan, "Clocks, scan and Vt"). Run 9,
  with it, missed by 19.4 ps at five endpoints after routing and by 9.1 ps
  at four after the ECO's Vt swaps; its ECO's rerouting path had not ended
  at this commit;
- clock tree: on run 8, built with run 6's tree stage, the port registers
  are up to 62.8 ps at SS and 42.8 ps at TT from the mean clock arrival of
  all registers (at most 42.1), and 40 sense exit registers see up to
  75.8 ps of clock slew at TT (at most 60). Sign-off measures the port
  registers from the mean of all registers, not from their own mean, which
  the tree stage balances them to. The flow's present tree stage left them
  37.1 ps from that mean after balancing and 45.4 ps on global-route
  parasitics on run 8's placement, and now ends delay chains in front of
  more than twelve registers with a BUFx6f; no routed run has it yet
  (`runs/r08-m7-straps.rst`);
- the ECO stage's rerouting path, for misses that Vt swaps cannot close, has
  not completed a route: its router sweeps the whole design in each early
  iteration, about an hour each. It now repairs hold only where hold misses
  its margin, which in run 8 would have saved 153 new hold cells; on run 9
  it added 11 cells and resized 20;
- the Vt-recovery ECO's sign-off, the hand-off views and the leakage and Vt
  mix figures rest on databases that are not closed;
- the sign-off record (`runs/signoff.csv`) waits for a sign-off candidate.

## Building and testing

You need the `signoff` command (the project's sign-off tool), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, SymbiYosys for `make formal`, KLayout with its Python module, and Python 3 with NumPy.

Run the tests as CI does:

    make ci

This runs the model's self-test, the function checks of `signoff`
(lock, design, bench, coverage, mutants), the flow through placement with its
checks, the floorplan check and the early sign-off. A run in a fresh clone
took about 18 minutes on this 15-core machine when it was otherwise idle
(commit `3a2145a`). Fresh clones of commits `8f586e8`, `d695f99`,
`6cc6410` and `9fb2748` passed too, in 75, 31, 35 and 91 minutes at low
priority beside other runs (the last beside a 14-thread detailed route).

Other targets:

| Target | What it builds |
|---|---|
| `make synth` | synthesized netlist, `build/flow/dmu_synth.v` |
| `make place` | floorplan, power grid, scan and placement, `build/flow/placed.odb` |
| `make report` | placed timing, density and picture |
| `make groute`, `make route`, `make final` | clock trees, global and detailed routing, GDS and the final reports |
| `make eco` | timing repair on the routed database, `build/flow/eco.odb` with `build/flow/eco_report.txt`, which the final stage then takes as its routed database |
| `make vt_eco` | the Vt-recovery ECO on the final database, `build/flow/vt_eco.odb` and its GDS |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff/` (`HANDOFF_DB=` for another database) and their checks |
| `make signoff` | the whole design to GDS and the Vt-recovery ECO, then `signoff run` of both configurations, the hand-off checks and the project's own checks |
| `make formal` | the proof that the write data register holds each beat until the macros take it (SymbiYosys) |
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
