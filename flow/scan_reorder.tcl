# =============================================================================
# scan_reorder.tcl
# Scan chains reordered by clock leaf after the tree
# =============================================================================

# Each chain keeps its flops, its ports and its length. Within a chain the
# flops are grouped by the cell that drives their clock pin, so that most
# hops join two flops on one leaf net, where the tree adds no skew. Groups
# follow the chain's first route (north on its west half, south on its east
# half), and inside a group each hop goes to the nearest flop left.

proc read_chain_file {chain_file} {
    set chains {}
    set channel [open $chain_file r]
    set current ""
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)$} $line -> index clock length]} {
            set current $index
            dict set chains $index [list $clock $length {}]
            continue
        }
        if {$current eq ""} {
            fail "unreadable line in $chain_file: $line"
        }
        set inst [[block] findInst $line]
        if {$inst eq "NULL"} {
            fail "scan flop $line of $chain_file is not in the design"
        }
        set entry [dict get $chains $current]
        lset entry 2 [concat [lindex $entry 2] [list $inst]]
        dict set chains $current $entry
    }
    close $channel
    return $chains
}

proc clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        fail "scan flop [$inst getName] has no clock"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        return [$net getName]
    }
    return [[$driver getInst] getName]
}

proc hop_length {inst_a inst_b} {
    lassign [inst_center $inst_a] xa ya
    lassign [inst_center $inst_b] xb yb
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc order_group {flops previous} {
    set order {}
    while {[llength $flops]} {
        set best 0
        if {$previous ne ""} {
            set best_length 1e30
            set index 0
            foreach inst $flops {
                set length [hop_length $previous $inst]
                if {$length < $best_length} {
                    set best_length $length
                    set best $index
                }
                incr index
            }
        }
        set previous [lindex $flops $best]
        lappend order $previous
        set flops [lreplace $flops $best $best]
    }
    return $order
}

proc order_by_leaf {flops} {
    set groups {}
    foreach inst $flops {
        dict lappend groups [clock_leaf $inst] $inst
    }
    set x_list {}
    set centres {}
    dict for {leaf members} $groups {
        set x_sum 0.0
        set y_sum 0.0
        foreach inst $members {
            lassign [inst_center $inst] x y
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
        }
        set count [llength $members]
        lappend centres [list $leaf [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
        lappend x_list [expr {$x_sum / $count}]
    }
    set x_list [lsort -real $x_list]
    set middle [lindex $x_list [expr {[llength $x_list] / 2}]]
    set up {}
    set down {}
    foreach centre $centres {
        if {[lindex $centre 1] < $middle} {
            lappend up $centre
        } else {
            lappend down $centre
        }
    }
    set order {}
    set previous ""
    foreach centre [concat [lsort -real -increasing -index 2 $up] [lsort -real -decreasing -index 2 $down]] {
        set members [order_group [dict get $groups [lindex $centre 0]] $previous]
        lappend order {*}$members
        set previous [lindex $members end]
    }
    return [list $order [dict size $groups]]
}

# Buffers and inverters left without a load after the restitch go, and so
# do those that fed them alone.
proc remove_unloaded_buffers {nets} {
    set removed 0
    set nets [lsort -unique $nets]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL" && [lsearch -exact $nets $input] < 0} {
            lappend nets $input
        }
    }
    return $removed
}

# The scan_out port may sit behind port buffers, and repair may have put
# buffers or inverter pairs there too, some of which also drive logic. The
# pin returned is the one nearest the last flop from which the path to the
# port drives nothing else and holds an even number of inverters, so that
# joining it to another flop's output changes nothing but the chain.
proc scan_out_tail {name} {
    set bterm [[block] findBTerm $name]
    set tail $bterm
    set pin $bterm
    set inverters 0
    set net [$bterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            fail "scan port $name has no driver"
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            return $tail
        }
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads != 1} {
            return $tail
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            fail "scan port $name is driven through $master [$inst getName]"
        }
        if {[string match INV* $master]} {
            incr inverters
        }
        set pin [$inst findITerm A]
        if {$inverters % 2 == 0} {
            set tail $pin
        }
        set net [$pin getNet]
    }
    fail "scan port $name lies behind too many buffers"
}

proc reorder_scan_chains {placed_file chain_file} {
    set chains [read_chain_file $placed_file]
    set hops_before 0
    set hops_after 0
    set length_before 0.0
    set length_after 0.0
    set freed {}
    set new_chains {}
    dict for {index entry} $chains {
        lassign $entry clock length flops
        if {[llength $flops] != $length} {
            fail "chain $index lists [llength $flops] flops for $length"
        }
        lassign [order_by_leaf $flops] order leaves

        # Hops across leaves and scan wire, before and after
        foreach list [list $flops $order] kind {before after} {
            for {set i 1} {$i < [llength $list]} {incr i} {
                set a [lindex $list [expr {$i - 1}]]
                set b [lindex $list $i]
                if {[clock_leaf $a] ne [clock_leaf $b]} {
                    incr hops_$kind
                }
                set length_$kind [expr {[set length_$kind] + [hop_length $a $b]}]
            }
        }

        # Restitch from the net that fed the first flop to the pin that
        # leads to scan_out
        set start [[[lindex $flops 0] findITerm SI] getNet]
        set tail [scan_out_tail "$::scan_out_port\[$index\]"]
        foreach inst $flops {
            set si [$inst findITerm SI]
            set net [$si getNet]
            $si disconnect
            if {$net ne $start} {
                lappend freed $net
            }
        }
        lappend freed [$tail getNet]
        $tail disconnect
        set previous $start
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }
        $tail connect $previous
        lappend new_chains [list $index $clock $order]
    }
    set removed [remove_unloaded_buffers $freed]

    set out [open $chain_file w]
    puts $out "# Scan chains in shift order, first flop next to scan_in, reordered by"
    puts $out "# clock leaf after the tree. Every flop is SDFH, whose QN feeds the next"
    puts $out "# SI, so each stage inverts."
    puts $out "# chain INDEX CLOCK LENGTH, then one instance name per line"
    foreach chain [lsort -integer -index 0 $new_chains] {
        lassign $chain index clock order
        puts $out "chain $index $clock [llength $order]"
        foreach inst $order {
            puts $out [string map {\\ {}} [$inst getName]]
        }
    }
    close $out
    puts [format "scan: chains reordered by clock leaf, hops across leaves %d before and %d after, scan wire %.0f um before and %.0f um after, %d buffers removed" \
        $hops_before $hops_after [um $length_before] [um $length_after] $removed]
}
