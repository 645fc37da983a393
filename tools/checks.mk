# =============================================================================
# checks.mk
# Project checks beside sign-off, and their negative cases
# =============================================================================

CHECKS_DIR     := $(BUILD)/checks
CHECK_THREADS  := 3
CHECK_TIMEOUT  := timeout 1800
CHECK_SIM      := $(CHECK_TIMEOUT) poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
CHECK_PNR      := $(CHECK_TIMEOUT) $(PNR_TOOL) -threads $(CHECK_THREADS) -exit
CHECK_MODELS   := $(CHECKS_DIR)/models/asap7_cells.v
MACRO_MODELS   := tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv
RTL_MODELS     := $(MACRO_MODELS) tb/models/asap7_cells.sv
CHECK_RTL      := rtl/cpc_pkg.sv $(filter-out rtl/cpc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The latest netlist and database of the layout flow
CHECK_NETLIST  ?= $(firstword $(wildcard $(PNR_DIR)/final.v) $(PNR_DIR)/7_place_timing.v)
CHECK_CHAINS   ?= $(PNR_DIR)/scan_chains.txt
CHECK_SYNTH    ?= $(BUILD)/synth/$(TOP).v
CHECK_PLACED   ?= $(PNR_DIR)/5_global_place.odb

CHECKS          := routed-equivalence scan-shift x-after-reset slvt-share utilization stage-margins clock-tree \
                   rc-correlation clock-arrival
CHECKS_NEGATIVE := $(addsuffix -negative,$(CHECKS)) cell-models-negative scan-netlist-negative

.PHONY: checks checks-negative $(CHECKS) $(CHECKS_NEGATIVE) x-after-reset-rtl x-after-reset-netlist \
        rc-extract-negative rc-layers-negative rc-timing-negative

checks: $(CHECKS)

checks-negative: $(CHECKS_NEGATIVE)

# A check reads what the flow has built and never starts the flow itself
define need
	@for input in $(1); do \
	    test -s $$input || { echo "$@: $$input is missing"; exit 1; }; \
	done
endef

# Runs a check that must fail, then looks for the fault that the case
# names on its 'expect:' line, in the check's output or in the log given
# as the fourth argument.
define expect_failure
	@if { $(1); } > $(2) 2>&1; then \
	    echo "$@: the check passed its bad input ($(2))"; exit 1; fi
	@expected="$$(sed -n 's,^\(#\|//\) expect: ,,p' $(3))"; \
	searched="$(or $(4),$(2))"; \
	test -n "$$expected" || { echo "$@: $(3) names no expected fault"; exit 1; }; \
	grep -F -q -- "$$expected" $$searched || { echo "$@: failed without '$$expected' ($$searched)"; exit 1; }; \
	echo "$@: failed as expected: $$(grep -F -m 1 -- "$$expected" $$searched)"
endef

$(CHECK_MODELS): checks/cell_models.tcl
	$(call need,$(BUILD)/kit/kit.tcl)
	@mkdir -p $(dir $@)
	tclsh checks/cell_models.tcl $(BUILD)/kit/kit.tcl $@

cell-models-negative:
	@mkdir -p $(CHECKS_DIR)/negative
	$(call expect_failure,tclsh checks/cell_models.tcl tests/cases/checks_kit_no_models.tcl $(CHECKS_DIR)/negative/asap7_cells.v,$(CHECKS_DIR)/negative/cell_models.log,tests/cases/checks_kit_no_models.tcl)

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------
SCAN_DIR := $(CHECKS_DIR)/scan_shift

# scan_shift_run(folder, netlist, chain file)
define scan_shift_run
mkdir -p $(1) && \
tclsh checks/scan_shift.tcl $(2) $(3) $(1)/scan_shift_tb.sv && \
$(CHECK_SIM) --top scan_shift_tb -nospecify --cache $(1)/cache \
    $(CHECK_MODELS) $(MACRO_MODELS) $(2) $(1)/scan_shift_tb.sv > $(1)/scan_shift.log 2>&1 && \
grep -q '^SCAN SHIFT PASS' $(1)/scan_shift.log
endef

scan-shift: $(CHECK_MODELS)
	$(call need,$(CHECK_NETLIST) $(CHECK_CHAINS))
	@$(call scan_shift_run,$(SCAN_DIR),$(CHECK_NETLIST),$(CHECK_CHAINS)) \
	    || { grep -E 'scan shift|ERROR|error' $(SCAN_DIR)/scan_shift.log | grep -v ' 0 mismatches' | head -30; exit 1; }
	@grep -E '^(scan shift: chain|SCAN SHIFT)' $(SCAN_DIR)/scan_shift.log

scan-shift-negative: $(CHECK_MODELS)
	$(call need,$(CHECK_NETLIST) $(CHECK_CHAINS))
	@mkdir -p $(SCAN_DIR)_negative
	tclsh tests/cases/checks_scan_swap.tcl $(CHECK_CHAINS) $(SCAN_DIR)_negative/scan_chains.txt
	$(call expect_failure,$(call scan_shift_run,$(SCAN_DIR)_negative,$(CHECK_NETLIST),$(SCAN_DIR)_negative/scan_chains.txt),$(SCAN_DIR)_negative/check.log,tests/cases/checks_scan_swap.tcl,$(SCAN_DIR)_negative/scan_shift.log)

scan-netlist-negative:
	$(call need,$(CHECK_CHAINS))
	@mkdir -p $(SCAN_DIR)_negative
	$(call expect_failure,tclsh checks/scan_shift.tcl tests/cases/checks_scan_no_top.v $(CHECK_CHAINS) $(SCAN_DIR)_negative/no_top_tb.sv,$(SCAN_DIR)_negative/no_top.log,tests/cases/checks_scan_no_top.v)

# -----------------------------------------------------------------------------
# Control outputs known after reset, four states
# -----------------------------------------------------------------------------
X_DIR := $(CHECKS_DIR)/x_after_reset

# x_after_reset_run(folder, sources)
define x_after_reset_run
mkdir -p $(1) && \
$(CHECK_SIM) --top x_after_reset_tb --cache $(1)/cache $(2) checks/x_after_reset_tb.sv > $(1)/x_after_reset.log 2>&1 && \
grep -q '^X AFTER RESET PASS' $(1)/x_after_reset.log
endef

x-after-reset: x-after-reset-rtl x-after-reset-netlist

x-after-reset-rtl:
	@$(call x_after_reset_run,$(X_DIR)/rtl,$(CHECK_RTL) $(RTL_MODELS)) \
	    || { grep -E 'x after reset|ERROR|error' $(X_DIR)/rtl/x_after_reset.log | head -30; exit 1; }
	@echo "rtl: $$(grep '^X AFTER RESET' $(X_DIR)/rtl/x_after_reset.log)"

x-after-reset-netlist: $(CHECK_MODELS)
	$(call need,$(CHECK_SYNTH))
	@$(call x_after_reset_run,$(X_DIR)/netlist,-nospecify $(CHECK_MODELS) $(MACRO_MODELS) $(CHECK_SYNTH)) \
	    || { grep -E 'x after reset|ERROR|error' $(X_DIR)/netlist/x_after_reset.log | head -30; exit 1; }
	@echo "netlist: $$(grep '^X AFTER RESET' $(X_DIR)/netlist/x_after_reset.log)"

x-after-reset-negative:
	tclsh tests/cases/checks_x_reset_removed.tcl rtl $(X_DIR)_negative/rtl
	$(call expect_failure,$(call x_after_reset_run,$(X_DIR)_negative,$(X_DIR)_negative/rtl/cpc_pkg.sv $(filter-out %/cpc_pkg.sv,$(patsubst rtl/%,$(X_DIR)_negative/rtl/%,$(CHECK_RTL))) $(RTL_MODELS)),$(X_DIR)_negative/check.log,tests/cases/checks_x_reset_removed.tcl,$(X_DIR)_negative/x_after_reset.log)

# -----------------------------------------------------------------------------
# SLVT share of the latest netlist
# -----------------------------------------------------------------------------
slvt-share:
	$(call need,$(CHECK_NETLIST))
	@tclsh checks/slvt_share.tcl $(CHECK_NETLIST)

slvt-share-negative:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,tclsh checks/slvt_share.tcl tests/cases/checks_slvt_heavy.v,$(CHECKS_DIR)/slvt_share_negative.log,tests/cases/checks_slvt_heavy.v)

