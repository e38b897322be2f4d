# Dickite-BPU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 4
PYTHON ?= python3
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow
OUTLINE ?= base

export FLOW_HOME NUM_THREADS
export TMPDIR := /tmp
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# The short outline re-implements the base's scan netlist in a folder of its own
BUILD ?= build/flow
ifeq ($(OUTLINE),base)
OUT := $(BUILD)
else
OUT := $(BUILD)/$(OUTLINE)
endif
STAMPS := $(OUT)/stamps
LOGS := $(OUT)/logs
REPORTS := $(OUT)/reports
export REPORT_DIR := $(REPORTS)

TOP := $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['top'])")
RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC := constraints/bpu_func.sdc
SHIFT_SDC := constraints/bpu_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/bpu_common.tcl constraints/bpu_ports.tcl

# Stage settings
CLOCK_GATE_MIN_FLOPS ?= 4
ABC_DELAY_PS ?= 1000
ABC_LOAD_FF ?= 3.9
BIMODAL_PATTERN ?= *bimodal*
UPPER_PATTERN ?= *_low.*
# The platform's density, which spreads the logic evenly over the strip and the channels
PLACE_DENSITY ?= 0.60
GPL_TIMING_DRIVEN ?= 1
# Routability-driven placement never reached its congestion target on this floorplan and cost slack, so it is off.
GPL_ROUTABILITY_DRIVEN ?= 0
PLACE_MAX_UTILIZATION ?= 90
REPAIR_TNS_PERCENT ?= 100
CTS_REPAIR_TNS_PERCENT ?= 100
ROUTE_REPAIR_TNS_PERCENT ?= 100
HOLD_MARGIN_PS ?= 10
CTS_SKEW_TARGET_PS ?= 80
ROUTE_LAYER_ADJUSTMENT ?= 0.25
# Layer and adjustment pairs that override the signal layers' derating. The pin-access layers M2 and M3 are
# derated hardest, and the short horizontal layers M4 and M6 least (runs/route.rst, route-11 and route-12).
ROUTE_LAYER_ADJUSTMENTS ?= M2 0.55 M3 0.45 M4 0.15 M6 0.10
ROUTE_CONGESTION_ITERATIONS ?= 30
ROUTE_END_ITERATION ?= 64
# Set to 0 to skip the timing repair on the global routes
ROUTE_REPAIR ?= 1
# The repair after detailed routing is off, because its nets, routed again around the kept wires, detoured
# (eco-30: setup -645.9 ps at SS against -195.0 ps without it)
ROUTE_REPAIR_ROUTED ?= 0
# Keep global-route overflow for the detailed router to clear; set to 0 to stop on it
ROUTE_KEEP_OVERFLOW ?= 1
# Set to 1 for a trial that also keeps router markers
ROUTE_ALLOW_VIOLATIONS ?= 0
# Set to 1 to stop before detailed routing unless global-route timing is near closure; the figures are always
# reported, and sign-off judges the routed block
ROUTE_TIMING_GATE ?= 0
# Set to 1 to go on from the last iteration snapshot of a stopped detailed route of the same inputs, in place of
# routing in detail from the global routes again (flow/route.tcl)
ROUTE_RESUME ?= 0
# A resumed route starts no further iteration once the minutes given here (0: no limit) would be passed by its
# longest iteration so far, and then writes its snapshot
ROUTE_RESUME_MINUTES ?= 0
# Pins, as the router names them (inst/pin), whose nets lose their wires before a resumed route, so that it
# routes them again; for a resume that stopped with DRT-1231 (a pin without an access point) on a routed net
ROUTE_RESUME_UNROUTE ?=
export CLOCK_GATE_MIN_FLOPS ABC_DELAY_PS ABC_LOAD_FF BIMODAL_PATTERN UPPER_PATTERN PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN \
	PLACE_MAX_UTILIZATION REPAIR_TNS_PERCENT CTS_REPAIR_TNS_PERCENT ROUTE_REPAIR_TNS_PERCENT HOLD_MARGIN_PS \
	CTS_SKEW_TARGET_PS ROUTE_LAYER_ADJUSTMENT ROUTE_LAYER_ADJUSTMENTS ROUTE_CONGESTION_ITERATIONS ROUTE_END_ITERATION \
	ROUTE_REPAIR ROUTE_REPAIR_ROUTED ROUTE_KEEP_OVERFLOW ROUTE_ALLOW_VIOLATIONS ROUTE_TIMING_GATE ROUTE_RESUME ROUTE_RESUME_MINUTES \
	ROUTE_RESUME_UNROUTE

