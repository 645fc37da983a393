# =============================================================================
# flow.sdc
# Layout constraints, mission mode with test controls free
# =============================================================================

# -----------------------------------------------------------------------------
# Mission mode
# -----------------------------------------------------------------------------
# Clocks, derates, loads, port budgets and crossings are those of mission
# mode, with their reasons given there.
source [file join [file dirname [file normalize [info script]]] func.sdc]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
# Mission mode holds both controls at 0. The layout flow lets them switch,
# so that placement and repair also see the scan shift paths (flop to next
# scan input) and the clock gates' test enable, and fix their hold. Sign-off
# still times mission and shift modes apart with their own case analysis.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
