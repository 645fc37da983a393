# =============================================================================
# pnr.mk
# Layout stages from floorplan to GDS
# =============================================================================

PNR_DIR     ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/$(TOP).v
PNR_SDC     ?= constraints/flow.sdc
PNR_SDC_ALL := $(PNR_SDC) constraints/func.sdc
PNR_TOOL    ?= laypnr
PNR_VIEWER  ?= openroad
PNR_PYTHON  ?= $(or $(PYTHON_EXE),python3)
PNR_ENV      = BUILD=$(abspath $(BUILD)) PNR_DIR=$(abspath $(PNR_DIR)) \
               NETLIST=$(abspath $(PNR_NETLIST)) SDC=$(abspath $(PNR_SDC)) \
               FLOW_HOOKS=$(abspath tools/hooks)

PNR_STAGES  := 1_floorplan 2_macros 3_pins 4_grid 5_global_place 6_detail_place 7_place_timing \
               8_clock_tree 9_global_route 9_port_hold 10_detail_route 10_hold_eco 11_finish
PNR_COMMON  := flow/config.tcl flow/common.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/rc_estimate.tcl \
               $(BUILD)/kit/kit.tcl

.PHONY: floorplan place ci-place early-place floorplan-check floorplan-check-negative place-picture grid-ir \
        cts route final gds layout layout-picture congestion-picture hold-report

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
# Each stage reads the database of the one before, so any stage can be
# run again on its own.
define pnr_stage
$(PNR_DIR)/$(1).odb: flow/$(1).tcl $(2) $(PNR_COMMON)
	@mkdir -p $(PNR_DIR)
	@flow/same_inputs.sh check $$@ $$^ || { \
	    $(PNR_ENV) $(PNR_TOOL) -threads $(THREADS) -exit flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 \
	        || { tail -20 $(PNR_DIR)/$(1).log; exit 1; }; \
	    flow/same_inputs.sh record $$@ $$^; \
	    grep -E '^(floorplan:|macros:|pins:|scan:|placed timing|clock tree|tree timing|global route|port hold|detailed route|hold eco|finish:|final timing)' \
	        $(PNR_DIR)/$(1).log | grep -v 'kept ' || true; }
endef

$(eval $(call pnr_stage,1_floorplan,$(PNR_NETLIST) $(PNR_SDC_ALL)))
$(eval $(call pnr_stage,2_macros,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_pins,$(PNR_DIR)/2_macros.odb))
$(eval $(call pnr_stage,4_grid,$(PNR_DIR)/3_pins.odb))
$(eval $(call pnr_stage,5_global_place,$(PNR_DIR)/4_grid.odb))
$(eval $(call pnr_stage,6_detail_place,$(PNR_DIR)/5_global_place.odb))
$(eval $(call pnr_stage,7_place_timing,$(PNR_DIR)/6_detail_place.odb))
$(eval $(call pnr_stage,8_clock_tree,$(PNR_DIR)/7_place_timing.odb flow/hold_cells.tcl flow/scan_reorder.tcl \
    tools/hooks/clock_tree_options.tcl))
$(eval $(call pnr_stage,9_global_route,$(PNR_DIR)/8_clock_tree.odb))
$(eval $(call pnr_stage,9_port_hold,$(PNR_DIR)/9_global_route.odb flow/hold_cells.tcl))
$(eval $(call pnr_stage,10_detail_route,$(PNR_DIR)/9_port_hold.odb))
$(eval $(call pnr_stage,10_hold_eco,$(PNR_DIR)/10_detail_route.odb))
$(eval $(call pnr_stage,11_finish,$(PNR_DIR)/10_hold_eco.odb flow/hold_cells.tcl tools/hooks/finish_checks.tcl))

# The finish stage writes the final views beside its stage database
$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/11_finish.odb
	@test -f $@ || { echo "$@ is missing after the finish stage"; exit 1; }

floorplan: $(PNR_DIR)/4_grid.odb

cts: $(PNR_DIR)/8_clock_tree.odb

route: $(PNR_DIR)/10_detail_route.odb

final: $(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v

gds: $(PNR_DIR)/final.gds

layout: final gds layout-picture congestion-picture

place: $(PNR_DIR)/7_place_timing.odb place-picture floorplan-check grid-ir

place-picture: $(PNR_DIR)/7_place_timing.odb
	STAGE=7_place_timing $(PNR_ENV) QT_QPA_PLATFORM=offscreen \
	    $(PNR_VIEWER) -threads $(THREADS) -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/picture.log; exit 1; }

# The routed picture shows the upper signal layers over the cells
layout-picture: $(PNR_DIR)/final.png

$(PNR_DIR)/final.png: $(PNR_DIR)/final.def flow/picture.tcl
	STAGE=final LAYERS="M5 M6 M7" $(PNR_ENV) QT_QPA_PLATFORM=offscreen \
	    $(PNR_VIEWER) -threads $(THREADS) -exit flow/picture.tcl > $(PNR_DIR)/final_picture.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/final_picture.log; exit 1; }

