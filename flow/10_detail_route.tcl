# =============================================================================
# 10_detail_route.tcl
# Detailed routing, antenna and router rule checks
# =============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

set ::clock_tree_built 1
open_stage 9_port_hold
run_hook detail_route_start

set report_dir $pnr_dir/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Overflow gate
# -----------------------------------------------------------------------------
# Detailed routing of a global route with overflow runs for hours and
# leaves shorts where the overflow was, so it is not started.
set route_summary $report_dir/global_route.txt
if {![file exists $route_summary]} {
    fail "no global route summary in $route_summary"
}
set channel [open $route_summary]
set route_text [read $channel]
close $channel
if {![regexp -line {^overflow\s+(\d+)$} $route_text all overflow]} {
    fail "no overflow figure in $route_summary"
}
if {$overflow > 0} {
    fail "global route left an overflow of $overflow tracks (see $report_dir/congestion_final.txt); detailed routing not started"
}
puts "detailed route: global route overflow is 0"

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
read_guides $pnr_dir/9_port_hold.guide

set drc_file $report_dir/route_drc.rpt
file delete -force $drc_file
detailed_route \
    -output_drc $drc_file \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1

# -----------------------------------------------------------------------------
# Router rule check
# -----------------------------------------------------------------------------
if {![file exists $drc_file]} {
    fail "the router wrote no rule report $drc_file"
}
set channel [open $drc_file]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# -----------------------------------------------------------------------------
# Antenna check
# -----------------------------------------------------------------------------
# The kit's LEF carries no antenna rules, so this can only find nothing
# here. It stays in the flow for a kit or LEF that has them.
set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]

run_hook detail_route_end
save_stage 10_detail_route

set summary [open $report_dir/detail_route.txt w]
puts $summary [format "router_violations   %d" $drc_count]
puts $summary [format "antenna_violations  %d" $antenna_count]
close $summary
puts "detailed route: $drc_count router rule violations, $antenna_count antenna violations"

# -----------------------------------------------------------------------------
# Stage margin
# -----------------------------------------------------------------------------
# The routed design is extracted only after it is saved, because extraction
# drops the router's patches. It is timed at SS against no margin at all,
# since sign-off allows none.
set detail_margin_ps 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $pnr_dir/10_detail_route.spef
write_spef $spef_file
foreach corner $corners {
    read_spef -corner $corner $spef_file
}

set wns [worst_slack -max -corner $setup_corner]
set tns [total_negative_slack -max -corner $setup_corner]
set margin [expr {-$detail_margin_ps}]
set verdict [expr {$wns >= $margin ? "met" : "missed"}]

set summary [open $report_dir/detail_timing.txt w]
puts $summary [format "corner              %s" $setup_corner]
puts $summary [format "wns_ps              %.1f" $wns]
puts $summary [format "tns_ps              %.1f" $tns]
puts $summary [format "detail_margin_ps    %.1f" $margin]
puts $summary [format "margin              %s" $verdict]
close $summary
puts [format "detailed route timing at %s: WNS %.1f ps, TNS %.1f ps, margin %.1f ps %s" \
    $setup_corner $wns $tns $margin $verdict]
