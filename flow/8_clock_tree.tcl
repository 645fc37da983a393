# =============================================================================
# 8_clock_tree.tcl
# Clock tree, macro clock hook-up and repair
# =============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/hold_cells.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/scan_reorder.tcl

open_stage 7_place_timing
run_hook clock_tree_start

set report_dir $pnr_dir/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Clock wire estimate
# -----------------------------------------------------------------------------
# The platform's clock wire value (51 ohm/um) is far above what the tree
# gets on M5 (19 ohm/um), and would make the tree deeper than it needs.
set clock_wire_layer M5
set_wire_rc -clock -layer $clock_wire_layer

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------
# Each macro clock pin is taken off its gate's output before the tree and
# put back after it. Left on, the tree builder gives the macros a tree of
# their own, clocked well apart from the registers that drive their inputs,
# and the 50 ps macro hold time then costs several buffers an input.
proc macro_clock_pins {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "" && [get_property $pin is_clock]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# The gate goes beside the pin, just outside the halo, so that its output
# wire stays short.
proc place_beside_pin {gate iterm} {
    set macro_box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gap [dbu [expr {$::macro_halo_x + 0.5}]]
    set width [[$gate getMaster] getWidth]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMin] - $gap - $width}]
    } else {
        set x [expr {[$macro_box xMax] + $gap}]
    }
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED
}

# A macro clock pin is 25 fF, which the single-drive gate from synthesis
# drives with an edge of nearly 400 ps at SS. Each macro's gate is swapped
# for a stronger one of the tree's flavour.
set macro_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

set macro_clocks {}
foreach iterm [macro_clock_pins] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail "macro clock pin [$iterm getName] is unconnected"
    }
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getInst] findITerm CLK] eq "NULL"} {
        fail "macro clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    $gate swapMaster $macro_gate_master
    place_beside_pin $gate $iterm
    lappend macro_clocks [list $iterm $net $gate]
    $iterm disconnect
}
if {![llength $macro_clocks]} {
    fail "no macro clock pin found"
}
detailed_placement
puts "clock tree: [llength $macro_clocks] macro clock pins held off the tree, their gates placed beside them"

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# Skew is bounded at 30 ps, about what a flop's own clock-to-output covers
# at FF, so that hold repair stays at the macro inputs, the ports and the
# scan paths instead of spreading over every register pair.
set tree_skew_ps 30
set tree_options {}
run_hook clock_tree_options

clock_tree_synthesis \
    -buf_list $kit(clock_cells) \
    -root_buf $kit(clock_root_buffer) \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets \
    {*}$tree_options

# -----------------------------------------------------------------------------
# Macro clocks on the register tree
# -----------------------------------------------------------------------------
proc is_tree_cell {inst} {
    return [expr {[[$inst getMaster] getName] in $::kit(clock_cells)}]
}

# A tree cell is a leaf when it drives sinks alone (register clock pins and
# clock gates) and no further tree cell.
proc is_leaf_driver {inst} {
    if {![is_tree_cell $inst]} {
        return 0
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_tree_cell [$iterm getInst]]} {
            return 0
        }
    }
    return 1
}

# Leaves below a net through tree cells alone, with the same polarity as
# the net, so that a gate moved to one of them sees the same clock.
proc leaves_below {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry current inverted
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_tree_cell $inst]} {
                continue
            }
            set parity [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]
            if {[is_leaf_driver $inst] && !$parity} {
                lappend found $inst
            }
            lappend pending [list [[$inst findITerm Y] getNet] $parity]
        }
    }
    return $found
}

