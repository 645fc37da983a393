# =============================================================================
# rc_layers.tcl
# Layer capacitance of estimates against extraction
# =============================================================================

proc stop {message} {
    puts "rc layers: ERROR: $message"
    exit 1
}

if {[llength $argv] != 4} {
    stop "usage: rc_layers.tcl ESTIMATE_TCL LAYER_RC LAYER_LENGTHS SPEF"
}
lassign $argv estimate_file layer_rc_file lengths_file spef_file
foreach path $argv {
    if {![file readable $path]} {
        stop "$path is missing"
    }
}
source [file join [file dirname [file normalize [info script]]] .. flow least_squares.tcl]

# The specification's bound on each layer, the least share of the routed
# length that a layer must carry to be held to it, and how closely the
# layer parts must add up to the SPEF
set limit_pct     5.0
set min_share_pct 2.0
set sum_limit_pct 0.01
set net_limit_ff  0.001

# -----------------------------------------------------------------------------
# Estimate values
# -----------------------------------------------------------------------------
# The flow's RC estimate is read with stand-ins for the two commands, so
# the values are those that the layout flow gives the estimator. They are
# in the libraries' units, kohm and fF per um for this kit.
set estimate {}
set signal_estimate ""
proc set_layer_rc {args} {
    set options [dict create {*}$args]
    if {[dict exists $options -layer] && [dict exists $options -capacitance]} {
        dict set ::estimate [dict get $options -layer] \
            [list [dict get $options -resistance] [dict get $options -capacitance]]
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
# Extracted parts of each layer
# -----------------------------------------------------------------------------
set channel [open $layer_rc_file r]
gets $channel header
if {$header ne "kind\tpart\tcount\tlength_um\tcap_ff\tres_ohm"} {
    close $channel
    stop "unknown header in $layer_rc_file: $header"
}
set layers {}
set cuts {}
set parts {}
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        close $channel
        stop "unreadable line in $layer_rc_file: $line"
    }
    lassign $fields kind part count length cap res
    foreach value [list $count $length $cap $res] {
        if {![string is double -strict $value]} {
            close $channel
            stop "unreadable line in $layer_rc_file: $line"
        }
    }
    if {$kind ne "signal"} {
        continue
    }
    dict set parts $part [list $count $length $cap $res]
    if {[regexp {^M[0-9]+$} $part]} {
        lappend layers $part
    } elseif {[regexp {^V[0-9]+$} $part]} {
        lappend cuts $part
    }
}
close $channel
foreach part {pins stubs spef net_difference} {
    if {![dict exists $parts $part]} {
        stop "no signal $part row in $layer_rc_file"
    }
}
if {[llength $layers] == 0} {
    stop "no signal layer rows in $layer_rc_file"
}

# Layers, cuts and pins must add up to the SPEF totals of the same nets
set all_length 0.0
set layer_cap 0.0
set layer_res 0.0
foreach layer $layers {
    lassign [dict get $parts $layer] count length cap res
    set all_length [expr {$all_length + $length}]
    set layer_cap [expr {$layer_cap + $cap}]
    set layer_res [expr {$layer_res + $res}]
}
set via_count 0
set via_cap 0.0
set via_res 0.0
foreach cut $cuts {
    lassign [dict get $parts $cut] count length cap res
    incr via_count $count
    set via_cap [expr {$via_cap + $cap}]
    set via_res [expr {$via_res + $res}]
}
lassign [dict get $parts pins] pin_count length pin_cap pin_res
lassign [dict get $parts stubs] stub_count stub_length cap res
lassign [dict get $parts spef] net_count length spef_cap spef_res
lassign [dict get $parts net_difference] count length net_cap_difference net_res_difference
if {$all_length <= 0.0 || $spef_cap <= 0.0 || $spef_res <= 0.0} {
    stop "no signal wire in $layer_rc_file"
}
set cap_sum_pct [expr {100.0 * ($layer_cap + $via_cap + $pin_cap - $spef_cap) / $spef_cap}]
set res_sum_pct [expr {100.0 * ($layer_res + $via_res + $pin_res - $spef_res) / $spef_res}]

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
# Least squares over signal nets, for comparison only
# -----------------------------------------------------------------------------
set channel [open $lengths_file r]
gets $channel header
set fit_layers [lrange [split $header \t] 2 end]
set rows {}
set missing 0
set file_cap 0.0
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != [llength $fit_layers] + 2} {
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
    set cap [expr {[dict get $net_cap $name] * $scale}]
    set file_cap [expr {$file_cap + $cap}]
    lappend rows [list $cap [lrange $fields 2 end]]
}
close $channel
if {[llength $rows] == 0} {
    stop "no signal net of $lengths_file is in $spef_file"
}
if {$missing > 0.01 * ([llength $rows] + $missing)} {
    stop "$missing routed signal nets have no extracted capacitance"
}
set file_sum_pct [expr {100.0 * ($file_cap - $spef_cap) / $spef_cap}]