# -----------------------------------------------------------------------------
# Utilization at first placement
# -----------------------------------------------------------------------------
utilization:
	$(call need,$(CHECK_PLACED))
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DB=$(CHECK_PLACED) $(CHECK_PNR) checks/utilization.tcl > $(CHECKS_DIR)/utilization.log 2>&1 \
	    || { grep -E '^(utilization|ERROR)' $(CHECKS_DIR)/utilization.log; exit 1; }
	@grep '^utilization' $(CHECKS_DIR)/utilization.log

utilization-negative:
	$(call need,$(CHECK_PLACED))
	@mkdir -p $(CHECKS_DIR)/negative
	SOURCE_DB=$(CHECK_PLACED) DAMAGED_DB=$(CHECKS_DIR)/negative/utilization.odb \
	    $(CHECK_PNR) tests/cases/checks_utilization_no_macros.tcl > $(CHECKS_DIR)/negative/utilization_damage.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/negative/utilization_damage.log; exit 1; }
	$(call expect_failure,CHECK_DB=$(CHECKS_DIR)/negative/utilization.odb $(CHECK_PNR) checks/utilization.tcl,$(CHECKS_DIR)/utilization_negative.log,tests/cases/checks_utilization_no_macros.tcl)

# -----------------------------------------------------------------------------
# Setup margin of each stage
# -----------------------------------------------------------------------------
stage-margins:
	@tclsh checks/stage_margins.tcl $(PNR_DIR)

