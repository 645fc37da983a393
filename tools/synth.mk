# =============================================================================
# synth.mk
# Kit set-up, synthesis, counts and equivalence
# =============================================================================

.PHONY: kit synth counts eqcheck equivalence synth-sweep

KIT_DIR      := $(BUILD)/kit
SYNTH_DIR    ?= $(BUILD)/synth
SYNTH_SDC    := constraints/func.sdc
RTL_FILES    := rtl/cpc_pkg.sv $(filter-out rtl/cpc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SWEEP_DEPTHS := 32 40 48 56 64

# -----------------------------------------------------------------------------
# Kit set-up
# -----------------------------------------------------------------------------
kit: $(KIT_DIR)/kit.tcl

$(KIT_DIR)/kit.tcl $(KIT_DIR)/kit.mk &: flow/kit_setup.tcl
	tclsh flow/kit_setup.tcl $(KIT_DIR)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The depth is kept in a stamp file, so a new TABLE_DEPTH forces a new run.
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/depth.txt: FORCE
	@mkdir -p $(SYNTH_DIR)
	@echo $(TABLE_DEPTH) | cmp -s - $@ || echo $(TABLE_DEPTH) > $@

$(SYNTH_DIR)/$(TOP).v: $(KIT_DIR)/kit.tcl tools/synth.tcl tools/synth_counts.tcl $(SYNTH_SDC) $(RTL_FILES) $(SYNTH_DIR)/depth.txt
	rm -f $@
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(KIT_DIR) $(SYNTH_DIR) $(TABLE_DEPTH) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	tclsh tools/synth_counts.tcl $(KIT_DIR) $(SYNTH_DIR) $(TABLE_DEPTH)
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# Trial runs at each table depth, each in its own folder
synth-sweep:
	for depth in $(SWEEP_DEPTHS); do \
		$(MAKE) --no-print-directory synth TABLE_DEPTH=$$depth SYNTH_DIR=$(BUILD)/synth_trial/depth_$$depth || exit 1; \
	done
	@for depth in $(SWEEP_DEPTHS); do \
		printf '%s ' $$depth; grep -E '^(std_cells|flops|scan_area) ' $(BUILD)/synth_trial/depth_$$depth/counts.txt | tr '\n' ' '; echo; \
	done

# -----------------------------------------------------------------------------
# Counts
# -----------------------------------------------------------------------------
# Fails when SLVT cells pass the specification's share.
counts: $(SYNTH_DIR)/$(TOP).v
	@cat $(SYNTH_DIR)/counts.txt $(SYNTH_DIR)/counts_by_unit.txt
	@awk '$$1 == "slvt_share" { share = $$2 } $$1 == "slvt_cap" { cap = $$2 } \
		END { if (share == "" || cap == "" || share > cap) { print "counts: SLVT share " share " over cap " cap; exit 1 } }' \
		$(SYNTH_DIR)/counts.txt

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# EQ_NETLIST is the synthesized netlist by default. A placed netlist with
# stitched chains takes EQ_SCAN=1: scan_en is held low and scan_out is taken
# off both designs. The checker refuses links and inputs in its own folder,
# so it runs in the real path with the inputs one folder below.
EQ_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQ_NAME    ?= synth
EQ_SCAN    ?= 0
EQ_DIR     := $(BUILD)/eqcheck/$(EQ_NAME)

ifeq ($(EQ_SCAN),1)
EQ_REFERENCE := $(EQ_DIR)/scanless/reference.v
else
EQ_REFERENCE := $(SYNTH_DIR)/reference.v
endif

# The tool-neutral name that the Makefile uses
equivalence: eqcheck

eqcheck: $(EQ_NETLIST) $(SYNTH_DIR)/$(TOP).v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/scanless
ifeq ($(EQ_SCAN),1)
	gatesyn ref --top $(TOP) -G TABLE_DEPTH=$$(cat $(SYNTH_DIR)/depth.txt) --unit-per-file \
		$(foreach lib,$(KIT_LIB_SS) $(KIT_MACRO_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(EQ_DIR)/scanless/reference.findings -o $(EQ_REFERENCE) $(RTL_FILES) \
		> $(EQ_DIR)/scanless/reference.log 2>&1 || { tail -20 $(EQ_DIR)/scanless/reference.log; exit 1; }
endif
	tclsh tools/eqcheck_prepare.tcl $(KIT_DIR) $(EQ_DIR) $(TOP) $(EQ_REFERENCE) $(SYNTH_DIR)/stages $(EQ_NETLIST) $(EQ_SCAN)
	cd "$$(realpath $(EQ_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -h 'Verdict' eqcheck.out eqcheck.log 2>/dev/null | tail -1; \
		if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved"; exit 1; fi

-include $(KIT_DIR)/kit.mk

.PHONY: FORCE
FORCE:
