# =============================================================================
# 7_place_timing.tcl
# Setup repair and placed timing at the slow corner
# =============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

open_stage 6_detail_place
run_hook place_timing_start

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------
# Both corners are loaded, so a fix at the slow corner that breaks the
# fast one is seen. Repair aims at the stage's own margin, because the
# tree's loss of slack comes after it.
estimate_parasitics -placement
repair_timing -setup -setup_margin $placed_margin_ps -max_utilization 70
detailed_placement
check_placement -verbose

run_hook place_timing_end
save_stage 7_place_timing
write_verilog $pnr_dir/7_place_timing.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set report_dir $pnr_dir/reports
file mkdir $report_dir
estimate_parasitics -placement

set wns [worst_slack -max -corner $setup_corner]
set tns [total_negative_slack -max -corner $setup_corner]
set margin $placed_margin_ps
set verdict [expr {$wns >= $margin ? "met" : "missed"}]

set summary [open $report_dir/place_timing.txt w]
puts $summary [format "corner              %s" $setup_corner]
puts $summary [format "wns_ps              %.1f" $wns]
puts $summary [format "tns_ps              %.1f" $tns]
puts $summary [format "placed_margin_ps    %.1f" $margin]
puts $summary [format "margin              %s" $verdict]
close $summary
puts [format "placed timing at %s: WNS %.1f ps, TNS %.1f ps, margin %.1f ps %s" \
    $setup_corner $wns $tns $margin $verdict]

report_checks -path_delay max -corner $setup_corner -group_path_count 20 \
    -fields {slew cap fanout} -digits 1 > $report_dir/place_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
report_design_area > $report_dir/place_area.txt

# -----------------------------------------------------------------------------
# Congestion estimate
# -----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -verbose \
    -congestion_report_file $report_dir/place_congestion.rpt
