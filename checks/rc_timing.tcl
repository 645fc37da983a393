# =============================================================================
# rc_timing.tcl
# Global-route delay against extraction at worst endpoints
# =============================================================================

proc stop {message} {
    puts "rc timing: ERROR: $message"
    exit 1
}

foreach name {CHECK_DB CHECK_KIT CHECK_RC CHECK_SDC CHECK_SPEF CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach path [list $::env(CHECK_DB) $::env(CHECK_KIT) $::env(CHECK_RC) $::env(CHECK_SDC) $::env(CHECK_SPEF)] {
    if {![file readable $path]} {
        stop "$path is missing"
    }
}
file mkdir $::env(CHECK_OUT)

# The specification's bound, on the worst setup endpoints at the slow corner
set endpoint_count 200
set limit_ps       25.0
set corner         ss

# -----------------------------------------------------------------------------
# Routed design with global-route parasitics
# -----------------------------------------------------------------------------
source $::env(CHECK_KIT)
define_corners $corner
foreach lib [concat $kit(lib_$corner) $kit(macro_libs)] {
    read_liberty -corner $corner $lib
}
read_db $::env(CHECK_DB)

# Port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $::env(CHECK_RC)
set_propagated_clock [all_clocks]

# The global router leaves detail-routed nets alone. Where the database
# keeps no global routes, the detailed wires are dropped in memory and the
# nets are routed again globally on the same placement.
if {[catch {estimate_parasitics -global_routing} message]} {
    puts "rc timing: no global routes in the database ($message), routing again"
    set dropped 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
    }
    puts "rc timing: detailed wires of $dropped nets dropped"
    set_routing_layers -signal $kit(signal_min_layer)-$kit(signal_max_layer) \
        -clock $kit(clock_min_layer)-$kit(signal_max_layer)
    global_route -allow_congestion
    estimate_parasitics -global_routing
}

# An endpoint can close paths of several groups (a clock, a bounded reset
# input). The path of least slack is the one compared.
proc endpoint_timing {pin} {
    set worst {}
    foreach end [find_timing_paths -to $pin -path_delay max -endpoint_path_count 1 -group_path_count 1] {
        set slack [get_property $end slack]
        if {[llength $worst] == 0 || $slack < [lindex $worst 1]} {
            set worst [list [get_property $end arrival] $slack]
        }
    }
    return $worst
}

# -----------------------------------------------------------------------------
# Worst endpoints by the estimate
# -----------------------------------------------------------------------------
set ends [find_timing_paths -path_delay max -group_path_count $endpoint_count \
    -endpoint_path_count 1 -sort_by_slack]
set endpoints {}
set estimated {}
set objects {}
foreach end $ends {
    set object [get_property $end endpoint]
    set pin [get_full_name $object]
    if {[dict exists $estimated $pin]} {
        continue
    }
    dict set estimated $pin [list [get_property $end arrival] [get_property $end slack]]
    dict set objects $pin $object
    lappend endpoints $pin
    if {[llength $endpoints] == $endpoint_count} {
        break
    }
}
if {[llength $endpoints] < $endpoint_count} {
    stop "only [llength $endpoints] setup endpoints found, $endpoint_count needed"
}

# -----------------------------------------------------------------------------
# Same endpoints with extracted parasitics
# -----------------------------------------------------------------------------
read_spef $::env(CHECK_SPEF)
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set channel [open $::env(CHECK_OUT)/annotation.txt w]
puts $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "unreadable parasitic annotation report"
}
puts "rc timing: $unannotated drivers without extracted parasitics and $partial in part, listed in annotation.txt"

# Unloaded outputs and dummy clock loads carry no wire. Many more would
# mean that the file's names did not match the design.
set net_count [llength [[ord::get_db_block] getNets]]
if {$unannotated + $partial > 0.01 * $net_count} {
    stop "[expr {$unannotated + $partial}] of $net_count nets lack extracted parasitics in whole or in part"
}

set table [open $::env(CHECK_OUT)/rc_timing.tsv w]
puts $table "endpoint\testimate_arrival_ps\textracted_arrival_ps\testimate_slack_ps\textracted_slack_ps"
set worst 0.0
set worst_pin ""
set sum 0.0
set over 0
set slack_sum 0.0
set slack_worst 0.0
foreach pin $endpoints {
    lassign [dict get $estimated $pin] estimate_arrival estimate_slack
    set extracted [endpoint_timing [dict get $objects $pin]]
    if {[llength $extracted] != 2} {
        close $table
        stop "no extracted timing at $pin"
    }
    lassign $extracted extracted_arrival extracted_slack
    set difference [expr {$estimate_arrival - $extracted_arrival}]
    set sum [expr {$sum + $difference}]
    if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_pin $pin
    }
    if {abs($difference) > $limit_ps} {
        incr over
    }
    set slack_difference [expr {$estimate_slack - $extracted_slack}]
    set slack_sum [expr {$slack_sum + $slack_difference}]
    if {abs($slack_difference) > abs($slack_worst)} {
        set slack_worst $slack_difference
    }
    puts $table [format "%s\t%.1f\t%.1f\t%.1f\t%.1f" $pin $estimate_arrival $extracted_arrival \
        $estimate_slack $extracted_slack]
}
close $table

set worst_estimate [lindex [dict get $estimated [lindex $endpoints 0]] 1]
set first_extracted [lindex [endpoint_timing [dict get $objects [lindex $endpoints 0]]] 1]
puts [format "rc timing: %d worst setup endpoints at %s, global route against extraction" \
    [llength $endpoints] $corner]
puts [format "rc timing: worst slack %.1f ps estimated, %.1f ps extracted at the same endpoint" \
    $worst_estimate $first_extracted]
puts [format "rc timing: arrival difference mean %+.1f ps, largest %+.1f ps at %s" \
    [expr {$sum / [llength $endpoints]}] $worst $worst_pin]
puts [format "rc timing: slack difference mean %+.1f ps, largest %+.1f ps (not held to the limit)" \
    [expr {$slack_sum / [llength $endpoints]}] $slack_worst]
puts "rc timing: $over endpoints beyond $limit_ps ps in arrival, table $::env(CHECK_OUT)/rc_timing.tsv"
if {$over > 0} {
    puts "rc timing: ERROR: $over of [llength $endpoints] endpoints differ from extraction by more than $limit_ps ps"
    exit 1
}
puts "rc timing: passed"