stage-margins-negative:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,tclsh checks/stage_margins.tcl tests/cases/checks_stage_margins,$(CHECKS_DIR)/stage_margins_negative.log,tests/cases/checks_stage_margins/expect.txt)

# -----------------------------------------------------------------------------
# Clock tree insertion delay and skew
# -----------------------------------------------------------------------------
# On the routed design the tree is timed with the extracted parasitics of
# the RC correlation's copy, and before routing with the placement estimate.
CHECK_ROUTED    = $(wildcard $(RC_DB))
CHECK_TREE_DB  ?= $(if $(CHECK_ROUTED),$(RC_DIR)/routed.odb,$(PNR_DIR)/8_clock_tree.odb)
CHECK_TREE_ENV  = CHECK_KIT=$(BUILD)/kit/kit.tcl CHECK_RC=flow/rc_estimate.tcl CHECK_SDC=$(PNR_SDC)
TREE_CORNERS   := ss ff

clock-tree:
	$(if $(CHECK_ROUTED),$(rc_snapshot))
	$(call need,$(CHECK_TREE_DB) $(BUILD)/kit/kit.tcl)
	@mkdir -p $(CHECKS_DIR)
	@for corner in $(TREE_CORNERS); do \
	    log=$(CHECKS_DIR)/clock_tree_$$corner.log; \
	    CHECK_DB=$(CHECK_TREE_DB) CHECK_CORNER=$$corner $(CHECK_TREE_ENV) \
	        CHECK_SPEF=$(if $(CHECK_ROUTED),$(RC_DIR)/final.spef) \
	        $(CHECK_PNR) checks/clock_tree.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E '^clock tree' $$log || tail -5 $$log; \
	    test $$status -eq 0 || exit 1; \
	done

clock-tree-negative:
	$(call need,$(PNR_DIR)/7_place_timing.odb $(BUILD)/kit/kit.tcl)
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,CHECK_DB=$(PNR_DIR)/7_place_timing.odb CHECK_CORNER=ss $(CHECK_TREE_ENV) $(CHECK_PNR) checks/clock_tree.tcl,$(CHECKS_DIR)/clock_tree_negative.log,tests/cases/checks_clock_tree_no_tree.txt)

