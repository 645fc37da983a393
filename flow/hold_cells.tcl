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