proc distance {inst_a inst_b} {
    set box_a [$inst_a getBBox]
    set box_b [$inst_b getBBox]
    set dx [expr {([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2.0}]
    set dy [expr {([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2.0}]
    return [um [expr {abs($dx) + abs($dy)}]]
}

# Each pin goes back to its own gate, so the enable still acts. Where the
# tree left the gate's clock input on a trunk net, the input moves to the
# nearest leaf below that net.
set moved 0
foreach entry $macro_clocks {
    lassign $entry iterm net gate
    $iterm connect $net
    set gate_clock [$gate findITerm CLK]
    set feed [net_driver [$gate_clock getNet]]
    if {$feed ne "" && [is_leaf_driver [$feed getInst]]} {
        continue
    }
    set nearest ""
    set best 1e30
    foreach leaf [leaves_below [$gate_clock getNet]] {
        set length [distance $leaf $gate]
        if {$length < $best} {
            set best $length
            set nearest $leaf
        }
    }
    if {$nearest eq ""} {
        fail "no leaf of the tree lies below the clock of [$gate getName]"
    }
    $gate_clock disconnect
    $gate_clock connect [[$nearest findITerm Y] getNet]
    incr moved
}
puts "clock tree: macro clock pins back on their gates, $moved gates moved to a leaf"

detailed_placement

# -----------------------------------------------------------------------------
# Scan order by clock leaf
# -----------------------------------------------------------------------------
# Chains stitched at placement hop between leaves at random, and every hop
# whose two flops see the tree's skew needed hold buffers. Reordered now,
# most hops stay on one leaf net.
reorder_scan_chains $pnr_dir/scan_chains_placed.txt $pnr_dir/scan_chains.txt

# -----------------------------------------------------------------------------
# Port budgets after the tree
# -----------------------------------------------------------------------------
# The budgets now count from the mean register arrival, and the clocks
# are propagated.
set ::clock_tree_built 1
read_sdc $sdc_file

# -----------------------------------------------------------------------------
# Setup and hold repair
# -----------------------------------------------------------------------------
# Both corners are loaded, so setup is repaired at SS and hold at FF in the
# same session, and a hold buffer that breaks setup is seen.
set hold_margin_ps 5
estimate_parasitics -placement
repair_timing -setup -max_utilization 70
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose

run_hook clock_tree_end
save_stage 8_clock_tree

# -----------------------------------------------------------------------------
# Tree reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_cts -out_file $report_dir/clock_tree_cts.txt
foreach corner $corners {
    report_clock_latency -corner $corner -digits 1 > $report_dir/clock_latency_$corner.txt
    report_clock_skew -corner $corner -digits 1 > $report_dir/clock_skew_$corner.txt
}

# Insertion delay is the late arrival at each register clock pin at SS.
# Macro clock pins are reported apart, against the registers' mean.
set latency_file [open $report_dir/clock_tree.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [get_pins -quiet [all_registers -clock_pins -clock $name]] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {![llength $arrivals]} {
        fail "clock $name reaches no register"
    }
    set arrivals [lsort -real $arrivals]
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set mean_arrival($name) $mean
    set line [format "clock tree %s: %d registers, insertion %.1f to %.1f ps (mean %.1f), spread %.1f ps" \
        $name [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    puts $line
    puts $latency_file $line
}
close $latency_file

# Each macro clock against the mean register arrival of its clock at SS
set hookup [open $report_dir/macro_clocks.txt w]
foreach entry $macro_clocks {
    lassign $entry iterm net gate
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set feed [[net_driver [[$gate findITerm CLK] getNet]] getInst]
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set slew [get_property [get_pins $name] slew_max_rise]
    puts $hookup [format "%-52s %-28s %7.1f ps, %+6.1f ps from the registers' mean, slew %5.1f ps" \
        $name [$feed getName] $arrival [expr {$arrival - $mean_arrival(core_clk)}] $slew]
}
close $hookup

# -----------------------------------------------------------------------------
# Hold cells at the macro inputs
# -----------------------------------------------------------------------------
lassign [count_hold_cells] all_hold hold_cells padded_inputs macro_inputs
puts [format "clock tree: %d hold cells in the design, %d at macro inputs (%d of %d inputs padded)" \
    $all_hold $hold_cells $padded_inputs $macro_inputs]
set hold_classes [count_hold_classes]
puts "clock tree: hold cells by class, [join [lmap {class count} $hold_classes {format {%s %d} $class $count}] {, }]"

# -----------------------------------------------------------------------------
# Stage margin
# -----------------------------------------------------------------------------
set tree_margin_ps 23
set wns [worst_slack -max -corner $setup_corner]
set tns [total_negative_slack -max -corner $setup_corner]
set margin [expr {-$tree_margin_ps}]
set verdict [expr {$wns >= $margin ? "met" : "missed"}]

set summary [open $report_dir/tree_timing.txt w]
puts $summary [format "corner              %s" $setup_corner]
puts $summary [format "wns_ps              %.1f" $wns]
puts $summary [format "tns_ps              %.1f" $tns]
puts $summary [format "tree_margin_ps      %.1f" $margin]
puts $summary [format "margin              %s" $verdict]
puts $summary [format "hold_cells          %d" $all_hold]
puts $summary [format "macro_hold_cells    %d" $hold_cells]
dict for {class count} $hold_classes {
    puts $summary [format "%-19s %d" hold_cells_$class $count]
}
close $summary
puts [format "tree timing at %s: WNS %.1f ps, TNS %.1f ps, margin %.1f ps %s" \
    $setup_corner $wns $tns $margin $verdict]

report_checks -path_delay max -corner $setup_corner -group_path_count 20 \
    -fields {slew cap fanout} -digits 1 > $report_dir/tree_setup_paths.txt
report_design_area > $report_dir/tree_area.txt