# -----------------------------------------------------------------------------
# RC correlation of the routed design
# -----------------------------------------------------------------------------
# Extraction runs in OpenROAD, which reads the routed DEF, and the
# estimates in the layout tool on the routed database.
RC_DIR        := $(CHECKS_DIR)/rc
RC_DB         ?= $(PNR_DIR)/final.odb
RC_DEF        ?= $(PNR_DIR)/final.def
RC_EXTRACTOR  ?= $(CHECK_TIMEOUT) $(PNR_VIEWER) -threads $(CHECK_THREADS) -exit
RC_ESTIMATE   ?= flow/rc_estimate.tcl
RC_TIMING_ENV  = CHECK_DB=$(RC_DIR)/routed.odb CHECK_KIT=$(BUILD)/kit/kit.tcl CHECK_RC=$(RC_ESTIMATE) \
                 CHECK_SDC=$(PNR_SDC)

# The routed database and DEF are copied first, so that a flow run that
# writes them meanwhile cannot mix two layouts. The pair must come from one
# run (written within two minutes of each other) and must not change while
# being copied. Extraction then runs on the copy whenever it is new.
define rc_snapshot
@mkdir -p $(RC_DIR)
@before="$$(stat -c %Y $(RC_DB) $(RC_DEF) | tr '\n' ' ')"; \
set -- $$before; \
test $$(( $$1 > $$2 ? $$1 - $$2 : $$2 - $$1 )) -le 120 \
    || { echo "$@: $(RC_DB) and $(RC_DEF) come from different runs"; exit 1; }; \
if [ ! -s $(RC_DIR)/routed.def ] || [ $(RC_DEF) -nt $(RC_DIR)/routed.def ] || [ $(RC_DB) -nt $(RC_DIR)/routed.odb ]; then \
    cp -p $(RC_DB) $(RC_DIR)/routed.odb && cp -p $(RC_DEF) $(RC_DIR)/routed.def || exit 1; \
    rm -f $(RC_DIR)/final.spef $(RC_DIR)/layer_rc.tsv; \
fi; \
test "$$before" = "$$(stat -c %Y $(RC_DB) $(RC_DEF) | tr '\n' ' ')" \
    || { echo "$@: the routed design changed while it was copied"; rm -f $(RC_DIR)/routed.*; exit 1; }
@if [ ! -s $(RC_DIR)/final.spef ] || [ ! -s $(RC_DIR)/layer_rc.tsv ] || [ checks/rc_extract.tcl -nt $(RC_DIR)/final.spef ]; then \
    rm -f $(RC_DIR)/layer_rc.tsv; \
    CHECK_DEF=$(RC_DIR)/routed.def CHECK_KIT=$(BUILD)/kit/kit.tcl CHECK_OUT=$(RC_DIR) \
        $(RC_EXTRACTOR) checks/rc_extract.tcl > $(RC_DIR)/extract.log 2>&1 \
        || { grep -E 'ERROR|Error' $(RC_DIR)/extract.log | head -10; rm -f $(RC_DIR)/final.spef $(RC_DIR)/layer_rc.tsv; exit 1; }; \
fi
endef

rc-correlation:
	$(call need,$(RC_DB) $(RC_DEF) $(BUILD)/kit/kit.tcl)
	$(rc_snapshot)
	@status=0; \
	tclsh checks/rc_layers.tcl $(RC_ESTIMATE) $(RC_DIR)/layer_rc.tsv $(RC_DIR)/layer_lengths.tsv \
	    $(RC_DIR)/final.spef > $(RC_DIR)/layers.log 2>&1 || status=1; \
	cat $(RC_DIR)/layers.log; \
	$(RC_TIMING_ENV) CHECK_SPEF=$(RC_DIR)/final.spef CHECK_OUT=$(RC_DIR) \
	    $(CHECK_PNR) checks/rc_timing.tcl > $(RC_DIR)/timing.log 2>&1 || status=1; \
	grep -E '^rc timing' $(RC_DIR)/timing.log || tail -5 $(RC_DIR)/timing.log; \
	exit $$status