set fitted {}
if {[catch {fit_per_length $rows [llength $fit_layers]} column_fit]} {
    set fit_note "fit failed: $column_fit"
} else {
    set fit_note "least-squares fit of net totals, not held to the limit"
    dict for {index value} $column_fit {
        dict set fitted [lindex $fit_layers $index] $value
    }
}

# -----------------------------------------------------------------------------
# Sum check
# -----------------------------------------------------------------------------
set sum_failures 0
puts "rc layers: measured value is each layer's own extracted capacitance over its routed length"
puts "rc layers: ground and coupling capacitance of every segment, coupling counted in full on each segment that it touches, as in the SPEF net totals"
puts [format "rc layers: %d signal nets, %.0f um routed, %d vias" $net_count $all_length $via_count]
puts [format "rc layers: parts %.1f fF on layers, %.1f fF on vias, %.1f fF on pins, SPEF %.1f fF (%+.4f%%), largest net %.1e fF" \
    $layer_cap $via_cap $pin_cap $spef_cap $cap_sum_pct $net_cap_difference]
puts [format "rc layers: parts %.1f ohm on layers, %.1f ohm on vias, SPEF %.1f ohm (%+.4f%%), largest net %.1e ohm" \
    $layer_res $via_res $spef_res $res_sum_pct $net_res_difference]
puts [format "rc layers: %d wire shapes (%.1f um) have no resistor and no capacitance of their own, their length counted on their layers" \
    $stub_count $stub_length]
puts [format "rc layers: %s holds %.1f fF on %d signal nets of the length table, %+.4f%% from the parts' SPEF total" \
    [file tail $spef_file] $file_cap [llength $rows] $file_sum_pct]
foreach {name value} [list capacitance $cap_sum_pct resistance $res_sum_pct] {
    if {abs($value) > $sum_limit_pct} {
        puts [format "rc layers: ERROR: the layer parts' %s differs from the SPEF totals by %+.4f%%, more than %.2f%%" \
            $name $value $sum_limit_pct]
        incr sum_failures
    }
}
if {abs($file_sum_pct) > $sum_limit_pct} {
    puts [format "rc layers: ERROR: %s differs from the table's SPEF totals by %+.4f%%, so they come from different extractions" \
        $spef_file $file_sum_pct]
    incr sum_failures
}
if {$net_cap_difference > $net_limit_ff} {
    puts [format "rc layers: ERROR: a net's layer parts differ from its SPEF total by %.4f fF" $net_cap_difference]
    incr sum_failures
}
if {[llength $rows] != $net_count} {
    puts "rc layers: ERROR: $net_count signal nets measured, [llength $rows] in $lengths_file and $spef_file"
    incr sum_failures
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
set failures 0
puts [format "rc layers: %-6s %7s %9s %9s %8s  %-9s %9s %8s %8s" \
    layer share estimate measured diff verdict fit "R est" "R meas"]
foreach layer $layers {
    lassign [dict get $parts $layer] count length cap res
    if {$length <= 0.0} {
        continue
    }
    set share [expr {100.0 * $length / $all_length}]
    set measured [expr {$cap / $length}]
    set fit -
    if {[dict exists $fitted $layer]} {
        set fit [format %.4f [dict get $fitted $layer]]
    }
    set res_measured [expr {$res / $length}]
    if {![dict exists $estimate $layer]} {
        puts [format "rc layers: %-6s %6.1f%% %9s %9.4f %8s  %-9s %9s %8s %8.1f" \
            $layer $share - $measured - "no value" $fit - $res_measured]
        if {$share >= $min_share_pct} {
            incr failures
        }
        continue
    }
    lassign [dict get $estimate $layer] res_estimate value
    set difference [expr {100.0 * ($value - $measured) / $measured}]
    if {$share < $min_share_pct} {
        set verdict "not held"
    } elseif {abs($difference) <= $limit_pct} {
        set verdict met
    } else {
        set verdict missed
        incr failures
    }
    puts [format "rc layers: %-6s %6.1f%% %9.4f %9.4f %+7.1f%%  %-9s %9s %8.1f %8.1f" \
        $layer $share $value $measured $difference $verdict $fit [expr {1000.0 * $res_estimate}] $res_measured]
}
if {$signal_estimate ne ""} {
    set average [expr {$layer_cap / $all_length}]
    puts [format "rc layers: %-6s %7s %9.4f %9.4f %+7.1f%%  %s" average "" $signal_estimate $average \
        [expr {100.0 * ($signal_estimate - $average) / $average}] "placement estimate, not held to the limit"]
}
puts "rc layers: C in fF/um, R in ohm/um; limit $limit_pct% on layers with at least $min_share_pct% of the wire"
puts "rc layers: fit column: $fit_note"

if {$sum_failures > 0} {
    puts "rc layers: ERROR: the layer parts do not add up to the SPEF, so they cannot be compared"
}
if {$failures > 0} {
    puts "rc layers: ERROR: $failures layers differ from extraction by more than $limit_pct%"
}
if {$sum_failures > 0 || $failures > 0} {
    exit 1
}
puts "rc layers: passed"
