# DMU

The DMU is the per-subpixel demura engine of the timing controller of a 4K
120 Hz OLED monitor. Each core cycle it takes one pixel of three 10-bit codes,
corrects each subpixel for the mobility and threshold of its drive transistor
with terms from six 256x256 SRAMs, and returns three source-driver codes
exactly 48 cycles later. It is built flat in ASAP7 at 1.188 GHz, with about
50,000 cells.

![Routed layout of run 6, M3 to M7; the router left no markers](runs/r06-routed.png)

The design is **not signed off**. The RTL, model and testbench pass, and the
RTL is frozen with its outline (a die of 253.26 x 180.90 um), with the
changes since the freeze that reports called for (the plan, "RTL freeze").
Run 6 went from run 5's synthesized netlist through placement, the planned
clock tree and a detailed route that ran to its own end with no violation
left, to a final database and GDS, and the whole sign-off ran on it in both
modes at every corner. Routing, LVS and electrical pass. The ECO stage then
closed setup and hold on the routed database by 53 Vt swaps, with no wire
changed, and the whole sign-off ran again: timing now passes at every corner
in both modes. Open are the port-register skew and the clock slew at four
pins, DRC markers in two rules at the power grid's stacked vias, which the
flow's grid now avoids but no routed run has yet, and the sign-off record.
The Vt-recovery ECO then recovered 18% of the cells' TT leakage without a
timing miss, and the hand-off views were written from its database and pass
their checks. The run records in `runs/` give the causes and the next
changes.

## Targets

Figures come from run 6's final database after its ECO and the whole
sign-off run on it (RTL at commit `633c6ab`, flow at commit `dc02873` up to
the route, ECO stage at commit `5261729`, `runs/r06-eco.rst`) unless noted. The bench figures
come from `signoff run signoff/dmu.toml --only lock,design,bench,coverage,mutants`
on commit `633c6ab`, and the same checks passed again in run 6's whole
sign-off run.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Function | bit-exact against the reference model | 11 of 11 bench runs pass, every output pixel compared | met on RTL |
| Throughput | 1 pixel a cycle | 1.0 (`bench_pixels_per_cycle`) | met on RTL |
| Latency | exactly 48 cycles | 48 (`bench_latency_cycles`) | met on RTL |
| Core clock | 841.8 ps at SS with OCV | WNS +3.1 ps at SS in both modes, after the ECO's Vt swaps (-9.5 ps at 1 endpoint before) | met |
| Hold | SS, TT and FF | +9.3 ps at SS, +7.6 ps at TT, +2.0 ps at FF in both modes (-8.3 ps at FF, 19 endpoints, before the ECO) | met |
| Clock tree | slew at most 60 ps at TT, port-register skew within 5% of the period | slew 62.7 ps at TT at 4 of 10,489 pins; port skew 46.5, 49.1 and 52.4 ps at SS, TT and FF (33, 15 and 15 of 877 registers over); register spread 84.9 ps at SS | open |
| Outline | 1.4:1, 54% starting utilization | die 253.26 x 180.90 um, 1.4000; 54.0% at the freeze (floorplan check allows 0.54 +- 0.005) | met |
| Pin edges | west, east, north, south as specified | floorplan check passes on the final database | met |
| Routing | signals M1 to M7, supply M8 and M9, clean | routed on M2 to M7; the router ended with no violation, and sign-off's routing check passes | met |
| DRC and LVS | clean | LVS passes; DRC markers in 2 rules, M6.W.2 (82) and V7.M7.EN.1 (12), at the power grid's stacked M5 to M8 vias; the flow's grid now joins M6 to M8 through M7 straps instead, not yet routed | open |
| SLVT share | at most 25% of cells | 9.13% of 63,454 | met so far |
| RVT share after the ECO | at least 30%, SLVT at most 25% | 75.83% RVT, 5.15% SLVT of 63,454 after the Vt-recovery ECO on run 6's database after its timing ECO, which is not closed (63.67% and 9.13% before) | measured, not closed |
| Static IR drop | at most 3% a rail, 5 mW an SRAM | 2.77% on VDD, 1.95% on VSS (signoff ir, ideal supplies at the M9 pins) | met |
| Power | reported | 81.9 mW on the workload at TT, with the SRAM model's power (estimate) | recorded |
| Coverage | 90% lines and branches | 99.07% lines, 98.77% branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20, 2 survivors | met |
| Cells | about 50,000 (estimate) | 48,749 synthesized (`synth_cells`), 63,454 routed | recorded |
| TT leakage before and after the ECO | reported | cells 149.21 uW before and 122.05 uW after the Vt-recovery ECO on run 6's database, which is not closed; SRAMs 773.4 uW (estimate) (`make leakage`, `runs/r06-eco.rst`) | measured, not closed |
| Hand-off views | GDS, LEF, Liberty at SS, TT, FF, netlist, SPEF, SDC per mode | built from the Vt-recovery ECO's database of run 6 by `make handoff`; `make handoff-check` passes (abstract, SPEF, Liberty against the port budgets) | built, not closed |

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
  sign-off's routing, LVS and electrical checks passing on run 6's database;