# The flow's RC estimate is taken from the layer table of a routed layout's
# extraction, pooled with any more tables given in RC_MORE (layer_rc.tsv
# from the rc-correlation folders of other builds). The label names the
# runs.
RC_SOURCE ?= $(error RC_SOURCE must name the runs of the routed layouts)
rc-calibrate:
	$(call need,$(RC_DB) $(RC_DEF) $(BUILD)/kit/kit.tcl $(RC_MORE))
	$(rc_snapshot)
	tclsh flow/rc_calibrate.tcl $(BUILD)/kit/kit.tcl flow/rc_estimate.tcl "$(RC_SOURCE)" \
	    $(RC_DIR)/layer_rc.tsv $(RC_MORE)

rc-correlation-negative: rc-extract-negative rc-layers-negative rc-timing-negative

# The placed DEF has no routed wires to extract
rc-extract-negative:
	$(call need,$(PNR_DIR)/7_place_timing.def $(BUILD)/kit/kit.tcl)
	@mkdir -p $(RC_DIR)_negative
	$(call expect_failure,CHECK_DEF=$(PNR_DIR)/7_place_timing.def CHECK_KIT=$(BUILD)/kit/kit.tcl CHECK_OUT=$(RC_DIR)_negative/placed $(RC_EXTRACTOR) checks/rc_extract.tcl,$(RC_DIR)_negative/extract.log,tests/cases/checks_rc_placed_def.txt)

# The estimate with one layer's capacitance 8% high
rc-layers-negative:
	$(call need,$(RC_DB) $(RC_DEF) $(BUILD)/kit/kit.tcl)
	$(rc_snapshot)
	@mkdir -p $(RC_DIR)_negative
	tclsh tests/cases/checks_rc_estimate_layer_high.tcl $(RC_ESTIMATE) $(RC_DIR)_negative/rc_estimate.tcl
	$(call expect_failure,tclsh checks/rc_layers.tcl $(RC_DIR)_negative/rc_estimate.tcl $(RC_DIR)/layer_rc.tsv $(RC_DIR)/layer_lengths.tsv $(RC_DIR)/final.spef,$(RC_DIR)_negative/layers.log,tests/cases/checks_rc_estimate_layer_high.tcl)

rc-timing-negative:
	$(call need,$(RC_DB) $(RC_DEF) $(BUILD)/kit/kit.tcl)
	$(rc_snapshot)
	@mkdir -p $(RC_DIR)_negative
	tclsh tests/cases/checks_rc_scaled_spef.tcl $(RC_DIR)/final.spef $(RC_DIR)_negative/final.spef
	$(call expect_failure,$(RC_TIMING_ENV) CHECK_SPEF=$(RC_DIR)_negative/final.spef CHECK_OUT=$(RC_DIR)_negative $(CHECK_PNR) checks/rc_timing.tcl,$(RC_DIR)_negative/timing.log,tests/cases/checks_rc_scaled_spef.tcl)

# -----------------------------------------------------------------------------
# Equivalence of the routed netlist
# -----------------------------------------------------------------------------
# The routed netlist against the RTL with scan_en held low, as CI checks the
# placed one. Edits after placement (the scan reorder, repair, hold cells)
# are covered only here and by sign-off.
ROUTED_NETLIST := $(PNR_DIR)/final.v

routed-equivalence:
	$(call need,$(ROUTED_NETLIST) $(BUILD)/synth/$(TOP).v)
	@$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(ROUTED_NETLIST) EQ_NAME=routed EQ_SCAN=1 \
	    -o $(ROUTED_NETLIST) -o $(BUILD)/synth/$(TOP).v

