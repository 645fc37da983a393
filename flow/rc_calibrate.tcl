# =============================================================================
# rc_calibrate.tcl
# Layout RC estimate taken from extraction
# =============================================================================
#
# tclsh flow/rc_calibrate.tcl KIT_TCL OUT SOURCE_LABEL LAYER_RC [LAYER_RC ...]
#
# Each LAYER_RC table comes from checks/rc_extract.tcl and holds the
# extracted capacitance and resistance of every layer's own wires in one
# routed layout. The tables are pooled, and each layer takes its total
# capacitance and resistance over its total routed length.

proc stop {message} {
    puts "rc calibrate: ERROR: $message"
    exit 1
}

if {[llength $argv] < 4} {
    stop "usage: rc_calibrate.tcl KIT_TCL OUT SOURCE_LABEL LAYER_RC \[LAYER_RC ...\]"
}
lassign $argv kit_file out_file source_label
set tables [lrange $argv 3 end]
foreach path [concat [list $kit_file] $tables] {
    if {![file readable $path]} {
        stop "$path is missing"
    }
}
source $kit_file
set kit_rc $kit(rc_script)

# Layers with less of the routed length keep the kit's values, and the
# layer parts of each table must add up to its SPEF totals
set min_share_pct 2.0
set sum_limit_pct 0.01

# -----------------------------------------------------------------------------
# Kit values
# -----------------------------------------------------------------------------
set kit_layer {}
set kit_via {}
proc set_layer_rc {args} {
    set options [dict create {*}$args]
    if {[dict exists $options -layer]} {
        dict set ::kit_layer [dict get $options -layer] \
            [list [dict get $options -resistance] [dict get $options -capacitance]]
    } elseif {[dict exists $options -via]} {
        dict set ::kit_via [dict get $options -via] [dict get $options -resistance]
    }
}
proc set_wire_rc {args} {}
source $kit_rc
if {[dict size $kit_layer] == 0} {
    stop "no set_layer_rc in $kit_rc"
}

# -----------------------------------------------------------------------------
# Extracted parts, pooled over the layouts
# -----------------------------------------------------------------------------
# pooled: kind -> part -> {count length cap res}, cap in fF and res in ohm
set pooled {}
set net_count 0
foreach table $tables {
    set channel [open $table r]
    gets $channel header
    if {$header ne "kind\tpart\tcount\tlength_um\tcap_ff\tres_ohm"} {
        close $channel
        stop "unknown header in $table: $header"
    }
    set sums {}
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            close $channel
            stop "unreadable line in $table: $line"
        }
        lassign $fields kind part count length cap res
        foreach value [list $count $length $cap $res] {
            if {![string is double -strict $value]} {
                close $channel
                stop "unreadable line in $table: $line"
            }
        }
        if {$part eq "net_difference"} {
            continue
        }
        if {$part eq "spef"} {
            dict set sums $kind spef [list $cap $res]
            if {$kind eq "signal"} {
                incr net_count $count
            }
            continue
        }
        lassign [expr {[dict exists $sums $kind parts] ? [dict get $sums $kind parts] : {0.0 0.0}}] sum_cap sum_res
        dict set sums $kind parts [list [expr {$sum_cap + $cap}] [expr {$sum_res + $res}]]
        lassign [expr {[dict exists $pooled $kind $part] ? [dict get $pooled $kind $part] : {0 0.0 0.0 0.0}}] \
            pooled_count pooled_length pooled_cap pooled_res
        dict set pooled $kind $part [list [expr {$pooled_count + $count}] [expr {$pooled_length + $length}] \
            [expr {$pooled_cap + $cap}] [expr {$pooled_res + $res}]]
    }
    close $channel

    foreach kind {signal clock} {
        if {![dict exists $sums $kind spef] || ![dict exists $sums $kind parts]} {
            stop "no $kind rows in $table"
        }
        lassign [dict get $sums $kind spef] spef_cap spef_res
        lassign [dict get $sums $kind parts] sum_cap sum_res
        if {$spef_cap <= 0.0 || $spef_res <= 0.0 ||
            abs($sum_cap - $spef_cap) > 0.01 * $sum_limit_pct * $spef_cap ||
            abs($sum_res - $spef_res) > 0.01 * $sum_limit_pct * $spef_res} {
            stop "the $kind parts of $table do not add up to its SPEF totals"
        }
    }
}

# Totals of each kind of net, with the length of the metal layers alone,
# since a stub's length is also counted on its layer
foreach kind {signal clock} {
    set totals($kind) {0.0 0.0 0.0}
    dict for {part values} [dict get $pooled $kind] {
        lassign $values count length cap res
        if {![regexp {^M[0-9]+$} $part]} {
            set length 0.0
        }
        lassign $totals($kind) all_length all_cap all_res
        set totals($kind) [list [expr {$all_length + $length}] [expr {$all_cap + $cap}] [expr {$all_res + $res}]]
    }
}
lassign $totals(signal) signal_length signal_cap signal_res
lassign $totals(clock) clock_length clock_cap clock_res
if {$signal_length <= 0.0 || $clock_length <= 0.0} {
    stop "no routed signal or clock wire in $tables"
}

# -----------------------------------------------------------------------------
# Estimate file
# -----------------------------------------------------------------------------
set lines {}
lappend lines "# Generated by flow/rc_calibrate.tcl from the extraction of $source_label; do not edit"
lappend lines "# Resistance in kohm/um and kohm per via, capacitance in fF/um. Each layer takes its own"
lappend lines "# extracted wires' ground and coupling capacitance and resistance over their routed length,"
lappend lines "# pooled over the layouts. Layers with less than $min_share_pct% of the signal wire and cuts"
lappend lines "# without signal vias keep the kit's values."
foreach layer [dict keys $kit_layer] {
    lassign [dict get $kit_layer $layer] res cap
    set length 0.0
    if {[dict exists $pooled signal $layer]} {
        lassign [dict get $pooled signal $layer] count length layer_cap layer_res
    }
    set share [expr {100.0 * $length / $signal_length}]
    set origin "kit, [format %.1f $share]% of the wire"
    if {$share >= $min_share_pct} {
        set res [expr {$layer_res / $length / 1000.0}]
        set cap [expr {$layer_cap / $length}]
        set origin "extracted, [format %.1f $share]% of the wire"
    }
    lappend lines [format "set_layer_rc -layer %-3s -resistance %.5e -capacitance %.5e ;# %s" $layer $res $cap $origin]
}
lappend lines [format "set_wire_rc -signal -resistance %.5e -capacitance %.5e ;# signal nets, %.0f um" \
    [expr {$signal_res / $signal_length / 1000.0}] [expr {$signal_cap / $signal_length}] $signal_length]
lappend lines [format "set_wire_rc -clock -resistance %.5e -capacitance %.5e ;# clock nets, %.0f um" \
    [expr {$clock_res / $clock_length / 1000.0}] [expr {$clock_cap / $clock_length}] $clock_length]
foreach via [lsort [dict keys $kit_via]] {
    set res [dict get $kit_via $via]
    set origin "kit, no signal vias"
    if {[dict exists $pooled signal $via]} {
        lassign [dict get $pooled signal $via] count length via_cap via_res
        if {$count > 0} {
            set res [expr {$via_res / $count / 1000.0}]
            set origin "extracted, $count vias"
        }
    }
    lappend lines [format "set_layer_rc -via %s -resistance %.5e ;# %s" $via $res $origin]
}

set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
puts "rc calibrate: [llength $tables] layouts, $net_count signal nets, $out_file"
puts [join $lines \n]