# Checkpoints
export SYNTH_DIR := $(BUILD)/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP)_synth.v
export SCAN_DB := $(BUILD)/scan.odb
export SCAN_NETLIST := $(BUILD)/scan.v
export FLOORPLAN_DB := $(OUT)/floorplan.odb
export PIN_TABLE := $(OUT)/pins.csv
export PDN_DB := $(OUT)/pdn.odb
export GLOBAL_PLACE_DB := $(OUT)/global_place.odb
export PLACE_DB := $(OUT)/place.odb
export PLACE_NETLIST := $(OUT)/place.v
export PLACE_DEF := $(OUT)/place.def
export CTS_DB := $(OUT)/cts.odb
export GLOBAL_ROUTE_DB := $(OUT)/route_global.odb
export ROUTE_DB := $(OUT)/route.odb
export ROUTE_SNAPSHOT_DIR := $(OUT)/route_snapshots
export ROUTE_SNAPSHOT_KEY := $(STAMPS)/route_snapshot.hash
export FINAL_DB := $(OUT)/final.odb
export FINAL_DEF := $(OUT)/final.def
export FINAL_NETLIST := $(OUT)/final.v
FINAL_GDS := $(OUT)/final.gds
FINAL_SPEF_SS := $(OUT)/final_slow.spef
FINAL_SPEF_TT := $(OUT)/final_typical.spef
FINAL_SPEF_FF := $(OUT)/final_fast.spef
FINAL_SPEF := $(FINAL_SPEF_SS) $(FINAL_SPEF_TT) $(FINAL_SPEF_FF)
export VIEW_DIR := $(OUT)/views
BASE_PIN_TABLE := $(BUILD)/pins.csv
export BASE_FLOORPLAN_REPORT := $(BUILD)/reports/floorplan.txt
# The short outline stitches its chains in the base's order, since the scan path is part of the frozen logic
BASE_SCAN_ORDER := $(BUILD)/reports/scan_order.txt
export SCAN_ORDER_FROM := $(if $(filter short,$(OUTLINE)),$(BASE_SCAN_ORDER))
export FUNC_SDC SHIFT_SDC OUTLINE

OPENROAD := openroad -no_init -no_splash -exit
TOOLS := $(shell yosys -V 2>&1 | head -1) $(shell openroad -version 2>&1 | head -1)

.PHONY: all synth scan floorplan pdn global-place place cts route-global route finish views signoff signoff-run check-constraints \
	check-floorplan check-floorplan-fault check-supplies-fault early picture congestion ci-flow ci-layout ci-function \
	four-state four-state-fault ci clean FORCE

all: place check-floorplan