ROUTED_DAMAGED      := $(CHECKS_DIR)/negative/routed_damaged.v
ROUTED_NEGATIVE_RUN := $(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(ROUTED_DAMAGED) EQ_NAME=routed_negative \
                       EQ_SCAN=1 -o $(ROUTED_DAMAGED) -o $(BUILD)/synth/$(TOP).v

routed-equivalence-negative:
	$(call need,$(ROUTED_NETLIST) $(BUILD)/synth/$(TOP).v)
	@mkdir -p $(CHECKS_DIR)/negative
	tclsh tests/cases/checks_netlist_inverter_swap.tcl $(ROUTED_NETLIST) $(ROUTED_DAMAGED)
	$(call expect_failure,$(ROUTED_NEGATIVE_RUN),$(CHECKS_DIR)/negative/routed_equivalence.log,tests/cases/checks_netlist_inverter_swap.tcl)

# -----------------------------------------------------------------------------
# Clock arrival at the port registers
# -----------------------------------------------------------------------------
# The RC correlation's routed copy and extraction are timed in each mode at
# each corner, one session apiece, so that one corner is loaded at a time.
# The layout tool calls OpenSTA's all_fanout and all_fanin get_fanout and
# get_fanin.
ARRIVAL_DIR     := $(CHECKS_DIR)/clock_arrival
ARRIVAL_MODES   := func shift
ARRIVAL_CORNERS := ss tt ff
ARRIVAL_DAMAGED := $(CHECKS_DIR)/negative/clock_arrival.odb
ARRIVAL_ENV      = CHECK_KIT=$(BUILD)/kit/kit.tcl CHECK_SPEF=$(RC_DIR)/final.spef \
                   CHECK_FANOUT=get_fanout CHECK_FANIN=get_fanin

clock-arrival:
	$(call need,$(RC_DB) $(RC_DEF) $(BUILD)/kit/kit.tcl)
	$(rc_snapshot)
	@mkdir -p $(ARRIVAL_DIR)
	@failed=0; sessions=0; \
	for mode in $(ARRIVAL_MODES); do \
	    for corner in $(ARRIVAL_CORNERS); do \
	        log=$(ARRIVAL_DIR)/$${mode}_$$corner.log; \
	        sessions=$$((sessions + 1)); \
	        CHECK_DB=$(RC_DIR)/routed.odb CHECK_SDC=constraints/$$mode.sdc CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	            $(ARRIVAL_ENV) $(CHECK_PNR) checks/clock_arrival.tcl > $$log 2>&1; \
	        status=$$?; \
	        grep -E '^clock arrival' $$log || tail -5 $$log; \
	        if [ $$status -ne 0 ] || ! grep -q "^clock arrival: $$mode $$corner passed" $$log; then \
	            echo "clock arrival: ERROR: $$mode $$corner did not pass, see $$log"; \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done; \
	test $$failed -eq 0 || { echo "clock arrival: ERROR: $$failed of $$sessions sessions failed"; exit 1; }; \
	echo "CLOCK ARRIVAL PASS"

# One port register of the routed copy is clocked through a delay chain
clock-arrival-negative:
	$(call need,$(RC_DB) $(RC_DEF) $(BUILD)/kit/kit.tcl)
	$(rc_snapshot)
	@mkdir -p $(CHECKS_DIR)/negative
	SOURCE_DB=$(RC_DIR)/routed.odb DAMAGED_DB=$(ARRIVAL_DAMAGED) \
	    $(CHECK_PNR) tests/cases/checks_clock_arrival_late_register.tcl > $(CHECKS_DIR)/negative/clock_arrival_damage.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/negative/clock_arrival_damage.log; exit 1; }
	$(call expect_failure,CHECK_DB=$(ARRIVAL_DAMAGED) CHECK_SDC=constraints/func.sdc CHECK_MODE=func CHECK_CORNER=ss $(ARRIVAL_ENV) $(CHECK_PNR) checks/clock_arrival.tcl,$(CHECKS_DIR)/clock_arrival_negative.log,tests/cases/checks_clock_arrival_late_register.tcl)
