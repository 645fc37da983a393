# =============================================================================
# 5_global_place.tcl
# Timing-driven global placement and scan stitching
# =============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/scan_swap.tcl
source $flow_dir/scan_stitch.tcl

open_stage 4_grid
run_hook global_place_start

# -----------------------------------------------------------------------------
# First placement
# -----------------------------------------------------------------------------
# The area that starts placement is kept for the floorplan check, since
# timing-driven placement adds buffers.
set start_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set start_summary [open $pnr_dir/placement_start.summary w]
puts $start_summary [format "instance_area_um2    %.3f" $start_area]
close $start_summary

global_placement -timing_driven -routability_driven -density $place_density

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
stitch_scan_chains $pnr_dir/scan_chains_placed.txt
buffer_tree [port_net $scan_enable_port] $scan_buffer_master $scan_buffer_fanout scan_enable_buffer

# New chain wires and buffers settle into the placement
global_placement -incremental -routability_driven -density $place_density

run_hook global_place_end
save_stage 5_global_place
write_verilog $pnr_dir/5_global_place.v