# The viewer routes the placed design again and writes its congestion map.
# It runs with its window system, which stays open on an error in the
# script, so a time limit ends it.
congestion-picture: $(PNR_DIR)/congestion.png

$(PNR_DIR)/congestion.png: $(PNR_DIR)/9_port_hold.def flow/picture.tcl flow/heatmap_png.py
	rm -f $(PNR_DIR)/congestion.csv
	STAGE=9_port_hold HEATMAP=congestion $(PNR_ENV) QT_QPA_PLATFORM=offscreen \
	    timeout 1800 $(PNR_VIEWER) -gui -threads $(THREADS) flow/picture.tcl > $(PNR_DIR)/congestion_picture.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/congestion_picture.log; exit 1; }
	$(PNR_PYTHON) flow/heatmap_png.py --csv $(PNR_DIR)/congestion.csv --out $@

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/stream_gds.py $(BUILD)/kit/kit.tcl
	$(PNR_PYTHON) flow/stream_gds.py --def $(PNR_DIR)/final.def --kit $(BUILD)/kit/kit.tcl \
	    --work $(PNR_DIR)/stream --out $@ > $(PNR_DIR)/stream_gds.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/stream_gds.log; exit 1; }
	@grep '^stream:' $(PNR_DIR)/stream_gds.log

