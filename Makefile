# =============================================================================
# Makefile
# Jota-CPC build, check and sign-off targets
# =============================================================================

TOP         ?= jota_cpc
BUILD       ?= build
TABLE_DEPTH ?= 48
THREADS     ?= 8

.PHONY: all ci signoff clean

all: place

# -----------------------------------------------------------------------------
# Tool recipes and stage targets
# -----------------------------------------------------------------------------
-include tools/tools.mk
-include model/model.mk

clean:
	rm -rf $(BUILD)/*
