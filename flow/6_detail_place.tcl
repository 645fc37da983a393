# =============================================================================
# 6_detail_place.tcl
# Electrical repair and legal placement
# =============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

open_stage 5_global_place
run_hook detail_place_start

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Every switching port gets its own buffer, so the port sees one known
# load and the hold padding of an input is shared by all its registers.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Slew, capacitance and fanout
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -max_utilization 70

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

run_hook detail_place_end
save_stage 6_detail_place
