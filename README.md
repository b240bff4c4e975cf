# DMU

The DMU is the per-subpixel demura engine of the timing controller of a 4K
120 Hz OLED monitor. Each core cycle it takes one pixel of three 10-bit codes,
corrects each subpixel for the mobility and threshold of its drive transistor
with terms from six 256x256 SRAMs, and returns three source-driver codes
exactly 48 cycles later. It is built flat in ASAP7 at 1.188 GHz, with about
50,000 cells.

![Routed layout of release 1.0, M3 to M7 (run 10, whose picture equals run 9's byte for byte)](runs/r09-routed.png)

The design is **signed off as release 1.0** (commit `ce1f0f7`, tag
`v1.0`). One `make signoff` in a fresh clone of commit `76803d4`, with an
empty `build/`, rebuilt synthesis, placement, the clock trees, the detailed
route, the ECO stage, the final database, the Vt-recovery ECO and the
hand-off views, and gave SIGNOFF PASS for `signoff/dmu.toml` on the final
database and for `signoff/dmu_vt.toml` on the Vt-recovery ECO's database,
with every project check passing (run 10, `runs/r10-release.rst`).
`signoff run ... --release` then gave SIGNOFF PASS for both configurations
on that run's databases. Run 11 (`runs/r11-main.rst`) repeated it from a
fresh clone of `a9b4e9d`. Release 1.0 stays buildable from its commit.

Release 1.1 is a base-layer revision of the same outline, pins and
locked limits. Both modes' constraints limit the slew on every clock path
to 70 ps, the clock trees are built to that limit, a root buffer at the
`clk` pin drives both trees, and 48 spare-cell groups stand in the base
layers for metal-only fixes, their flops' clock pins tied off the trees.
It also changes the RTL and the constraints in two places: the AXI slave
drives BVALID and RVALID low from the first `axi_clk` edge that samples
`axi_rst_n` low, as AMBA AXI requires of a slave in reset (commit
`db25885`), with `axi_rst_n` synchronous to `axi_clk` and timed as an AXI
input with setup and hold checks in both modes (commit `b7a1fbd`), and the
paths between `clk` and `axi_clk` are timed with 30 ps of skew between the
two pins, either way, which the integration notes allow the chip (commit
`db25885`).

**Release 1.1's final database is signed off; its release run is still
to be made.** Run 16 (`runs/r16-sync-axi-reset.rst`) is `make final` from
an empty build on a new machine with the current RTL and constraints. Its
ECO stage closed timing by Vt swaps with the route stage's wiring, and
`signoff run signoff/dmu.toml` gave SIGNOFF PASS on its final database,
crossings included (setup +3.2 ps at SS, hold +0.7 ps at FF, port
registers 36.7 ps from the mean, clock slew 55.7 ps, IR drop 1.85%).
The crossing paths' worst slack, each way in both modes at SS, TT and
FF, is in its record; the thinnest is +2.8 ps of hold at FF into the
slave, with the 30 ps of pin skew. `signoff run signoff/dmu_vt.toml`
gave SIGNOFF PASS on its Vt-recovery ECO's database, which takes the cells' TT leakage from
170.52 to 139.66 uW (18.1%), with RVT at 70.54% and SLVT at 8.95% of the
cells without spares. Every project check run on the final database
passed (floorplan, layout, leakage, clock slew, crossing slack, clock
latency, four-state reset, write-hold proof, scan shift), and on the ECO's
database the layout, leakage, clock-slew and crossing-slack checks and
`make handoff-check` on its views passed. Still to be made: one
clean `make signoff` of the release commit, and the tag.

Runs 14 and 15 came before (`runs/r14-scan-hold.rst`,
`runs/r15-axi-reset-skew.rst`). Run 15's final database failed sign-off's
crossing check alone, because BVALID and RVALID sampled `axi_rst_n`,
which its constraints still treated as asynchronous. No ECO script or
metal patch outside the flow's stages was made for run 15's database:
the ECO stage's rerouting path and its second pass of swaps (commit
`4bdb881`) stay part of the stage, and run 16 needed neither.

Run 10 repeats run 9 (`runs/r09-useful-skew.rst`): the stage logs are
equal but for run times and paths, and so are the router's counts, the ECO
and Vt-recovery swaps, the pictures and the sign-off figures. Run 9 took the frozen RTL (commit `633c6ab`) and run 8's
placement with the M7 straps through the tree stage with useful skew, a
detailed route that ended with no violation, and the ECO stage, whose Vt
swaps closed setup and hold and repaired slew with the route stage's wiring
(36 data-path, 11 slew and 4 clock-buffer swaps). The Vt-recovery ECO
(`make vt_eco`) swaps 8,600 cells to higher-Vt twins with no wiring change:
the cells' leakage at TT falls from 150.08 to 121.27 uW (19.2%), RVT rises
from 60.56% to 73.53% of the cells and SLVT falls from 10.28% to 5.69%.

## Targets

Figures come from run 10's `make signoff` at commit `76803d4`
(`runs/r10-release.rst`): its final database and `signoff run
signoff/dmu.toml` on it, and its Vt-recovery ECO database and `signoff run
signoff/dmu_vt.toml` on that, unless noted. They equal run 9's. The bench,
coverage and mutant figures come from the same sign-off run. Release 1.1's figures
from run 16 are in its record (`runs/r16-sync-axi-reset.rst`).

| Target | Specification | Measured | Status |
|---|---|---|---|
| Function | bit-exact against the reference model | 11 of 11 bench runs pass, every output pixel compared; gate-level simulation of the final netlist passes (`gatesim`) | met |
| Throughput | 1 pixel a cycle | 1.0 (`bench_pixels_per_cycle`) | met |
| Latency | exactly 48 cycles | 48 (`bench_latency_cycles`) | met |
| Core clock | 841.8 ps at SS with OCV | run 10: setup +3.4 ps at SS in the functional mode (+800.8 ps in shift mode at its 10 ns) | met |
| Hold | SS, TT and FF | run 10: +10.6 ps at SS, +5.4 ps at TT, +1.0 ps at FF in both modes | met |
| Clock tree | slew at most 60 ps at TT, port registers within 5% of the period of the mean clock arrival | run 10: clock slew 49.0 ps at TT; port registers 37.0 ps from the mean (at most 42.1); clock skew 87.8 ps | met |
| Outline | 1.4:1, 54% starting utilization | die 253.26 x 180.90 um, 1.4000; 54.0% at the freeze (floorplan check allows 0.54 +- 0.005) | met |
| Pin edges | west, east, north, south as specified | floorplan check passes on run 10's placed database | met |
| Routing | signals M1 to M7, supply M8 and M9, clean | run 10: routed on M2 to M7, 667.3 mm; the router ended with no violation, and sign-off's routing check passes | met |
| DRC and LVS | clean | run 10: DRC passes (no marker in a judged rule, 99 windows), LVS passes | met |
| SLVT share | at most 25% of cells | run 10: 10.28% of 58,835 (`make check-layout`) | met |
| RVT share after the ECO | at least 30%, SLVT at most 25% | run 10: 73.53% RVT, 5.69% SLVT of 58,835 after the Vt-recovery ECO (60.56% and 10.28% before; `make check-layout`) | met |
| Static IR drop | at most 3% a rail, 5 mW an SRAM | run 10: 1.96% (signoff ir, ideal supplies at the M9 pins) | met |
| Power | reported | run 10: 81.1 mW on the workload at TT, 50.0 mW of it the SRAM model's (estimate) | recorded |
| Coverage | 90% lines and branches | 99.07% lines, 98.77% branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20, 2 survivors (`doc/verification.rst`) | met |
| Cells | about 50,000 (estimate) | 48,749 synthesized (`synth_cells`), 45,920 logic cells at sign-off's count, 58,835 placed and routed in run 10 | recorded |
| TT leakage before and after the ECO | reported | run 10: cells 150.08 uW before and 121.27 uW after the Vt-recovery ECO; SRAMs 773.4 uW both times (estimate, from the SRAM model's Liberty) (`make leakage`) | recorded |
| Hand-off views | GDS, LEF, Liberty at SS, TT, FF, netlist, SPEF, SDC per mode | built by `make handoff` from run 10's Vt-recovery ECO database; `make handoff-check` passes: abstract (998 pins, supplies on M9), SPEF at each corner, and the Liberty models of SS, TT and FF against the port budgets in a wrapper. That check, corrected since (it drove the clock pins too), passes in `make handoff-check` at commit `30eeaf4` on run 10's build: thinnest the sense exit's setup at SS, +37.9 ps in the model (+1.3 ps before the correction) | met |

## What is closed and what is open

Closed:

- the specification (`doc/plan.rst`) with RTL freeze and the outline, the
  interface description (`doc/interface.rst`) and the review table
  (`doc/design_review.rst`, with the cases of both reviews);
- the full-size RTL, the reference model with its self-test, and the
  testbench;
- a proof that the write data register holds each beat until the macros
  take it (`make formal`);
- the project's own checks: the four-state reset simulation, the scan shift
  simulation through all 17 chains, the floorplan check, and the Vt mix and
  outline check, the TT leakage report and the hand-off checks, each seen
  to fail on a bad input (`doc/verification.rst`), all passing in run 10's
  `make signoff`;
- constraints for both modes and the flow to a routed GDS (`make final`):
  the tree stage with port-register balancing and useful skew, repair after
  the tree and on global-route parasitics, a detailed route that runs to its
  own end, and the ECO stage on the routed database's extraction;
- whole sign-off of the final database: SIGNOFF PASS of
  `signoff/dmu.toml` in run 10's `make signoff` and with `--release`, its
  figures within the record of run 9 (`runs/signoff.csv`);
- the Vt-recovery ECO as a make stage with its own sign-off configuration
  (`signoff/dmu_vt.toml`) that keeps the clock network and the cells around
  failing endpoints and rechecks the whole design after its swaps: SIGNOFF
  PASS in run 10's `make signoff` and with `--release`, with the TT leakage
  and the Vt mix above;
- the hand-off views of run 10's Vt-recovery ECO database and their checks,
  and the integration notes (`doc/integration.rst`);
- release 1.0: one `make signoff` from a clean checkout (run 10).

Open:

- `locked_cells_limit` in `signoff/pending`: the locked `cells = 100000`
  is written as a ceiling of twice the plan, while sign-off reads `cells`
  as the planned size and allows 1.5 times it; the requirements plan about
  50,000 cells, and the synthesized netlist has 48,749. The row stays until
  the lock states the plan;
- margins are thin where sign-off passes: setup +3.4 ps at SS and hold
  +1.0 ps at FF inside the block, and the sense exit's setup at SS, +29.0 ps
  in sign-off and +37.9 ps in the SS Liberty model, which carries no
  on-chip variation (DMU integration notes);
- the ECO stage's rerouting path, for misses that its swaps cannot reach,
  completed a route on run 9 for the first time (2 h 22 min, no violation)
  but ended 6 ps worse than the swaps alone; the final database does not
  use it;
- release 1.1 has no release run yet: see the section above and run
  16's record;
- the ECO stage decides between swaps and rerouting without the hold
  paths from `scan_en` (commit `15698d0`). The flow's constraints time
  `scan_en` from the clock edge with no minimum delay, stricter than a
  tester needs, and sign-off holds it constant in both modes, so the
  stage only counts such misses in its report. In run 15 three of them
  (-2.8 ps at FF) had sent it to its 103-minute rerouting path. The
  integration notes give `scan_en` no timing budget of its own;
- the bench's AXI master changes the AXI inputs other than `axi_rst_n` in
  odd `clk` cycles too, about 1,050 ps after an `axi_clk` edge and outside
  the 840 ps input budget, and no check refuses it (`doc/verification.rst`);
- the ECO stage's rerouting path is slow on this revision: each detailed
  route of it iterates over the whole block (85 and 77 min for run 12's
  first two iterations, 66 min for run 14's first, on the earlier machine),
  and a DRT-1231 stop restarts it;
- the ECO stage's rerouting path sources the global-route stage's
  preparation script, so its repair also carries that stage's extra 30 ps
  of hold margin at the register behind `scan_in[16]` (run 14's stopped
  second pass); harmless to timing, but the stage should read the flow
  constraints alone there;
- `axi_rst_n` is synchronous to `axi_clk` since commit `b7a1fbd`: the
  chip must assert and release it from a register on `axi_clk` within the
  AXI inputs' 840 ps (DMU integration notes, Resets). Its setup and hold
  at the synchronizer and at BVALID and RVALID are timed in both modes,
  and run 16's sign-off passes them;
- in release 1.0, the clock trees' own inputs exceed 60 ps (up to 222.5 ps
  at TT at leaf buffer inputs behind level-5 buffers at the SRAM columns'
  edges, and 107.9 ps at the clock gates of the green reciprocal tables,
  run 10), and the `clk` pin has no buffer of its own, so the gated
  registers' arrival depends on the chip's clock driver. Release 1.1 is
  the fix (DMU specification, "Clock-path slew");
- the spare flops' clock pins are tied low, off the trees (main since
  commit `cfc508b`; run 12 still had them on the `clk` tree). OpenSTA lists
  the 96 pins as unclocked; the flow's constraint check passes those lines
  only when every unclocked pin is a spare flop clock pin, and sign-off's
  early run on run 12's placed database with the spare clocks tied passed
  its check of complete constraints, as did run 14's whole sign-off of its
  final database.

## Building and testing

You need the `signoff` command (the project's sign-off tool), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, SymbiYosys for `make formal`, KLayout with its Python module, and Python 3 with NumPy.

Run the tests as CI does:

    make ci

This runs the model's self-test, the function checks of `signoff`
(lock, design, bench, coverage, mutants), the flow through placement with its
checks, the floorplan check and the early sign-off. The function checks
run on 6 jobs beside synthesis and placement (8 threads), since they share
no file. A fresh clone of commit `878e75a` passed all five steps with an
empty `HOME` at the lowest priority beside a 14-thread detailed route,
where placement took 45 min and the function checks 11.5 min beside it;
its time on an idle machine is not measured here. Earlier, a run in a fresh clone
of the release commit `ce1f0f7` with an empty `HOME` took 21 min 17 s on
this 15-core machine when it was otherwise idle, and about 18 minutes for
commit `3a2145a`. Fresh clones of commits `8f586e8`, `d695f99`,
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
| `make signoff` | the whole design to GDS and the Vt-recovery ECO, then `signoff run` of both configurations, the hand-off checks and the project's own checks; 4 h 34 min from a clean checkout on this 15-core machine, 2 h 6 min of it the detailed route (run 10) |
| `make clock-slew` | the clock-path slew check: every clock pin of `build/flow/final.odb` in both modes at SS, TT and FF against the constraints' limit, on the parasitics of its last sign-off run, reports in `build/flow/clock_slew/` |
| `make crossing-slack` | the worst setup and hold slack of the paths between `clk` and `axi_clk` each way, in both modes at SS, TT and FF, on the parasitics of the last sign-off run, reports in `build/flow/crossing/` |
| `make clock-latency` | the register clock arrival of the same database at SS, TT and FF with the constraints' BUFx4 and with a BUFx24 on the clock pins |
| `make spare-report` | `doc/spare_cells.txt`, the spare groups of the placed database |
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