synth: $(SYNTH_NETLIST)
scan: $(SCAN_DB)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
global-place: $(GLOBAL_PLACE_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route-global: $(GLOBAL_ROUTE_DB)
route: $(ROUTE_DB)
finish: $(FINAL_GDS)
views: $(VIEW_DIR)/bpu.lef

# Hash each stage's inputs, and touch the stamp only when the hash changes
define stamp
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@{ echo "$(TOOLS) $(PLATFORM_DIR) $(2)"; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

$(BUILD)/stamps/synth.hash: FORCE
	$(call stamp,flow/synth.tcl flow/sync_reset_map.v $(RTL_FILES),$(TOP) $(RTL_FILES) $(CLOCK_GATE_MIN_FLOPS) $(ABC_DELAY_PS) $(ABC_LOAD_FF))

$(SYNTH_NETLIST): $(BUILD)/stamps/synth.hash
	TOP=$(TOP) RTL_FILES="$(RTL_FILES)" yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl > /dev/null
	@cat $(REPORTS)/synth.txt

$(BUILD)/stamps/scan.hash: $(SYNTH_NETLIST) FORCE
	$(call stamp,flow/settings.tcl flow/scan.tcl $(SYNTH_NETLIST))

$(SCAN_DB): $(BUILD)/stamps/scan.hash
	$(OPENROAD) -log $(LOGS)/scan.log flow/scan.tcl > /dev/null

FLOORPLAN_INPUTS := flow/settings.tcl flow/floorplan.tcl $(SCAN_DB) $(if $(filter short,$(OUTLINE)),$(BASE_FLOORPLAN_REPORT))

$(STAMPS)/floorplan.hash: $(SCAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(OUTLINE) $(BIMODAL_PATTERN) $(UPPER_PATTERN))

$(FLOORPLAN_DB): $(STAMPS)/floorplan.hash
	$(OPENROAD) -log $(LOGS)/floorplan.log flow/floorplan.tcl > /dev/null
	@cat $(REPORTS)/floorplan.txt

$(STAMPS)/pdn.hash: $(FLOORPLAN_DB) FORCE
	$(call stamp,flow/settings.tcl flow/pdn.tcl flow/check_supplies.tcl $(FLOORPLAN_DB))

$(PDN_DB): $(STAMPS)/pdn.hash
	$(OPENROAD) -log $(LOGS)/pdn.log flow/pdn.tcl > /dev/null

GLOBAL_PLACE_STAMP := $(STAMPS)/$(basename $(notdir $(GLOBAL_PLACE_DB))).hash

$(GLOBAL_PLACE_STAMP): $(PDN_DB) FORCE
	$(call stamp,$(CORNER_SCRIPTS) flow/global_place.tcl $(SDC_FILES) $(PDN_DB),$(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(GPL_ROUTABILITY_DRIVEN))

$(GLOBAL_PLACE_DB): $(GLOBAL_PLACE_STAMP)
	$(OPENROAD) -log $(LOGS)/global_place.log flow/global_place.tcl > /dev/null
	@grep -E "^(worst slack|tns)" $(LOGS)/global_place.log

$(STAMPS)/place.hash: $(GLOBAL_PLACE_DB) FORCE
	$(call stamp,$(CORNER_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl $(SDC_FILES) $(GLOBAL_PLACE_DB) $(SCAN_ORDER_FROM),$(PLACE_MAX_UTILIZATION) $(REPAIR_TNS_PERCENT))

$(PLACE_DB): $(STAMPS)/place.hash
	$(OPENROAD) -log $(LOGS)/place.log flow/place.tcl > /dev/null
	@cat $(REPORTS)/place.txt

CORNER_SCRIPTS := flow/settings.tcl flow/corners.tcl

# Tree settings: CTS_CLOCK_VT, the clock buffers' threshold flavour (L or SL), and CTS_INSERTION_DELAY (0 builds
# the tree with -no_insertion_delay; unset in the flow). SLVT clock buffers took the tree stage from -86.1 ps to
# -31.2 ps of setup at SS after repair on place-18's placement, skew from 94.1 to 79.4 ps at SS and insertion
# delay from 471.2 to 432.8 ps (cts-21 against cts-24, runs/closure.rst, step 6). Unset settings leave the
# stage's inputs as they were before the settings existed.
CTS_CLOCK_VT ?= SL
export CTS_CLOCK_VT
CTS_TREE_SETTINGS := $(if $(CTS_CLOCK_VT), vt=$(CTS_CLOCK_VT))$(if $(CTS_INSERTION_DELAY), insertion=$(CTS_INSERTION_DELAY))

$(STAMPS)/cts.hash: $(PLACE_DB) FORCE
	$(call stamp,$(CORNER_SCRIPTS) flow/cts.tcl $(SDC_FILES) $(PLACE_DB),$(HOLD_MARGIN_PS) $(CTS_SKEW_TARGET_PS) \
	    $(CTS_REPAIR_TNS_PERCENT) $(PLACE_MAX_UTILIZATION)$(CTS_TREE_SETTINGS))

$(CTS_DB): $(STAMPS)/cts.hash
	$(OPENROAD) -log $(LOGS)/cts.log flow/cts.tcl > $(LOGS)/cts.out 2>&1 \
	    || { tail -3 $(LOGS)/cts.out; exit 1; }
	@cat $(REPORTS)/cts.txt

# Route globally, repair on the global routes and route globally again
# ROUTE_ALLOW_VIOLATIONS changes the global route only where its overflow is not kept or its timing gate is on,
# so only then does it enter the stage's key, and a detailed route that keeps its markers starts from the same
# global routes.
ROUTE_GLOBAL_ALLOW = $(if $(filter 1,$(ROUTE_KEEP_OVERFLOW)),$(if $(filter 1,$(ROUTE_TIMING_GATE)),$(ROUTE_ALLOW_VIOLATIONS),0),$(ROUTE_ALLOW_VIOLATIONS))
# The database carries the global routes as guides, so that a change to detailed routing alone starts from it.
$(STAMPS)/route_global.hash: $(CTS_DB) FORCE
	$(call stamp,$(CORNER_SCRIPTS) flow/route_global.tcl $(SDC_FILES) $(CTS_DB),$(HOLD_MARGIN_PS) \
	    $(ROUTE_REPAIR_TNS_PERCENT) $(PLACE_MAX_UTILIZATION) $(ROUTE_LAYER_ADJUSTMENT) $(ROUTE_LAYER_ADJUSTMENTS) \
	    $(ROUTE_CONGESTION_ITERATIONS) $(ROUTE_REPAIR) $(ROUTE_KEEP_OVERFLOW) $(ROUTE_GLOBAL_ALLOW) $(ROUTE_TIMING_GATE))

$(GLOBAL_ROUTE_DB): $(STAMPS)/route_global.hash
	$(OPENROAD) -log $(LOGS)/route_global.log flow/route_global.tcl > $(LOGS)/route_global.out 2>&1 \
	    || { tail -3 $(LOGS)/route_global.out; exit 1; }
	@cat $(REPORTS)/route_global.txt

# Route in detail
$(STAMPS)/route.hash: $(GLOBAL_ROUTE_DB) FORCE
	$(call stamp,$(CORNER_SCRIPTS) flow/route.tcl $(SDC_FILES) $(GLOBAL_ROUTE_DB),$(ROUTE_END_ITERATION) \
	    $(ROUTE_ALLOW_VIOLATIONS))

# The key of the router's snapshots covers what their routes were made from: the global routes with their guides,
# the layer settings, the tools and the platform. The route script's handling of the router is left out, so that
# a change to the resume itself can go on from an older snapshot.
$(STAMPS)/route_snapshot.hash: $(GLOBAL_ROUTE_DB) FORCE
	$(call stamp,flow/settings.tcl $(GLOBAL_ROUTE_DB))

# On a resume, keep only the latest snapshot
$(ROUTE_DB): $(STAMPS)/route.hash $(STAMPS)/route_snapshot.hash
	@if [ "$(ROUTE_RESUME)" = 1 ]; then \
	    latest=$$(ls $(ROUTE_SNAPSHOT_DIR) 2>/dev/null | sed -n 's/^drt_iter\([0-9]*\)\.odb$$/\1/p' | sort -n | tail -1); \
	    if [ -n "$$latest" ]; then \
	        find $(ROUTE_SNAPSHOT_DIR) -name '*.odb' ! -name drt_iter$$latest.odb -delete; \
	    fi; \
	fi
	$(OPENROAD) -log $(LOGS)/route.log flow/route.tcl > $(LOGS)/route.out 2>&1 \
	    || { tail -3 $(LOGS)/route.out; exit 1; }
	@cat $(REPORTS)/route.txt

# Repair design rules, setup and hold on the routed block, and route the changed nets again
# A hold endpoint that repair leaves gets one HB1xp67 where setup has ECO_MEND_SETUP_PS to spare, about twice
# the cell's delay at SS.
ECO_MAX_SLEW_PS ?= 320
ECO_MEND_SETUP_PS ?= 40
# Clock nets whose loads see a slower edge than this at any flow corner get a buffer at their loads, in rounds
ECO_CLOCK_SLEW_PS ?= 55
ECO_CLOCK_ROUNDS ?= 3
export ECO_DB := $(OUT)/eco.odb
export ECO_MAX_SLEW_PS ECO_MEND_SETUP_PS ECO_CLOCK_SLEW_PS ECO_CLOCK_ROUNDS

.PHONY: eco
eco: $(ECO_DB)

$(STAMPS)/eco.hash: $(ROUTE_DB) FORCE
	$(call stamp,$(CORNER_SCRIPTS) flow/eco.tcl $(SDC_FILES) $(ROUTE_DB),$(HOLD_MARGIN_PS) $(ROUTE_REPAIR_TNS_PERCENT) \
	    $(PLACE_MAX_UTILIZATION) $(ROUTE_END_ITERATION) $(ROUTE_REPAIR_ROUTED) $(ROUTE_ALLOW_VIOLATIONS) \
	    $(ECO_MAX_SLEW_PS) $(ECO_MEND_SETUP_PS) $(ECO_CLOCK_SLEW_PS) $(ECO_CLOCK_ROUNDS))

$(ECO_DB): $(STAMPS)/eco.hash
	$(OPENROAD) -log $(LOGS)/eco.log flow/eco.tcl > $(LOGS)/eco.out 2>&1 \
	    || { tail -3 $(LOGS)/eco.out; exit 1; }
	@cat $(REPORTS)/eco.txt

# Second repair round, timed from the first round's routed wires: long wires on failing setup paths, slow clock
# nets split into groups of pins within ECO2_CLOCK_SPAN_UM, design rules, sizing and hold
# It is off unless asked for (ECO2=1): its run eco2-18 read setup -158.2 ps and hold -71.3 ps at sign-off against
# -124.9 ps and -51.9 ps for the first round alone (eco-18), and its detailed route took 4 h 30 min
# (runs/closure.rst, step 5). Off, the stage passes the first round's database and SPEF on unchanged.
ECO2 ?= 0
ECO2_CLOCK_SPAN_UM ?= 20
ECO2_CLOCK_ROUNDS ?= 2
# A wire of a failing setup path that takes longer than this from its driver to its load gets a buffer
ECO2_WIRE_PS ?= 25
ECO2_WIRE_PATHS ?= 1000
ECO2_WIRE_CELL ?= BUFx12f_ASAP7_75t_SL
# Larger load groups are left to sizing, and only loads with this much setup slack go behind a buffer for the others
ECO2_WIRE_MAX_LOADS ?= 16
ECO2_WIRE_SPARE_PS ?= 30
export ECO2_DB := $(OUT)/eco2.odb
export ECO2 ECO2_CLOCK_SPAN_UM ECO2_CLOCK_ROUNDS ECO2_WIRE_PS ECO2_WIRE_PATHS ECO2_WIRE_CELL ECO2_WIRE_MAX_LOADS \
	ECO2_WIRE_SPARE_PS

.PHONY: eco2
eco2: $(ECO2_DB)

$(STAMPS)/eco2.hash: $(ECO_DB) FORCE
	$(call stamp,$(CORNER_SCRIPTS) flow/eco_common.tcl flow/eco2.tcl $(SDC_FILES) $(ECO_DB) $(basename $(ECO_DB)).spef,\
	    $(HOLD_MARGIN_PS) $(ROUTE_REPAIR_TNS_PERCENT) $(PLACE_MAX_UTILIZATION) $(ROUTE_END_ITERATION) \
	    $(ROUTE_ALLOW_VIOLATIONS) $(ECO_MAX_SLEW_PS) $(ECO_CLOCK_SLEW_PS) $(ECO2) $(ECO2_CLOCK_SPAN_UM) \
	    $(ECO2_CLOCK_ROUNDS) $(ECO2_WIRE_PS) $(ECO2_WIRE_PATHS) $(ECO2_WIRE_CELL) $(ECO2_WIRE_MAX_LOADS) $(ECO2_WIRE_SPARE_PS))

$(ECO2_DB): $(STAMPS)/eco2.hash
	$(OPENROAD) -log $(LOGS)/eco2.log flow/eco2.tcl > $(LOGS)/eco2.out 2>&1 \
	    || { tail -3 $(LOGS)/eco2.out; exit 1; }
	@cat $(REPORTS)/eco2.txt

# Fill, write the final views, extract, and stream the GDS
$(STAMPS)/finish.hash: $(ECO2_DB) FORCE
	$(call stamp,$(CORNER_SCRIPTS) flow/finish.tcl flow/stream_gds.py $(SDC_FILES) $(ECO2_DB))

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF) $(FINAL_GDS) &: $(STAMPS)/finish.hash
	$(OPENROAD) -log $(LOGS)/finish.log flow/finish.tcl > $(LOGS)/finish.out 2>&1 \
	    || { tail -3 $(LOGS)/finish.out; exit 1; }
	$(PYTHON_EXE) flow/stream_gds.py $(FINAL_DEF) $(FINAL_GDS) > $(LOGS)/stream_gds.log \
	    || { tail -5 $(LOGS)/stream_gds.log; exit 1; }
	@tail -1 $(LOGS)/stream_gds.log
	@cat $(REPORTS)/finish.txt

# Hand-off views, each mode's constraints and each timing model in a session of its own
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

$(STAMPS)/views.hash: $(FINAL_DB) FORCE
	$(call stamp,$(CORNER_SCRIPTS) flow/views.tcl $(SDC_FILES) $(FINAL_DB) $(FINAL_NETLIST) $(FINAL_SPEF) $(FINAL_GDS))

$(VIEW_DIR)/bpu.lef: $(STAMPS)/views.hash
	@for view in abstract $(VIEW_MODES) $(VIEW_CORNERS); do \
	    echo "Writing the $$view view"; \
	    FINAL_GDS=$(FINAL_GDS) VIEW=$$view $(OPENROAD) -log $(LOGS)/views_$$view.log flow/views.tcl \
	        > $(LOGS)/views_$$view.out 2>&1 || { tail -3 $(LOGS)/views_$$view.out; exit 1; }; \
	done
	@ls $(VIEW_DIR)

# Read the views back into a small top, and hold the SS model's port timing to the block's own
.PHONY: views-check views-check-fault
READ_BACK_DIR ?= $(VIEW_DIR)/read_back
READ_BACK_LIMIT_PS ?= 10
export READ_BACK_DIR READ_BACK_LIMIT_PS

$(READ_BACK_DIR)/block_slow.txt: $(VIEW_DIR)/bpu.lef scripts/read_back_views.tcl
	@mkdir -p $(READ_BACK_DIR)
	@echo "Timing the block at SS"
	@READ_BACK=block $(OPENROAD) -log $(READ_BACK_DIR)/block.log scripts/read_back_views.tcl \
	    > $(READ_BACK_DIR)/block.out 2>&1 || { tail -3 $(READ_BACK_DIR)/block.out; exit 1; }

views-check: $(READ_BACK_DIR)/block_slow.txt
	@for corner in $(VIEW_CORNERS); do \
	    echo "Reading back the $$corner views"; \
	    READ_BACK=$$corner $(OPENROAD) -log $(READ_BACK_DIR)/$$corner.log scripts/read_back_views.tcl \
	        > $(READ_BACK_DIR)/$$corner.out 2>&1; status=$$?; \
	    grep -E "^(FAIL|read_back: (FAIL|PASS|worst))" $(READ_BACK_DIR)/$$corner.log; \
	    [ $$status -eq 0 ] || exit $$status; \
	done
	@cat $(READ_BACK_DIR)/read_back_slow.txt

# Show that the read-back fails on a Liberty without one arc and on an abstract with one pin moved
views-check-fault: $(READ_BACK_DIR)/block_slow.txt
	@for fault in arc pin; do \
	    READ_BACK=slow READ_BACK_FAULT=$$fault $(OPENROAD) -log $(READ_BACK_DIR)/fault_$$fault.log \
	        scripts/read_back_views.tcl > $(READ_BACK_DIR)/fault_$$fault.out 2>&1; \
	    status=$$?; grep -E "^(FAIL|Fault|read_back: FAIL)" $(READ_BACK_DIR)/fault_$$fault.log; \
	    grep -q "^FAIL: " $(READ_BACK_DIR)/fault_$$fault.log || status=2; (exit $$status); \
	    $(expect_miss); \
	done

# Estimate routing congestion on the placed block
congestion: $(PLACE_DB)
	$(OPENROAD) -log $(LOGS)/congestion.log flow/congestion.tcl > /dev/null
	@grep -A12 "Final congestion report" $(LOGS)/congestion.log
	$(PYTHON) scripts/congestion_map.py $(REPORTS)/congestion_bins.csv | tee $(REPORTS)/congestion_map.txt

# Hold both modes' constraints to check_setup on the globally placed netlist
check-constraints: $(GLOBAL_PLACE_DB)
	@for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	    echo "check_setup with $$sdc"; \
	    CHECK_DB=$(GLOBAL_PLACE_DB) CHECK_SDC=$$sdc $(OPENROAD) -log $(LOGS)/check_$$(basename $$sdc .sdc).log \
	        flow/check_constraints.tcl > /dev/null || { tail -20 $(LOGS)/check_$$(basename $$sdc .sdc).log; exit 1; }; \
	done

# Hold the layout and settings to the floorplan and scan targets
CHECK_DB ?= $(PLACE_DB)
CHECK_STAGE ?= placed
export CHECK_STAGE
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) PIN_TABLE=$(BASE_PIN_TABLE) $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null \
	    || { grep -E "^(FAIL|check_floorplan)" $(LOGS)/check_floorplan.log; exit 1; }
	@grep -E "^(PASS|MISS|NOTE|Chain|Utilization|check_floorplan)" $(LOGS)/check_floorplan.log

# Show that the check fails on a broken database
check-floorplan-fault: $(CHECK_DB)
	@for fault in west_pin macro_orientation routing_layer keepout; do \
	    if CHECK_DB=$(CHECK_DB) PIN_TABLE=$(BASE_PIN_TABLE) CHECK_FAULT=$$fault $(OPENROAD) -log $(LOGS)/check_fault_$$fault.log \
	            scripts/check_floorplan.tcl > /dev/null; then \
	        echo "check_floorplan passed with the fault $$fault"; exit 1; \
	    fi; \
	    echo "check_floorplan failed as it should with the fault $$fault:"; \
	    grep -m1 "^FAIL" $(LOGS)/check_fault_$$fault.log; \
	done

# Show that the supply check fails on an unhooked pin
check-supplies-fault: $(PDN_DB)
	@if CHECK_DB=$(PDN_DB) SUPPLY_FAULT=1 $(OPENROAD) -log $(LOGS)/check_supplies_fault.log flow/check_supplies.tcl \
	        > /dev/null; then \
	    echo "check_supplies passed with an unhooked supply pin"; exit 1; \
	fi
	@echo "check_supplies failed as it should with an unhooked supply pin:"
	@grep -m1 "^ERROR" $(LOGS)/check_supplies_fault.log

# Judge constraints and taps with the sign-off command, on the globally placed database
early: $(GLOBAL_PLACE_DB)
	signoff run signoff/bpu.toml --early $(GLOBAL_PLACE_DB) -D outline=$(OUTLINE) -j $(NUM_THREADS) \
	    --out $(OUT)/signoff_early

# Draw the placed block
picture: $(OUT)/place.png

$(OUT)/place.png: $(PLACE_DB) scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(PLACE_DEF) $@

# Continuous integration through global placement
# Global placement runs without timing and routability passes here, to stay well inside CI's time.
QUICK_DB := $(OUT)/global_place_quick.odb
QUICK := GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 GLOBAL_PLACE_DB=$(QUICK_DB)
ci-flow:
	$(MAKE) $(QUICK) $(QUICK_DB) check-constraints
	$(MAKE) $(QUICK) CHECK_DB=$(QUICK_DB) CHECK_STAGE=global check-floorplan check-floorplan-fault \
	    check-supplies-fault

ci-layout: ci-flow
	$(MAKE) $(QUICK) early

# Whole sign-off of both outlines from a clean tree, then the project's own checks
OWN_CHECKS := check-scan check-slvt check-utilization check-pins check-skew check-idle-power
SIGNOFF_OUT := build/signoff

signoff:
	$(MAKE) OUTLINE=base finish
	$(MAKE) OUTLINE=short finish
	$(MAKE) signoff-run
	status=0; \
	for outline in base short; do \
	    $(MAKE) -k OUTLINE=$$outline $(OWN_CHECKS) || status=1; \
	done; \
	exit $$status

signoff-run:
	signoff run signoff/bpu.toml -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/bpu-base
	signoff run signoff/bpu.toml -D outline=short -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/bpu-short

# Sign-off function checks for CI, beside the layout part
SIGNOFF_THREADS ?= 8
ci-function:
	signoff run signoff/bpu.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) \
	    --out build/signoff/ci-function

# Four-state reset run in Icarus, and its failure with a reset left unknown
four-state:
	sh tests/four_state/run.sh

four-state-fault:
	@if FOUR_STATE_FAULT=core_reset sh tests/four_state/run.sh > /dev/null; then \
	    echo "the four-state run passed with the core reset unknown"; exit 1; \
	fi
	@echo "the four-state run failed as it should with the core reset unknown"

# Follow the assertion of each reset pin through the RTL, and show that the check fails on a synchronizer whose
# second stage the pin sets at once
.PHONY: check-reset check-reset-fault
RESET_CHECK_DIR := build/check_reset

check-reset:
	$(PYTHON) scripts/check_reset.py --out $(RESET_CHECK_DIR)

check-reset-fault:
	@$(PYTHON) scripts/check_reset.py --out $(RESET_CHECK_DIR) --fault --paths 2; $(expect_miss)

ci:
	$(MAKE) -j 3 ci-function ci-layout four-state
	$(MAKE) four-state-fault check-reset check-reset-fault

clean:
	rm -rf $(BUILD)

FORCE:

# The project's own measurements: scan shift, SLVT share, utilization, pins, skew and idle power
include scripts/checks.mk
