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

# The congestion table is read back from the router's own output, since
# its report file is written only where overflow is left.
proc route_and_measure {label} {
    set report_dir $::report_dir
    set congestion_file $report_dir/congestion_$label.rpt
    file delete -force $congestion_file
    utl::teeStringBegin
    global_route -verbose -allow_congestion -congestion_report_file $congestion_file
    set route_log [utl::teeStringEnd]

    set table_start [string first "Final congestion report" $route_log]
    if {$table_start < 0} {
        fail "the global route printed no congestion table"
    }
    set table [string range $route_log $table_start end]
    if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $table \
            all resource demand usage max_h max_v overflow]} {
        fail "the congestion table has no total line"
    }

    set congestion [open $report_dir/congestion_$label.txt w]
    puts $congestion [format "%-8s %10s %10s %8s %9s" layer resource demand usage overflow]
    foreach line [split $table \n] {
        if {[regexp {^(M[0-9]+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line \
                all layer layer_resource layer_demand layer_usage h v layer_overflow]} {
            puts $congestion [format "%-8s %10d %10d %7.2f%% %9d" $layer $layer_resource $layer_demand \
                $layer_usage $layer_overflow]
        }
    }
    puts $congestion [format "%-8s %10d %10d %7.2f%% %9d" total $resource $demand $usage $overflow]
    close $congestion

    puts [format "global route %s: usage %.2f%%, overflow %d" $label $usage $overflow]
    return [list $overflow $usage]
}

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

# The guides go with the database, since the detailed router of the next
# stage follows them.
write_guides $pnr_dir/9_global_route.guide

# -----------------------------------------------------------------------------
# Stage margin
# -----------------------------------------------------------------------------
# Setup after detailed routing and extraction came out 20 to 45 ps better
# than on global routes on this kit, so the global route is held to 20 ps
# short of zero.
set route_margin_ps 10
estimate_parasitics -global_routing
set wns [worst_slack -max -corner $setup_corner]
set tns [total_negative_slack -max -corner $setup_corner]
set hold_wns [worst_slack -min -corner $hold_corner]
set margin [expr {-$route_margin_ps}]
set verdict [expr {$wns >= $margin ? "met" : "missed"}]

set summary [open $report_dir/route_timing.txt w]
puts $summary [format "corner              %s" $setup_corner]
puts $summary [format "wns_ps              %.1f" $wns]
puts $summary [format "tns_ps              %.1f" $tns]
puts $summary [format "hold_wns_ps         %.1f" $hold_wns]
puts $summary [format "route_margin_ps     %.1f" $margin]
puts $summary [format "margin              %s" $verdict]
close $summary
puts [format "global route timing at %s: WNS %.1f ps, TNS %.1f ps, hold at %s %.1f ps, margin %.1f ps %s" \
    $setup_corner $wns $tns $hold_corner $hold_wns $margin $verdict]

report_checks -path_delay max -corner $setup_corner -group_path_count 20 \
    -fields {slew cap fanout} -digits 1 > $report_dir/route_setup_paths.txt
report_checks -path_delay min -corner $hold_corner -group_path_count 20 \
    -fields {slew cap fanout} -digits 1 > $report_dir/route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.txt
report_design_area > $report_dir/route_area.txt
