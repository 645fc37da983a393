# =============================================================================
# finish_checks.tcl
# Wiring check with the place-and-route tool's own command
# =============================================================================

set ::wiring_faults [check_wiring]
puts "finish: wiring check found $::wiring_faults faults"
