# =============================================================================
# 9_port_hold.tcl
# Hold of port paths on routed estimates, fast corner alone
# =============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/hold_cells.tcl

# Sign-off times one corner at a time. With the slow corner loaded beside
# the fast one, hold at FF reads 7.0 ps better than alone on input paths and
# 8.7 ps worse on output paths (layout record 13), so the port paths that the
# earlier repairs left short are mended here with the fast corner alone.
# Hold repair of the rest stays with both corners loaded, where it sees setup
# at SS: repaired with the fast corner alone, macro input paths lost 28 ps of
# setup.
set ::clock_tree_built 1
set corners [list $hold_corner]
open_stage 9_global_route

set report_dir $pnr_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_layers -clock $clock_layers
route_and_measure port_hold
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Port paths short of the target
# -----------------------------------------------------------------------------
# One port path in twenty reads 2.2 ps or more less hold after detailed
# routing than here (layout record 13), and the ECO stage after routing
# wants 12.5 ps, so they are held to 15 ps. A delay cell adds about 25 ps.
set port_target_ps 15
set port_cell      HB1xp67_ASAP7_75t_R

proc is_port {name} {
    return [expr {[llength [get_ports -quiet $name]] > 0}]
}

proc short_port_paths {target_ps} {
    set inputs {}
    set outputs {}
    foreach path [find_timing_paths -path_delay min -slack_max $target_ps \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {[is_port $end]} {
            lappend outputs [list $end $slack $start]
        } elseif {[is_port $start]} {
            lappend inputs [list $end $slack $start]
        }
    }
    return [list $inputs $outputs]
}

set worst_before [worst_slack -min]
lassign [short_port_paths $port_target_ps] short_inputs short_outputs
puts "port hold: [llength $short_inputs] input paths and [llength $short_outputs] output paths under $port_target_ps ps at $hold_corner"
if {[llength $short_outputs] > 0} {
    fail "[llength $short_outputs] output port paths are under $port_target_ps ps of hold; this stage mends input paths only"
}

# -----------------------------------------------------------------------------
# Hold cells on output paths that the fast corner alone does not need
# -----------------------------------------------------------------------------
# Output paths read 8.7 ps worse with both corners loaded, so the earlier
# repairs may have left a cell whose removal still keeps the target.
proc output_chain_cells {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {![string match hold* [$inst getName]]} {
            continue
        }
        set ends [hold_chain_end_pins $inst]
        if {[lsearch -glob [lmap end $ends {$end getTypeName}] *BTerm*] >= 0} {
            incr ::output_reaching
        }
        if {[llength $ends] != 1 || ![string match *BTerm* [[lindex $ends 0] getTypeName]]} {
            continue
        }
        lappend found [list $inst [[lindex $ends 0] getName]]
    }
    return $found
}

proc cell_delay {name} {
    set in  [get_pins $name/A]
    set out [get_pins $name/Y]
    set rise [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
    set fall [expr {[get_property $out arrival_min_fall] - [get_property $in arrival_min_fall]}]
    return [expr {max($rise, $fall)}]
}

proc port_hold_slack {port} {
    set paths [find_timing_paths -path_delay min -to [get_ports $port] -group_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

set recovered 0
set output_reaching 0
set output_cells [output_chain_cells]
foreach entry $output_cells {
    lassign $entry inst port
    set name [$inst getName]
    set slack [port_hold_slack $port]
    if {$slack eq ""} {
        continue
    }
    set delay [cell_delay $name]
    if {$slack - $delay >= $port_target_ps + 2.0} {
        remove_buffers $name
        set after [port_hold_slack $port]
        puts [format "port hold: removed %s on %s, hold %.1f ps before, %.1f ps after" $name $port $slack $after]
        if {$after eq "" || $after < $port_target_ps} {
            fail "removing $name left $port under $port_target_ps ps of hold"
        }
        incr recovered
    }
}
puts "port hold: $output_reaching hold cells reach an output port, [llength $output_cells] of them on its path alone, $recovered removed"

# -----------------------------------------------------------------------------
# Delay cells on input paths
# -----------------------------------------------------------------------------
# Placed cells are locked, so that legalisation moves only the new ones.
# These paths have over 500 ps of setup slack at SS (layout record 12), and
# the next stages time setup at SS again. A path still short after its cell
# is routed gets another, for three rounds at most.
set port_report [open $report_dir/port_hold.txt w]
puts $port_report [format "%-6s %-60s %-24s %9s" round endpoint startpoint slack_ps]
set index 0
for {set round 1} {$round <= 3 && [llength $short_inputs] > 0} {incr round} {
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    foreach entry $short_inputs {
        lassign $entry endpoint slack start
        insert_buffer -buffer_cell $port_cell -load_pins [get_pins $endpoint] \
            -buffer_name hold_port_$index -net_name hold_port_net_$index
        puts $port_report [format "%-6d %-60s %-24s %9.1f" $round $endpoint $start $slack]
        incr index
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    lassign [short_port_paths $port_target_ps] short_inputs short_outputs
    puts "port hold: round $round, $index delay cells, [llength $short_inputs] input paths still under $port_target_ps ps"
}
close $port_report
check_placement -verbose

# -----------------------------------------------------------------------------
# Final route
# -----------------------------------------------------------------------------
# The route that detailed routing follows and whose overflow gates it
lassign [route_and_measure final] overflow usage
set summary [open $report_dir/global_route.txt w]
puts $summary [format "overflow            %d" $overflow]
puts $summary [format "usage_pct           %.2f" $usage]
close $summary

run_hook global_route_end
save_stage 9_port_hold
write_guides $pnr_dir/9_port_hold.guide

# -----------------------------------------------------------------------------
# Hold summary
# -----------------------------------------------------------------------------
# The final route moves some wires again, so the stage fails only on a port
# path under the ECO stage's target and counts those under its own.
set eco_target_ps 12.5
estimate_parasitics -global_routing
lassign [short_port_paths $port_target_ps] near_inputs near_outputs
lassign [short_port_paths $eco_target_ps] left_inputs left_outputs
set summary [open $report_dir/port_hold_summary.txt w]
puts $summary [format "corner              %s" $hold_corner]
puts $summary [format "target_ps           %.1f" $port_target_ps]
puts $summary [format "delay_cells         %d" $index]
puts $summary [format "output_cells_removed %d" $recovered]
puts $summary [format "hold_wns_before_ps  %.1f" $worst_before]
puts $summary [format "paths_under_target  %d" [expr {[llength $near_inputs] + [llength $near_outputs]}]]
puts $summary [format "paths_under_eco     %d" [expr {[llength $left_inputs] + [llength $left_outputs]}]]
close $summary
write_hold_summary "port hold" route
puts "port hold: after the final route, [expr {[llength $near_inputs] + [llength $near_outputs]}] port paths under $port_target_ps ps, [expr {[llength $left_inputs] + [llength $left_outputs]}] under $eco_target_ps ps"
if {[llength $left_inputs] + [llength $left_outputs] > 0} {
    fail "[expr {[llength $left_inputs] + [llength $left_outputs]}] port paths are under $eco_target_ps ps of hold after the final route"
}
