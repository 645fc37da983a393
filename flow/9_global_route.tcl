# =============================================================================
# 9_global_route.tcl
# Global route, congestion and routed-estimate repair
# =============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

# The tree is built, so the SDC reads propagated clocks and port budgets
# from the mean register arrival.
set ::clock_tree_built 1
open_stage 8_clock_tree
run_hook global_route_start

set report_dir $pnr_dir/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# Signals and clocks stay on M2 to M7. M8 and M9 carry the power mesh alone.
set_routing_layers -signal $signal_layers -clock $clock_layers

route_and_measure first

# -----------------------------------------------------------------------------
# Repair on routed estimates
# -----------------------------------------------------------------------------
# Both corners stay loaded, as after the tree.
set hold_margin_ps 5
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_utilization 75
repair_timing -setup -max_utilization 75
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization 75
# Hold repair can leave a weak delay cell driving a macro input, whose pin
# load breaks the cell's slew and capacitance limits, so the design rules are
# repaired once more after it, and hold again after the resized cells.
repair_design -max_utilization 75
# Detailed routes read up to 7 ps less hold than global routes on this kit
# (run 8), so the last pass keeps twice the margin.
repair_timing -hold -hold_margin [expr {2 * $hold_margin_ps}] -max_utilization 75
detailed_placement
check_placement -verbose
global_route -end_incremental

# -----------------------------------------------------------------------------
# Final route
# -----------------------------------------------------------------------------
# The repaired placement is routed afresh, and this route's overflow is the
# one that detailed routing is held to.
lassign [route_and_measure final] overflow usage
set summary [open $report_dir/global_route.txt w]
puts $summary [format "overflow            %d" $overflow]
puts $summary [format "usage_pct           %.2f" $usage]
close $summary

run_hook global_route_end
save_stage 9_global_route

# -----------------------------------------------------------------------------
# Stage margin
# -----------------------------------------------------------------------------
# Setup after detailed routing and extraction came out 20 to 45 ps better
# than on global routes on this kit, so the global route is held to 10 ps
# short of zero.
set route_margin_ps 10
estimate_parasitics -global_routing
set wns [worst_slack -max -corner $setup_corner]
set tns [total_negative_slack -max -corner $setup_corner]
set margin [expr {-$route_margin_ps}]
set verdict [expr {$wns >= $margin ? "met" : "missed"}]

set summary [open $report_dir/route_timing.txt w]
puts $summary [format "corner              %s" $setup_corner]
puts $summary [format "wns_ps              %.1f" $wns]
puts $summary [format "tns_ps              %.1f" $tns]
puts $summary [format "route_margin_ps     %.1f" $margin]
puts $summary [format "margin              %s" $verdict]
close $summary
puts [format "global route timing at %s: WNS %.1f ps, TNS %.1f ps, margin %.1f ps %s" \
    $setup_corner $wns $tns $margin $verdict]

report_checks -path_delay max -corner $setup_corner -group_path_count 20 \
    -fields {slew cap fanout} -digits 1 > $report_dir/route_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.txt
report_design_area > $report_dir/route_area.txt