- timing: the ECO stage's Vt swaps closed setup and hold on run 6's routed
  database without new wiring, and sign-off's slack check passes at every
  corner in both modes (`runs/r06-eco.rst`);
- a whole sign-off run in both modes on run 6's routed database, with every
  miss listed in `signoff/pending`, and the project's own checks on the same
  database;
- static IR drop and power on run 6's routed database;
- the Vt-recovery ECO as a make stage with its own sign-off configuration,
  which keeps the cells around failing endpoints and rechecks the whole
  design after its swaps, and the hand-off views with their checks and the
  integration notes (`doc/integration.rst`), each run on run 6's database
  after its timing ECO.

Open, with their rows in `signoff/pending`:

- clock tree: port-register skew is over its limit at every corner in run 6,
  led by the fill port's `held_line`, and four table registers see 62.7 ps
  of clock slew at TT. Every clock buffer is SLVT already, so no Vt swap can
  speed a late branch. On run 8's placement, a tree stage that feeds no lift
  buffer from a clock gate's net left the port registers within 28.0 ps of
  their mean at SS and the register clock slew at 50.5 ps at TT, on
  placement parasitics, and the port registers within 27.5 ps on
  global-route parasitics, where the sense exit registers' clock slew is
  73.1 ps at SS and 56.2 ps at FF (the plan, "Clocks, scan and Vt";
  `runs/r08-m7-straps.rst`). It is the flow's tree stage now, but no
  detailed-routed run has it yet; run 8 was built with run 6's stage;
- DRC: 82 markers of M6.W.2 and 12 of V7.M7.EN.1 at the power grid's stacked
  M5 to M8 vias, whose M6 and M7 landings are 1.5 um tall. The flow now joins
  the M6 straps to M8 through M7 straps, with M6 landings 288 nm tall.
  Sign-off's DRC check alone passes on run 8's placed database with that
  grid, on two draws of 99 windows. Run 8, the first routed run with it,
  routed to zero router violations, but its GDS has not been through
  sign-off's DRC yet;
- the ECO stage's rerouting path, for misses that Vt swaps cannot close, has
  not completed a route: its router sweeps the whole design in each early
  iteration, about an hour each on run 6;
- the Vt-recovery ECO (`make vt_eco`, `signoff/dmu_vt.toml`) and the hand-off
  views (`make handoff`, `doc/integration.rst`) pass on run 6's database after
  its timing ECO, but that database is not closed, so their sign-off stays
  open with the same clock and DRC misses;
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
(commit `3a2145a`). Fresh clones of commits `8f586e8`, `d695f99` and
`6cc6410` passed too, in 75, 31 and 35 minutes at low priority beside other
runs.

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
