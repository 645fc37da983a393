# =============================================================================
# rc_layer_fit.tcl
# Layer capacitance of estimates against extraction
# =============================================================================

proc stop {message} {
    puts "rc layers: ERROR: $message"
    exit 1
}

if {[llength $argv] != 3} {
    stop "usage: rc_layer_fit.tcl ESTIMATE_TCL LAYER_LENGTHS SPEF"
}
lassign $argv estimate_file lengths_file spef_file
foreach path $argv {
    if {![file readable $path]} {
        stop "$path is missing"
    }
}
source [file join [file dirname [file normalize [info script]]] .. flow least_squares.tcl]

# The specification's bound on each layer, and the least share of the
# routed length that a layer must carry for its fit to mean anything
set limit_pct     5.0
set min_share_pct 2.0

# -----------------------------------------------------------------------------
# Estimate values
# -----------------------------------------------------------------------------
# The flow's RC estimate is read with stand-ins for the two commands, so
# the values are those that the layout flow gives the estimator. They are
# in the libraries' units, fF per um for this kit.
set estimate {}
set signal_estimate ""
proc set_layer_rc {args} {
    set options [dict create {*}$args]
    if {[dict exists $options -layer] && [dict exists $options -capacitance]} {
        dict set ::estimate [dict get $options -layer] [dict get $options -capacitance]
    }
}
proc set_wire_rc {args} {
    if {[lsearch $args -signal] >= 0} {
        set ::signal_estimate [lindex $args [expr {[lsearch $args -capacitance] + 1}]]
    }
}
source $estimate_file
if {[dict size $estimate] == 0} {
    stop "no set_layer_rc capacitance in $estimate_file"
}

# -----------------------------------------------------------------------------
# Extracted capacitance of each net
# -----------------------------------------------------------------------------
proc plain {name} {
    return [string map {\\ {}} $name]
}

set channel [open $spef_file r]
set scale ""
set names {}
set net_cap {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)} $line -> value unit]} {
        switch -- [string toupper $unit] {
            FF      { set scale [expr {$value * 1.0}] }
            PF      { set scale [expr {$value * 1000.0}] }
            default { stop "capacitance unit $unit in $spef_file" }
        }
    } elseif {[regexp {^(\*[0-9]+)\s+(\S+)$} $line -> index name]} {
        dict set names $index [plain $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+([0-9.eE+-]+)} $line -> name total]} {
        if {[dict exists $names $name]} {
            set name [dict get $names $name]
        }
        dict set net_cap [plain $name] $total
    }
}
close $channel
if {$scale eq ""} {
    stop "no *C_UNIT in $spef_file"
}
if {[dict size $net_cap] == 0} {
    stop "no *D_NET in $spef_file"
}

# -----------------------------------------------------------------------------
# Least squares over signal nets
# -----------------------------------------------------------------------------
set channel [open $lengths_file r]
gets $channel header
set layers [lrange [split $header \t] 2 end]
set rows {}
set missing 0
set totals [lrepeat [llength $layers] 0.0]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != [llength $layers] + 2} {
        close $channel
        stop "unreadable line in $lengths_file: $line"
    }
    lassign $fields name kind
    if {$kind ne "signal"} {
        continue
    }
    set name [plain $name]
    if {![dict exists $net_cap $name]} {
        incr missing
        continue
    }
    set lengths [lrange $fields 2 end]
    set index 0
    foreach length $lengths {
        lset totals $index [expr {[lindex $totals $index] + $length}]
        incr index
    }
    lappend rows [list [expr {[dict get $net_cap $name] * $scale}] $lengths]
}
close $channel
if {[llength $rows] == 0} {
    stop "no signal net of $lengths_file is in $spef_file"
}
if {$missing > 0.01 * ([llength $rows] + $missing)} {
    stop "$missing routed signal nets have no extracted capacitance"
}

set all_length 0.0
foreach total $totals {
    set all_length [expr {$all_length + $total}]
}
if {[catch {fit_per_length $rows [llength $layers]} column_fit]} {
    stop $column_fit
}
set fitted {}
dict for {index value} $column_fit {
    dict set fitted [lindex $layers $index] $value
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
set failures 0
set weighted 0.0
puts [format "rc layers: %d signal nets, %.0f um routed" [llength $rows] $all_length]
puts [format "rc layers: %-6s %8s %12s %12s %9s  %s" layer share "estimate" "extracted" "diff" verdict]
foreach layer $layers total $totals {
    set share [expr {100.0 * $total / $all_length}]
    if {![dict exists $fitted $layer]} {
        continue
    }
    set extracted [dict get $fitted $layer]
    set weighted [expr {$weighted + $extracted * $total}]
    if {![dict exists $estimate $layer]} {
        puts [format "rc layers: %-6s %7.1f%% %12s %12.4f %9s  %s" $layer $share - $extracted - "no estimate value"]
        if {$share >= $min_share_pct} {
            incr failures
        }
        continue
    }
    set value [dict get $estimate $layer]
    set difference [expr {100.0 * ($value - $extracted) / $extracted}]
    if {$share < $min_share_pct} {
        set verdict "not compared, too little wire"
    } elseif {abs($difference) <= $limit_pct} {
        set verdict met
    } else {
        set verdict missed
        incr failures
    }
    puts [format "rc layers: %-6s %7.1f%% %12.4f %12.4f %+8.1f%%  %s" $layer $share $value $extracted $difference $verdict]
}
if {$signal_estimate ne ""} {
    set average [expr {$weighted / $all_length}]
    puts [format "rc layers: %-6s %8s %12.4f %12.4f %+8.1f%%  %s" average "" $signal_estimate $average \
        [expr {100.0 * ($signal_estimate - $average) / $average}] "placement estimate, not held to the limit"]
}
puts "rc layers: values in fF/um, limit $limit_pct% on layers with at least $min_share_pct% of the wire"

if {$failures > 0} {
    puts "rc layers: ERROR: $failures layers differ from extraction by more than $limit_pct%"
    exit 1
}
puts "rc layers: passed"
