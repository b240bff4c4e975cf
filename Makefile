# DMU implementation

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
STAMPS := $(BUILD)/stamps
RESULTS := $(BUILD)/results/asap7/dmu/base
REPORTS := $(BUILD)/reports/asap7/dmu/base

# RTL sources in the order that design.json gives
RTL_FILES := $(abspath $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Keep DFFHQx4 out of synthesis, because it has no scan twin. The platform
# sets this list itself, so only the command line can extend it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# From the tree on, free the delay cells HB1xp67 to HB4xp67 for hold repair,
# which the platform's *xp* pattern bars with the other fractional cells. On
# run 6's placement, hold repair after the tree then needed 3,362 cells
# (339 um2) in place of 7,427 buffers (541 um2).
DONT_USE_ROUTE := *x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
  X*xp*_ASAP7* HAxp5* SDF* ICG* DFFHQx4*

# Threads of every flow stage, of detailed routing and of the ECO's
# detailed route. The router's result depends on its thread count, so each
# count is pinned: run 9 routed on 14 threads and its ECO routed on 9.
THREADS ?= 8
ROUTE_THREADS ?= 14
ECO_ROUTE_THREADS ?= 9

ORFS_CALL = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(CURDIR)/$(BUILD) \
  NUM_CORES=$(THREADS) \
  DMU_FLOW_DIR=$(CURDIR)/flow DMU_BUILD_DIR=$(CURDIR)/$(BUILD) DMU_VERILOG_FILES='$(RTL_FILES)'

# Settings through placement, and those of the stages after it, which add
# the second corner
ORFS = $(ORFS_CALL) DONT_USE_CELLS='$(DONT_USE)' DESIGN_CONFIG=$(CURDIR)/flow/config.mk
ORFS_ROUTE = $(ORFS_CALL) DONT_USE_CELLS='$(DONT_USE_ROUTE)' DESIGN_CONFIG=$(CURDIR)/flow/config_route.mk

PYTHON_EXE ?= python3

# Stage inputs, hashed by content
SYNTH_INPUTS := $(RTL_FILES) flow/config.mk flow/synth.mk flow/dmu_flow.sdc flow/dmu_func.sdc
FLOORPLAN_INPUTS := flow/floorplan.mk flow/names.tcl flow/layout.tcl flow/pins.tcl flow/macros.tcl \
  flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS := flow/place.mk flow/names.tcl flow/layout.tcl flow/fences.tcl flow/gp_prepare.tcl flow/gp_finish.tcl flow/scan_stitch.tcl \
  flow/spares.tcl flow/spare_names.tcl flow/place_repair.tcl flow/place_finish.tcl
REPORT_INPUTS := flow/report_place.tcl flow/spare_names.tcl flow/picture.py flow/dmu_func.sdc
CTS_INPUTS := flow/config_route.mk flow/cts.mk flow/cts_prepare.tcl flow/cts_finish.tcl flow/cts_slew.tcl flow/timing_summary.tcl \
  flow/layout.tcl flow/names.tcl flow/dmu_flow.sdc flow/dmu_func.sdc
GROUTE_INPUTS := flow/route.mk flow/groute_prepare.tcl flow/groute_finish.tcl
ROUTE_INPUTS := flow/route.mk flow/droute.mk
ECO_INPUTS := flow/eco_extract.tcl flow/eco.tcl flow/eco_vt.tcl flow/timing_summary.tcl flow/spare_names.tcl flow/cts.mk flow/droute.mk flow/dmu_flow.sdc flow/dmu_func.sdc
FINAL_INPUTS := flow/final.mk flow/final_prepare.tcl flow/report_final.tcl flow/layout_picture.py flow/clock_picture.py \
  flow/timing_summary.tcl flow/spare_names.tcl flow/dmu_func.sdc
VT_ECO_INPUTS := flow/vt_eco.tcl flow/timing_summary.tcl flow/spare_names.tcl flow/dmu_func.sdc \
  flow/config_route.mk

.PHONY: all synth floorplan place report cts groute route eco final vt_eco ci-place check-floorplan early signoff four-state formal scan-shift ci clean FORCE
all: report final

synth: $(STAMPS)/synth
floorplan: $(STAMPS)/floorplan
place: $(STAMPS)/place
report: $(STAMPS)/report
cts: $(STAMPS)/cts
groute: $(STAMPS)/groute
route: $(STAMPS)/route
eco: $(STAMPS)/eco
final: $(STAMPS)/final
vt_eco: $(STAMPS)/vt_eco

# Rewrite a stage's hash file only when its inputs' content changed, so that
# dates alone never rerun a stage. Paths are hashed relative to the
# checkout, so that a checkout in another folder reuses the build.
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(DONT_USE)'$(if $(filter synth floorplan place report,$*),, '$(DONT_USE_ROUTE)'); sha256sum $(patsubst $(CURDIR)/%,%,$($(shell echo $* | tr a-z A-Z)_INPUTS)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# Synthesis
$(STAMPS)/synth: $(STAMPS)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/dmu_synth.v
	touch $@

# Floorplan, SRAM columns, pins, taps, power grid and scan swap
$(STAMPS)/floorplan: $(STAMPS)/synth $(STAMPS)/floorplan.hash
	$(ORFS) do-floorplan
	touch $@

# Global placement, scan stitch, spare cells, repair and detailed placement
$(STAMPS)/place: $(STAMPS)/floorplan $(STAMPS)/place.hash
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $(BUILD)/placed.odb
	cp $(RESULTS)/scan_chains.txt $(BUILD)/scan_chains.txt
	$(call SPARE_CHECK,place,$(BUILD)/placed.odb,)
	touch $@

# Check the spare groups of a stage's database and list them: every member
# tied, dont_touch and open, and, after the place stage, the same cells as
# the place stage's list
SPARE_CHECK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/spare_report.tcl RUN_LOG_NAME_STEM=spares_$(1) \
  SPARE_DB=$(abspath $(2)) SPARE_REPORT=$(CURDIR)/$(BUILD)/spare_cells_$(1).txt \
  SPARE_EXPECT=$(if $(3),$(CURDIR)/$(3))

# Timing, density and picture of the placed design
$(STAMPS)/report: $(STAMPS)/place $(STAMPS)/report.hash
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place
	$(PYTHON_EXE) flow/picture.py $(BUILD)/placed_boxes.txt $(BUILD)/placed.png
	touch $@

# Clock trees, SRAM clock pins and repair at both corners
$(STAMPS)/cts: $(STAMPS)/place $(STAMPS)/cts.hash
	$(ORFS_ROUTE) do-cts
	$(call SPARE_CHECK,cts,$(RESULTS)/4_cts.odb,$(BUILD)/spare_cells_place.txt)
	touch $@

# Global route and repair on its parasitics
$(STAMPS)/groute: $(STAMPS)/cts $(STAMPS)/groute.hash
	$(ORFS_ROUTE) do-5_1_grt
	touch $@

# Detailed route and filler cells. Keep a copy of the routed database,
# because the ECO installs its own result in its place.
$(STAMPS)/route: $(STAMPS)/groute $(STAMPS)/route.hash
	$(ORFS_ROUTE) NUM_CORES=$(ROUTE_THREADS) do-5_2_route
	$(ORFS_ROUTE) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(BUILD)/routed.odb
	cp $(RESULTS)/5_route.sdc $(BUILD)/routed.sdc
	touch $@

# Timing repair on the routed database, installed where the final stage
# reads the routed database. After a rerouting first pass, a second pass
# on its database and extraction closes timing by Vt swaps alone, or fails
# the stage.
$(STAMPS)/eco: $(STAMPS)/route $(STAMPS)/eco.hash
	$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract
	$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco DMU_ROUTE_THREADS=$(ECO_ROUTE_THREADS)
	if grep -q '^Detailed routing ended' $(BUILD)/eco_report.txt; then \
	  $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco_second DMU_ECO_SECOND_PASS=1; \
	fi
	cp $(BUILD)/eco.odb $(RESULTS)/5_route.odb
	cp $(BUILD)/eco.sdc $(RESULTS)/5_route.sdc
	touch $@

# Final database, GDS, timing on extracted parasitics and layout picture
$(STAMPS)/final: $(STAMPS)/eco $(STAMPS)/final.hash
	$(ORFS_ROUTE) do-finish do-gds
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds
	$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/report_final.tcl RUN_LOG_NAME_STEM=report_final
	$(PYTHON_EXE) flow/layout_picture.py $(BUILD)/final.gds $(BUILD)/routed.png $(REPORTS)/eco_drc.rpt
	$(PYTHON_EXE) flow/clock_picture.py $(BUILD)/clock_lines.txt $(BUILD)/clock_tree.png
	$(call SPARE_CHECK,final,$(BUILD)/final.odb,$(BUILD)/spare_cells_place.txt)
	touch $@

# Vt-recovery ECO on the final database, and its GDS. The GDS is streamed
# from a flow variant of its own, because the KLayout technology file finds
# its LEFs relative to the folder of the DEF.
VT_ECO_RESULTS := $(BUILD)/results/asap7/dmu/vt_eco
$(STAMPS)/vt_eco: $(STAMPS)/final $(STAMPS)/vt_eco.hash
	rm -f $(BUILD)/vt_eco.odb $(BUILD)/vt_eco.gds $(BUILD)/vt_eco.v $(VT_ECO_RESULTS)/6_final.def
	mkdir -p $(VT_ECO_RESULTS) $(BUILD)/logs/asap7/dmu/vt_eco
	$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/vt_eco.tcl RUN_LOG_NAME_STEM=vt_eco \
	  DMU_VT_ECO_DEF=$(CURDIR)/$(VT_ECO_RESULTS)/6_final.def
	$(ORFS_ROUTE) FLOW_VARIANT=vt_eco do-gds
	cp $(VT_ECO_RESULTS)/6_final.gds $(BUILD)/vt_eco.gds
	cp $(RESULTS)/6_final.spef $(BUILD)/vt_eco.spef
	$(call SPARE_CHECK,vt_eco,$(BUILD)/vt_eco.odb,$(BUILD)/spare_cells_place.txt)
	touch $@

# Checks of the placed design for CI: placement, macros and supplies, then
# the constraints of the flow and of each mode. In the shift mode OpenSTA
# passes no clock through the gates (their SE is held at 1), so only the
# names are checked there.
CHECK_SDC = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_sdc.tcl
ci-place: $(STAMPS)/place
	status=0; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place || status=1; \
	$(CHECK_SDC) RUN_LOG_NAME_STEM=check_flow DMU_CHECK_SDC=$(CURDIR)/flow/dmu_flow.sdc DMU_CHECK_SETUP=1 || status=1; \
	$(CHECK_SDC) RUN_LOG_NAME_STEM=check_func DMU_CHECK_SDC=$(CURDIR)/flow/dmu_func.sdc DMU_CHECK_SETUP=1 || status=1; \
	$(CHECK_SDC) RUN_LOG_NAME_STEM=check_shift DMU_CHECK_SDC=$(CURDIR)/flow/dmu_shift.sdc DMU_CHECK_SETUP=0 || status=1; \
	exit $$status

# The committed list of spare cells, from the placed database
.PHONY: spare-report
spare-report: $(STAMPS)/place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/spare_report.tcl RUN_LOG_NAME_STEM=spare_report \
	  SPARE_DB=$(CURDIR)/$(BUILD)/placed.odb SPARE_REPORT=$(CURDIR)/doc/spare_cells.txt

check-floorplan: $(STAMPS)/place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Vt mix and outline of a database, and its leakage at TT. Set VT_RECOVERY=1
# on the Vt-recovery ECO's database to apply the RVT floor.
.PHONY: check-layout leakage
LAYOUT_DB ?= $(BUILD)/final.odb
VT_RECOVERY ?= 0
LEAKAGE_REPORT ?= $(BUILD)/leakage_tt.txt

check-layout: $(LAYOUT_DB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_layout.tcl RUN_LOG_NAME_STEM=check_layout \
	  CHECK_DB=$(abspath $(LAYOUT_DB)) CHECK_VT_RECOVERY=$(VT_RECOVERY)

leakage: $(LAYOUT_DB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/leakage.tcl RUN_LOG_NAME_STEM=leakage \
	  CHECK_DB=$(abspath $(LAYOUT_DB)) LEAKAGE_REPORT=$(abspath $(LEAKAGE_REPORT))

# Slew at every input pin of the clock trees of a routed database, one
# corner and one mode a session, on the parasitics that its sign-off run
# extracted, against the clock-path transition limit of that mode's
# constraints; any pin over it fails the target (scripts/clock_slew.tcl).
.PHONY: clock-slew
CLOCK_SLEW_DB ?= $(BUILD)/final.odb
CLOCK_SLEW_PARASITICS ?= build/signoff/dmu/parasitics
CLOCK_SLEW_REPORTS ?= $(BUILD)/clock_slew
clock-slew:
	mkdir -p $(CLOCK_SLEW_REPORTS)
	status=0; \
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/scripts/clock_slew.tcl RUN_LOG_NAME_STEM=clock_slew_$${mode}_$$corner \
	      CLOCK_SLEW_DB=$(abspath $(CLOCK_SLEW_DB)) CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_MODE=$$mode \
	      CLOCK_SLEW_SPEF=$(abspath $(CLOCK_SLEW_PARASITICS))/$$corner.spef \
	      CLOCK_SLEW_REPORT=$(abspath $(CLOCK_SLEW_REPORTS))/$${mode}_$$corner.txt || status=1; \
	  done; \
	done; \
	exit $$status

# Worst setup and hold slack of the paths between clk and axi_clk, each
# mode and corner in a session of its own, on the parasitics that a sign-off
# run extracted (scripts/crossing_slack.tcl); a negative slack fails
.PHONY: crossing-slack
CROSSING_DB ?= $(BUILD)/final.odb
CROSSING_PARASITICS ?= build/signoff/dmu/parasitics
CROSSING_REPORTS ?= $(BUILD)/crossing
crossing-slack:
	mkdir -p $(CROSSING_REPORTS)
	status=0; \
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/scripts/crossing_slack.tcl RUN_LOG_NAME_STEM=crossing_$${mode}_$$corner \
	      CROSSING_DB=$(abspath $(CROSSING_DB)) CROSSING_CORNER=$$corner CROSSING_MODE=$$mode \
	      CROSSING_SPEF=$(abspath $(CROSSING_PARASITICS))/$$corner.spef \
	      CROSSING_REPORT=$(abspath $(CROSSING_REPORTS))/$${mode}_$$corner.txt || status=1; \
	  done; \
	done; \
	exit $$status

.PHONY: clock-latency
CLOCK_LATENCY_DB ?= $(BUILD)/final.odb
CLOCK_LATENCY_PARASITICS ?= build/signoff/dmu/parasitics
CLOCK_LATENCY_REPORTS ?= $(BUILD)/clock_latency
clock-latency:
	mkdir -p $(CLOCK_LATENCY_REPORTS)
	for corner in SS TT FF; do \
	  $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/scripts/clock_latency.tcl RUN_LOG_NAME_STEM=clock_latency_$$corner \
	    CLOCK_LATENCY_DB=$(abspath $(CLOCK_LATENCY_DB)) CLOCK_LATENCY_CORNER=$$corner \
	    CLOCK_LATENCY_SPEF=$(abspath $(CLOCK_LATENCY_PARASITICS))/$$corner.spef \
	    CLOCK_LATENCY_REPORT=$(abspath $(CLOCK_LATENCY_REPORTS))/$$corner.txt; \
	done

early: $(STAMPS)/place
	signoff run signoff/dmu.toml --early $(BUILD)/placed.odb

# Hand-off views of the database that goes to chip integration, by default
# the Vt-recovery ECO's, each corner and each mode in a session of its own
HANDOFF_DB ?= $(BUILD)/vt_eco.odb
HANDOFF_GDS ?= $(basename $(HANDOFF_DB)).gds
HANDOFF := build/handoff
HANDOFF_INPUTS := $(HANDOFF_DB) $(HANDOFF_GDS) flow/handoff_corner.tcl flow/handoff_views.tcl flow/handoff_sdc.tcl \
  flow/dmu_model.sdc flow/dmu_func.sdc flow/dmu_shift.sdc scripts/pin_order.tcl
HANDOFF_RUN = $(ORFS_ROUTE) run HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_DIR=$(abspath $(HANDOFF))

.PHONY: handoff handoff-check
handoff: $(STAMPS)/handoff

# Build the Vt-recovery ECO first when its database is the one handed off
HANDOFF_STAGE := $(if $(filter $(BUILD)/vt_eco.odb,$(HANDOFF_DB)),$(STAMPS)/vt_eco)

$(STAMPS)/handoff: $(HANDOFF_STAGE) $(STAMPS)/handoff.hash
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_GDS) $(HANDOFF)/dmu.gds
	for corner in SS TT FF; do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_corner.tcl RUN_LOG_NAME_STEM=handoff_$$corner HANDOFF_CORNER=$$corner; \
	done
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views
	for mode in func shift; do \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$$mode HANDOFF_MODE=$$mode; \
	done
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/pin_order.tcl RUN_LOG_NAME_STEM=pin_order
	touch $@

# Checks of the hand-off views against the database, the specification's
# port budgets and the netlist. Each runs to its end, and any miss fails.
handoff-check: $(STAMPS)/handoff
	status=0; \
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_handoff_lef.tcl RUN_LOG_NAME_STEM=check_handoff_lef || status=1; \
	python3 scripts/check_handoff_timing.py --views $(HANDOFF) || status=1; \
	python3 scripts/check_handoff_spef.py --views $(HANDOFF) || status=1; \
	exit $$status

# Whole sign-off of the final database and of the Vt-recovery ECO's, then
# the project's own checks. Each runs to its end, and any miss fails the
# target.
signoff: final vt_eco
	status=0; \
	signoff run signoff/dmu.toml -j $(THREADS) || status=1; \
	signoff run signoff/dmu_vt.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-layout || status=1; \
	$(MAKE) --no-print-directory check-layout LAYOUT_DB=$(BUILD)/vt_eco.odb VT_RECOVERY=1 || status=1; \
	$(MAKE) --no-print-directory leakage || status=1; \
	$(MAKE) --no-print-directory leakage LAYOUT_DB=$(BUILD)/vt_eco.odb LEAKAGE_REPORT=$(BUILD)/leakage_vt_eco_tt.txt || status=1; \
	$(MAKE) --no-print-directory clock-slew || status=1; \
	$(MAKE) --no-print-directory clock-slew CLOCK_SLEW_DB=$(BUILD)/vt_eco.odb CLOCK_SLEW_PARASITICS=build/signoff/dmu_vt/parasitics \
	  CLOCK_SLEW_REPORTS=$(BUILD)/clock_slew_vt_eco || status=1; \
	$(MAKE) --no-print-directory crossing-slack || status=1; \
	$(MAKE) --no-print-directory crossing-slack CROSSING_DB=$(BUILD)/vt_eco.odb CROSSING_PARASITICS=build/signoff/dmu_vt/parasitics \
	  CROSSING_REPORTS=$(BUILD)/crossing_vt_eco || status=1; \
	python3 scripts/four_state.py || status=1; \
	$(MAKE) --no-print-directory formal || status=1; \
	python3 scripts/scan_shift.py $(BUILD)/final.odb --chains $(BUILD)/scan_chains.txt --out build/sims/scan_final || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS)

# Own simulations
four-state:
	python3 scripts/four_state.py

# Proof that the write data register holds each beat until the macros take it
formal:
	sby -f --prefix build/formal/write_hold tests/formal/write_hold.sby

scan-shift: $(STAMPS)/place
	python3 scripts/scan_shift.py $(RESULTS)/3_place.odb

# Continuous integration
ci:
	bash scripts/ci.sh
