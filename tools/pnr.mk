# =============================================================================
# pnr.mk
# Layout stages from floorplan to placed timing
# =============================================================================

PNR_DIR     ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/$(TOP).v
PNR_SDC     ?= constraints/func.sdc
PNR_TOOL    ?= laypnr
PNR_VIEWER  ?= openroad
PNR_ENV      = BUILD=$(abspath $(BUILD)) PNR_DIR=$(abspath $(PNR_DIR)) \
               NETLIST=$(abspath $(PNR_NETLIST)) SDC=$(abspath $(PNR_SDC)) \
               FLOW_HOOKS=$(abspath tools/hooks)

PNR_STAGES  := 1_floorplan 2_macros 3_pins 4_grid 5_global_place 6_detail_place 7_place_timing
PNR_COMMON  := flow/config.tcl flow/common.tcl flow/scan_swap.tcl flow/scan_stitch.tcl \
               $(BUILD)/kit/kit.tcl

.PHONY: floorplan place ci-place early-place floorplan-check floorplan-check-negative place-picture grid-ir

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
	    grep -E '^(floorplan:|macros:|pins:|scan:|placed timing)' $(PNR_DIR)/$(1).log | grep -v 'kept ' || true; }
endef

$(eval $(call pnr_stage,1_floorplan,$(PNR_NETLIST) $(PNR_SDC)))
$(eval $(call pnr_stage,2_macros,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_pins,$(PNR_DIR)/2_macros.odb))
$(eval $(call pnr_stage,4_grid,$(PNR_DIR)/3_pins.odb))
$(eval $(call pnr_stage,5_global_place,$(PNR_DIR)/4_grid.odb))
$(eval $(call pnr_stage,6_detail_place,$(PNR_DIR)/5_global_place.odb))
$(eval $(call pnr_stage,7_place_timing,$(PNR_DIR)/6_detail_place.odb))

floorplan: $(PNR_DIR)/4_grid.odb

place: $(PNR_DIR)/7_place_timing.odb place-picture floorplan-check grid-ir

place-picture: $(PNR_DIR)/7_place_timing.odb
	STAGE=7_place_timing $(PNR_ENV) QT_QPA_PLATFORM=offscreen \
	    $(PNR_VIEWER) -threads $(THREADS) -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/picture.log; exit 1; }

# Static drop of the grid at the specification's macro power
grid-ir: $(PNR_DIR)/7_place_timing.odb flow/grid_ir.tcl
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
