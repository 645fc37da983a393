# =============================================================================
# hold_cells.tcl
# Count of hold repair cells, at macro inputs and in all
# =============================================================================

# Hold repair cells in the driver chain of one input pin
proc hold_chain_length {iterm} {
    set count 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match hold* [[$driver getInst] getName]]} {
            break
        }
        incr count
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $count
}

# Returns the hold cells of the design, those that feed macro data inputs,
# the padded macro inputs and all macro data inputs.
proc count_hold_cells {} {
    set macro_inputs 0
    set padded_inputs 0
    set macro_cells 0
    set all_cells 0
    foreach inst [[block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            incr all_cells
        }
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {[net_is_clock_or_tied [$iterm getNet]]} {
                continue
            }
            incr macro_inputs
            set length [hold_chain_length $iterm]
            if {$length > 0} {
                incr padded_inputs
                incr macro_cells $length
            }
        }
    }
    return [list $all_cells $macro_cells $padded_inputs $macro_inputs]
}

# -----------------------------------------------------------------------------
# Hold cells by class
# -----------------------------------------------------------------------------
# Each hold cell is classed by where its chain of hold cells ends: a scan
# input (scan hop), a macro input, or an output port. A chain that starts
# at an input port is a port chain too. The rest are other.
proc hold_chain_end_pins {inst} {
    set pins {}
    set pending [list $inst]
    set seen 0
    while {[llength $pending] && $seen < 1000} {
        set pending [lassign $pending current]
        incr seen
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                if {[string match hold* [[$load getInst] getName]]} {
                    lappend pending [$load getInst]
                } else {
                    lappend pins $load
                }
            }
            foreach bterm [[$iterm getNet] getBTerms] {
                lappend pins $bterm
            }
        }
    }
    return $pins
}

proc hold_chain_start_is_port {inst} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![string match hold* [[$driver getInst] getName]]} {
            return 0
        }
        set inst [$driver getInst]
    }
    return 0
}

# Returns a dict of class to count: scan, port, macro, other
proc count_hold_classes {} {
    set counts [dict create scan 0 port 0 macro 0 other 0]
    foreach inst [[block] getInsts] {
        if {![string match hold* [$inst getName]]} {
            continue
        }
        set class other
        foreach pin [hold_chain_end_pins $inst] {
            if {[string match *BTerm* [$pin getTypeName]]} {
                set class port
                continue
            }
            set load [$pin getInst]
            if {[[$load getMaster] isBlock]} {
                set class macro
                break
            }
            if {[[$pin getMTerm] getName] eq "SI"} {
                set class scan
                break
            }
        }
        if {$class eq "other" && [hold_chain_start_is_port $inst]} {
            set class port
        }
        dict incr counts $class
    }
    return $counts
}

# Stage summary of a hold repair session with the fast corner alone
proc write_hold_summary {stage label} {
    set report_dir $::pnr_dir/reports
    set hold_wns [worst_slack -min -corner $::hold_corner]
    set hold_tns [total_negative_slack -min -corner $::hold_corner]
    lassign [count_hold_cells] all_hold macro_hold padded_inputs macro_inputs
    set hold_classes [count_hold_classes]
    set summary [open $report_dir/${label}_hold.txt w]
    puts $summary [format "corner              %s" $::hold_corner]
    puts $summary [format "hold_wns_ps         %.1f" $hold_wns]
    puts $summary [format "hold_tns_ps         %.1f" $hold_tns]
    puts $summary [format "hold_cells          %d" $all_hold]
    puts $summary [format "macro_hold_cells    %d" $macro_hold]
    dict for {class count} $hold_classes {
        puts $summary [format "%-19s %d" hold_cells_$class $count]
    }
    close $summary
    report_checks -path_delay min -corner $::hold_corner -group_path_count 20 \
        -fields {slew cap fanout} -digits 1 > $report_dir/${label}_hold_paths.txt
    puts [format "%s hold at %s alone: WNS %.1f ps, TNS %.1f ps, %d hold cells (%s)" $stage $::hold_corner \
        $hold_wns $hold_tns $all_hold [join [lmap {class count} $hold_classes {format {%s %d} $class $count}] {, }]]
}
