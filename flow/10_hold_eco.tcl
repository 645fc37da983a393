# =============================================================================
# 10_hold_eco.tcl
# Hold ECO of port paths on the routed database
# =============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

# The fast corner is loaded alone. With the slow corner beside it, the
# input delays' reference pins took slow clock latency, and the flow read
# +10.4 ps of hold on a port path that sign-off read at -2.5 ps.
set ::clock_tree_built 1
set corners [list $hold_corner]
open_stage 10_detail_route
read_spef -corner $hold_corner $pnr_dir/10_detail_route.spef

set report_dir $pnr_dir/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Port paths short of the target
# -----------------------------------------------------------------------------
# Sign-off read port paths up to 7.5 ps worse than this session, so every
# port path under 12.5 ps gets one delay cell ahead of its register. The
# cell adds about 30 ps at FF, against more than 500 ps of setup slack on
# these paths at SS.
set eco_target_ps  12.5
set eco_cell       HB1xp67_ASAP7_75t_R

proc port_hold_endpoints {target_ps} {
    set found {}
    foreach path [find_timing_paths -path_delay min -slack_max $target_ps \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        if {[llength [get_ports -quiet $start]] == 0} {
            continue
        }
        lappend found [list [get_full_name [get_property $path endpoint]] \
                           [get_property $path slack] $start]
    }
    return $found
}

set endpoints [port_hold_endpoints $eco_target_ps]
puts "hold eco: [llength $endpoints] port paths under $eco_target_ps ps at $hold_corner"
set worst_before [worst_slack -min]

# -----------------------------------------------------------------------------
# Delay cells
# -----------------------------------------------------------------------------
# Cells already placed are locked, so that legalisation moves only the new
# ones, and are released again after it.
set locked {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set eco_report [open $report_dir/hold_eco.txt w]
puts $eco_report [format "%-60s %-24s %9s" endpoint startpoint slack_ps]
set touched_nets {}
set index 0
foreach entry $endpoints {
    lassign $entry endpoint slack start
    set load [get_pins $endpoint]
    set old_net [get_full_name [get_nets -of_objects $load]]
    insert_buffer -buffer_cell $eco_cell -load_pins $load \
        -buffer_name hold_eco_$index -net_name hold_eco_net_$index
    lappend touched_nets $old_net
    puts $eco_report [format "%-60s %-24s %9.1f" $endpoint $start $slack]
    incr index
}
close $eco_report

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/hold_eco_placement.rpt

# Wires of the nets whose loads changed are taken out and routed again
foreach name [lsort -unique $touched_nets] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        fail "net $name vanished in the hold ECO"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_route -end_incremental

# -----------------------------------------------------------------------------
# ECO route
# -----------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
set drc_file $report_dir/hold_eco_drc.rpt
file delete -force $drc_file
detailed_route \
    -output_drc $drc_file \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1

if {![file exists $drc_file]} {
    fail "the router wrote no rule report $drc_file"
}
set channel [open $drc_file]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

save_stage 10_hold_eco
puts "hold eco: $index delay cells, $drc_count router rule violations"

# -----------------------------------------------------------------------------
# Extracted hold at the fast corner
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $pnr_dir/10_hold_eco.spef
write_spef $spef_file
read_spef -corner $hold_corner $spef_file

set remaining [port_hold_endpoints $eco_target_ps]
set worst_after [worst_slack -min]
set tns_after [total_negative_slack -min]
set summary [open $report_dir/hold_eco_summary.txt w]
puts $summary [format "corner              %s" $hold_corner]
puts $summary [format "target_ps           %.1f" $eco_target_ps]
puts $summary [format "delay_cells         %d" $index]
puts $summary [format "router_violations   %d" $drc_count]
puts $summary [format "hold_wns_before_ps  %.1f" $worst_before]
puts $summary [format "hold_wns_after_ps   %.1f" $worst_after]
puts $summary [format "hold_tns_after_ps   %.1f" $tns_after]
puts $summary [format "port_paths_under    %d" [llength $remaining]]
close $summary
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/hold_eco_paths.txt
puts [format "hold eco: hold WNS at %s %.1f ps before, %.1f ps after, %d port paths still under %.1f ps" \
    $hold_corner $worst_before $worst_after [llength $remaining] $eco_target_ps]
if {$drc_count > 0} {
    fail "the ECO route left $drc_count router rule violations"
}
if {[llength $remaining] > 0} {
    fail "[llength $remaining] port paths are still under $eco_target_ps ps of hold after the ECO"
}
