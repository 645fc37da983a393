# =============================================================================
# Makefile
# Jota-CPC build, check and sign-off targets
# =============================================================================

TOP         ?= jota_cpc
BUILD       ?= build
TABLE_DEPTH ?= 32
THREADS     ?= 8
SIGNOFF     ?= signoff
# A whole run writes its figures to runs/signoff.csv; RECORD= leaves it out
RECORD      ?= --record

# Installed kit and flow locations, where the environment does not give them
export FLOW_HOME  ?= /opt/orfs/flow
export PDK_ROOT   ?= /opt/pdk
export PYTHON_EXE ?= /opt/eda/bin/python3
CONFIG      := signoff/$(TOP).toml

.PHONY: all ci ci-function ci-equivalence ci-early signoff early-routed early-routed-negative readme-picture clean

all: place

# -----------------------------------------------------------------------------
# Tool recipes and stage targets
# -----------------------------------------------------------------------------
include tools/tools.mk
include model/model.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Function first, with coverage from RTL freeze on, then the flow through
# global placement, equivalence of the placed netlist, the early sign-off on
# the placed DEF, and the floorplan check with its negative case.
ci: ci-function ci-place ci-equivalence ci-early floorplan-check-negative

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci-function

ci-equivalence: ci-place
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(BUILD)/pnr/5_global_place.v EQ_NAME=placed EQ_SCAN=1

ci-early: ci-place
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/pnr/5_global_place.def -j $(THREADS) --out $(BUILD)/signoff/ci-early

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# The project's own checks run after the sign-off command, whatever its
# verdict, and the target fails if either fails. The routing and DRC checks
# take up to 30 GB each, and the command holds a check back while memory is
# short. At two jobs run 20's timing sessions ended two hours in and the
# constraint audit (signoff/pending) then ran to its time-out; four jobs start
# it earlier, so that a whole run ends within a session.
SIGNOFF_JOBS ?= 4
signoff: layout views views-readback
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(RECORD) --out $(BUILD)/signoff/$(TOP) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory early-routed || status=1; \
	exit $$status

# The command's constraint audit on the routed layout traces every port bit
# alone and runs past its time-out (signoff/pending). Its early run judges
# sdc, constrained and exceptions on the routed netlist instead, with ideal
# clocks and bus bits grouped; checks/clock_arrival.tcl stands in for clocks.
early-routed:
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/pnr/final.def -j 4 --out $(BUILD)/signoff/early-routed

# The same run on the func mode's constraints without the L2 outputs' setup
# budget must fail
EARLY_NEGATIVE := $(BUILD)/signoff/early-routed-negative
early-routed-negative:
	@mkdir -p $(EARLY_NEGATIVE)/constraints
	sed -f tests/cases/early_l2_outputs_unbounded.sed constraints/func.sdc > $(EARLY_NEGATIVE)/constraints/func.sdc
	cp constraints/shift.sdc $(EARLY_NEGATIVE)/constraints/shift.sdc
	! cmp -s constraints/func.sdc $(EARLY_NEGATIVE)/constraints/func.sdc
	$(call expect_failure,$(SIGNOFF) run $(CONFIG) --early $(BUILD)/pnr/final.def -j 4 -D constraints=$(EARLY_NEGATIVE)/constraints --out $(EARLY_NEGATIVE)/run,$(EARLY_NEGATIVE).log,tests/cases/early_l2_outputs_unbounded.sed)

# -----------------------------------------------------------------------------
# Pictures for the README and the documents
# -----------------------------------------------------------------------------
# The floorplan of the routed block (macros with their pin edges, row
# density, pin sides), drawn from the final DEF and committed with this rule.
# The routing picture of M5 to M7 stays in doc/ as the layout picture.
readme-picture: $(BUILD)/pnr/final.def $(BUILD)/pnr/final.png
	$(PYTHON_EXE) flow/floorplan_png.py --def $(BUILD)/pnr/final.def --kit $(BUILD)/kit/kit.tcl \
	    --out $(BUILD)/pnr/floorplan_small.png --width 480 --out $(BUILD)/pnr/floorplan.png --width 1200
	cp $(BUILD)/pnr/floorplan_small.png doc/floorplan_small.png
	cp $(BUILD)/pnr/floorplan.png doc/floorplan.png
	convert $(BUILD)/pnr/final.png -resize 800x -colors 32 -strip doc/layout.png

clean:
	rm -rf $(BUILD)/*
