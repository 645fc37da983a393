# =============================================================================
# tools.mk
# Tool recipes for synthesis, layout and simulation
# =============================================================================

include tools/synth.mk
-include tools/pnr.mk
-include tools/sim.mk
-include tools/checks.mk
