# =============================================================================
# clock_tree.tcl
# Insertion delay and skew of each clock tree
# =============================================================================

proc fail {message} {
    puts "clock tree: ERROR: $message"
    incr ::errors
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock tree: ERROR: $name is not set"
        exit 1
    }
    return $::env($name)
}

set errors 0
set database [need_env CHECK_DB]
set kit_file [need_env CHECK_KIT]
set sdc_file [need_env CHECK_SDC]
set corner   [need_env CHECK_CORNER]
set rc_file  [need_env CHECK_RC]
foreach path [list $database $kit_file $sdc_file $rc_file] {
    if {![file readable $path]} {
        puts "clock tree: ERROR: $path is missing"
        exit 1
    }
}

# The specification states no skew or insertion figures yet, so the
# figures are printed and only a missing tree fails.
set skew_limit_ps      {}
set insertion_limit_ps {}

# A clock port that drives more loads than this directly has no tree
set root_fanout_limit 16

# -----------------------------------------------------------------------------
# Design and parasitics
# -----------------------------------------------------------------------------
source $kit_file
if {![info exists kit(lib_$corner)]} {
    puts "clock tree: ERROR: the kit set-up has no corner $corner"
    exit 1
}
define_corners $corner
foreach lib [concat $kit(lib_$corner) $kit(macro_libs)] {
    read_liberty -corner $corner $lib
}
read_db $database

# Port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# -----------------------------------------------------------------------------
# Tree at each clock port
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "clock $name has no port net"
            continue
        }
        set loads [llength [[$bterm getNet] getITerms]]
        if {$loads > $root_fanout_limit} {
            fail "no clock tree on $name: its port drives $loads pins directly"
        }
    }
}

# -----------------------------------------------------------------------------
# Latency at every register and macro clock pin
# -----------------------------------------------------------------------------
# Late arrivals alone are compared, so the skew is the spread of the tree
# at this corner and holds no derate difference.
set sinks {}
foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    set latency [get_property $pin arrival_max_rise]
    if {![string is double -strict $latency]} {
        fail "no clock arrival at [get_full_name $pin]"
        continue
    }
    dict lappend sinks [get_name [lindex $clocks 0]] [list $latency [get_full_name $pin]]
}

puts "clock tree: $corner corner, $parasitics, late rising arrival, ps"
puts [format "clock tree: %-11s %7s %10s %10s %10s %8s" clock sinks "min" "mean" "max" skew]
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $sinks $name]} {
        fail "clock $name reaches no register"
        continue
    }
    set entries [lsort -real -index 0 [dict get $sinks $name]]
    set earliest [lindex $entries 0]
    set latest   [lindex $entries end]
    set sum 0.0
    foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    set mean [expr {$sum / [llength $entries]}]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    puts [format "clock tree: %-11s %7d %10.1f %10.1f %10.1f %8.1f" $name [llength $entries] \
        [lindex $earliest 0] $mean [lindex $latest 0] $skew]
    puts "clock tree: $name earliest [lindex $earliest 1], latest [lindex $latest 1]"
    if {$skew_limit_ps ne "" && $skew > $skew_limit_ps} {
        fail [format "%s skew %.1f ps is above %.1f ps" $name $skew $skew_limit_ps]
    }
    if {$insertion_limit_ps ne "" && [lindex $latest 0] > $insertion_limit_ps} {
        fail [format "%s insertion delay %.1f ps is above %.1f ps" $name [lindex $latest 0] $insertion_limit_ps]
    }
}

if {$errors > 0} {
    puts "clock tree: $errors faults"
    exit 1
}
puts "clock tree: figures only, the specification states no limits"