# Static drop of the grid at the specification's macro power
grid-ir: $(PNR_DIR)/7_place_timing.odb flow/grid_ir.tcl $(wildcard signoff/*.toml)
	STAGE=7_place_timing $(PNR_ENV) $(PNR_TOOL) -threads $(THREADS) -exit flow/grid_ir.tcl \
	    > $(PNR_DIR)/grid_ir.log 2>&1 || { tail -20 $(PNR_DIR)/grid_ir.log; exit 1; }
	@grep '^grid:' $(PNR_DIR)/grid_ir.log
	@! grep -q '^grid:.* missed' $(PNR_DIR)/grid_ir.log

# -----------------------------------------------------------------------------
# Continuous integration through global placement
# -----------------------------------------------------------------------------
ci-place: $(PNR_DIR)/5_global_place.odb
	STAGE=5_global_place $(PNR_ENV) $(PNR_TOOL) -threads $(THREADS) -exit flow/place_checks.tcl \
	    > $(PNR_DIR)/place_checks.log 2>&1 \
	    || { grep -E '^(ERROR|checks)' $(PNR_DIR)/place_checks.log | head -40; exit 1; }
	@grep '^checks' $(PNR_DIR)/place_checks.log
	STAGE=5_global_place $(PNR_ENV) $(PNR_TOOL) -threads $(THREADS) -exit checks/floorplan_check.tcl \
	    > $(PNR_DIR)/floorplan_check.log 2>&1 \
	    || { grep -E '^(ERROR|floorplan check)' $(PNR_DIR)/floorplan_check.log | head -40; exit 1; }
	@grep '^floorplan check' $(PNR_DIR)/floorplan_check.log

early-place: ci-place
	signoff run signoff/$(TOP).toml --early $(PNR_DIR)/5_global_place.def

# -----------------------------------------------------------------------------
# Floorplan check and its negative test
# -----------------------------------------------------------------------------
floorplan-check: $(PNR_DIR)/7_place_timing.odb
	STAGE=7_place_timing $(PNR_ENV) $(PNR_TOOL) -threads $(THREADS) -exit checks/floorplan_check.tcl \
	    > $(PNR_DIR)/floorplan_check_placed.log 2>&1 \
	    || { grep -E '^(ERROR|floorplan check)' $(PNR_DIR)/floorplan_check_placed.log | head -40; exit 1; }
	@grep '^floorplan check' $(PNR_DIR)/floorplan_check_placed.log

# The damaged copy must fail, and fail for the damage put in
floorplan-check-negative: $(PNR_DIR)/5_global_place.odb
	$(PNR_ENV) $(PNR_TOOL) -threads $(THREADS) -exit tests/cases/floorplan_damage.tcl \
	    > $(PNR_DIR)/floorplan_damage.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/floorplan_damage.log; exit 1; }
	if STAGE=floorplan_damaged $(PNR_ENV) $(PNR_TOOL) -threads $(THREADS) -exit checks/floorplan_check.tcl \
	    > $(PNR_DIR)/floorplan_check_negative.log 2>&1; then \
	    echo "floorplan check passed a damaged layout"; exit 1; fi
	@for expected in $$(sed -n 's/^# expect: //p' tests/cases/floorplan_damage.tcl); do \
	    grep -q "^ERROR: $$expected" $(PNR_DIR)/floorplan_check_negative.log \
	        || { echo "missing fault: $$expected"; exit 1; }; \
	done
	@grep '^ERROR' $(PNR_DIR)/floorplan_check_negative.log

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
VIEWS_DIR     ?= $(PNR_DIR)/views
VIEWS_THREADS := 4
VIEWS_ENV      = $(PNR_ENV) VIEWS_DIR=$(abspath $(VIEWS_DIR))
VIEWS_ROUTED  := $(PNR_DIR)/11_finish.odb $(PNR_DIR)/final.spef
VIEWS_FILES   := $(addprefix $(VIEWS_DIR)/$(TOP),.lef _ss.lib _ff.lib _func.sdc _shift.sdc .v .spef .gds)

.PHONY: views

# The sessions run one at a time, each on the threads that the script pins
.NOTPARALLEL: views

$(PNR_DIR)/final.spef: $(PNR_DIR)/11_finish.odb
	@test -f $@ || { echo "$@ is missing after the finish stage"; exit 1; }

# One session for each view, so that a timing model sees its own corner alone
define views_session
$(VIEWS_DIR)/$(TOP)$(2): flow/12_views.tcl $(3) $(PNR_COMMON)
	@mkdir -p $(VIEWS_DIR)/logs
	@flow/same_inputs.sh check $$@ $$^ || { \
	    VIEW=$(1) $(VIEWS_ENV) $(PNR_TOOL) -threads $(VIEWS_THREADS) -exit flow/12_views.tcl \
	        > $(VIEWS_DIR)/logs/$(1).log 2>&1 \
	        || { tail -20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }; \
	    flow/same_inputs.sh record $$@ $$^; \
	    grep '^views:' $(VIEWS_DIR)/logs/$(1).log; }
endef

$(eval $(call views_session,abstract,.lef,$(PNR_DIR)/11_finish.odb))
$(eval $(call views_session,ss,_ss.lib,$(VIEWS_ROUTED) constraints/func.sdc))
$(eval $(call views_session,ff,_ff.lib,$(VIEWS_ROUTED) constraints/func.sdc))
$(eval $(call views_session,func,_func.sdc,$(VIEWS_ROUTED) constraints/func.sdc))
$(eval $(call views_session,shift,_shift.sdc,$(VIEWS_ROUTED) constraints/shift.sdc))

$(VIEWS_DIR)/$(TOP).v: $(PNR_DIR)/final.v
$(VIEWS_DIR)/$(TOP).spef: $(PNR_DIR)/final.spef
$(VIEWS_DIR)/$(TOP).gds: $(PNR_DIR)/final.gds
$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/$(TOP).gds:
	@mkdir -p $(VIEWS_DIR)
	@flow/same_inputs.sh check $@ $< || { cp -f $< $@ && flow/same_inputs.sh record $@ $<; }

# The views are read back as the parent reads them, and a LEF pin or Liberty
# pin that differs from the netlist's ports fails the target.
views: $(VIEWS_FILES)
	@mkdir -p $(VIEWS_DIR)/logs
	@VIEW=check $(VIEWS_ENV) $(PNR_TOOL) -threads $(VIEWS_THREADS) -exit flow/12_views.tcl \
	    > $(VIEWS_DIR)/logs/check.log 2>&1 \
	    || { grep -E '^(ERROR|views:)' $(VIEWS_DIR)/logs/check.log; exit 1; }
	@grep '^views:' $(VIEWS_DIR)/logs/check.log

# -----------------------------------------------------------------------------
# Hold cells by class
# -----------------------------------------------------------------------------
# Counts by class (scan hop, port, macro input, other) and representative
# hold paths of a stage, in reports/hold_classes_STAGE.txt
HOLD_STAGE ?= 11_finish

hold-report: $(PNR_DIR)/$(HOLD_STAGE).odb flow/hold_report.tcl flow/hold_cells.tcl
	STAGE=$(HOLD_STAGE) $(PNR_ENV) $(PNR_TOOL) -threads $(THREADS) -exit flow/hold_report.tcl \
	    > $(PNR_DIR)/hold_report_$(HOLD_STAGE).log 2>&1 || { tail -20 $(PNR_DIR)/hold_report_$(HOLD_STAGE).log; exit 1; }
	head -6 $(PNR_DIR)/reports/hold_classes_$(HOLD_STAGE).txt

# -----------------------------------------------------------------------------
# Read-back of the views
# -----------------------------------------------------------------------------
# The views are read back once more as a parent reads them: pin edges and
# layers of the abstract, and each timing model against the block's own
# timing, one session a step.
READBACK_STEPS := lef block-ss model-ss block-ff model-ff compare

.PHONY: views-readback

views-readback: $(VIEWS_FILES) flow/views_readback.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	@for step in $(READBACK_STEPS); do \
	    VIEW_STEP=$$step $(VIEWS_ENV) $(PNR_TOOL) -threads $(VIEWS_THREADS) -exit flow/views_readback.tcl \
	        > $(VIEWS_DIR)/logs/readback_$$step.log 2>&1 \
	        || { grep -E '^(ERROR|views readback:)' $(VIEWS_DIR)/logs/readback_$$step.log; exit 1; }; \
	    grep '^views readback:' $(VIEWS_DIR)/logs/readback_$$step.log; \
	done
