# =============================================================================
# hold_report.tcl
# Hold cells by class with representative paths
# =============================================================================
#
# make hold-report STAGE=8_clock_tree
# Writes reports/hold_classes_STAGE.txt beside the stage databases.

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/hold_cells.tcl
source $flow_dir/scan_swap.tcl

set stage [env_or STAGE 8_clock_tree]
if {$stage in {8_clock_tree 9_global_route 9_port_hold 10_detail_route 10_hold_eco 11_finish}} {
    set ::clock_tree_built 1
}
open_stage $stage
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report_dir $pnr_dir/reports
file mkdir $report_dir
set out [open $report_dir/hold_classes_$stage.txt w]

# -----------------------------------------------------------------------------
# Counts
# -----------------------------------------------------------------------------
set classes [count_hold_classes]
puts $out "hold cells by class at $stage"
dict for {class count} $classes {
    puts $out [format "  %-6s %6d" $class $count]
}

# -----------------------------------------------------------------------------
# Scan hops with hold cells: same clock leaf or not
# -----------------------------------------------------------------------------
proc clock_driver {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [net_driver $net]
    if {$driver eq ""} {
        return [$net getName]
    }
    return [[$driver getInst] getName]
}

# The scan flop whose QN starts the chain of hold cells in front of an SI pin
proc hop_source {si} {
    set net [$si getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set hops 0
set padded 0
set padded_same_leaf 0
set padded_cells 0
set examples {}
set shown_same 0
set shown_other 0
foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set si [$inst findITerm SI]
    set source [hop_source $si]
    if {$source eq ""} {
        continue
    }
    incr hops
    set length [hold_chain_length $si]
    if {$length == 0} {
        continue
    }
    incr padded
    incr padded_cells $length
    if {[clock_driver $source] eq [clock_driver $inst]} {
        incr padded_same_leaf
        set kind same
    } else {
        set kind other
    }
    if {[incr shown_$kind 0] < 3} {
        incr shown_$kind
        lappend examples [list $source $inst $kind $length]
    }
}
puts $out [format "scan hops %d, with hold cells %d (%d cells), of which on one clock leaf %d" \
    $hops $padded $padded_cells $padded_same_leaf]

# -----------------------------------------------------------------------------
# Representative hold paths
# -----------------------------------------------------------------------------
foreach example $examples {
    lassign $example source inst kind length
    puts $out "\nscan hop, [expr {$kind eq "same" ? "one clock leaf" : "two clock leaves"}], $length hold cells"
    with_output_to_variable path {
        report_checks -from [get_pins [$source getName]/CLK] -to [get_pins [$inst getName]/SI] \
            -path_delay min -corner $hold_corner -format full_clock_expanded -digits 1
    }
    puts $out $path
}

foreach class {port macro other} {
    set shown 0
    foreach inst [[block] getInsts] {
        if {![string match hold* [$inst getName]] || $shown >= 2} {
            continue
        }
        set pins [hold_chain_end_pins $inst]
        set end [lindex $pins 0]
        if {$end eq "" || [string match *BTerm* [$end getTypeName]]} {
            continue
        }
        set kind other
        if {[[[$end getInst] getMaster] isBlock]} {
            set kind macro
        } elseif {[hold_chain_start_is_port $inst]} {
            set kind port
        } elseif {[[$end getMTerm] getName] eq "SI"} {
            set kind scan
        }
        if {$kind ne $class} {
            continue
        }
        incr shown
        set pin [get_pins [[$end getInst] getName]/[[$end getMTerm] getName]]
        puts $out "\n$class, hold path through [get_full_name $pin]"
        with_output_to_variable path {
            report_checks -through $pin -path_delay min -corner $hold_corner -format full_clock_expanded -digits 1
        }
        puts $out $path
    }
}
close $out
puts "hold report: $report_dir/hold_classes_$stage.txt"
