# =============================================================================
# scan_stitch.tcl
# Scan chains by location and scan enable tree
# =============================================================================

# -----------------------------------------------------------------------------
# Clock domain of a flop
# -----------------------------------------------------------------------------
# Follows the clock pin back through buffers, inverters and clock gates to
# a clock port.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return none
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return "$master:[$inst getName]"
        }
    }
    return none
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "scan_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# Flops of one domain are cut into strips of equal count by x. A chain runs
# up the west half of its strip and down the east half, so it starts and
# ends near the south edge where the scan ports are.
proc order_strip {flops} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set up   [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    set order {}
    foreach entry [concat $up $down] {
        lappend order [lindex $entry 0]
    }
    return $order
}

proc split_domain {flops count} {
    set by_x [lsort -real -index 1 $flops]
    set total [llength $by_x]
    set chains {}
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {($i * $total) / $count}]
        set last  [expr {(($i + 1) * $total) / $count - 1}]
        set strip [lrange $by_x $first $last]
        set x_sum 0.0
        foreach entry $strip {
            set x_sum [expr {$x_sum + [lindex $entry 1]}]
        }
        lappend chains [list [expr {$x_sum / [llength $strip]}] [order_strip $strip]]
    }
    return $chains
}

proc stitch_scan_chains {chain_file} {
    set domains {}
    foreach inst [[block] getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set source [clock_source [$inst findITerm CLK]]
        if {$source ni $::clock_ports} {
            fail "scan flop [$inst getName] is clocked from $source"
        }
        lassign [inst_center $inst] x y
        dict lappend domains $source [list $inst $x $y]
    }

    # Chains per domain in proportion to its flops, at least one each
    set total 0
    dict for {clock flops} $domains {
        incr total [llength $flops]
    }
    set counts {}
    set remaining $::scan_chain_count
    foreach clock [lsort [dict keys $domains]] {
        if {$clock eq [lindex $::clock_ports 0]} {
            continue
        }
        set share [expr {max(1, round(double($::scan_chain_count) * [llength [dict get $domains $clock]] / $total))}]
        dict set counts $clock $share
        incr remaining -$share
    }
    dict set counts [lindex $::clock_ports 0] $remaining

    set chains {}
    dict for {clock count} $counts {
        foreach chain [split_domain [dict get $domains $clock] $count] {
            lappend chains [list {*}$chain $clock]
        }
    }

    # Other domains take the top chain indices (a single fabric chain is
    # chain 15), and the core chains take the rest in west-to-east order of
    # their scan_in pins.
    set core_ports {}
    for {set i 0} {$i < [dict get $counts [lindex $::clock_ports 0]]} {incr i} {
        set box [[[block] findBTerm "$::scan_in_port\[$i\]"] getBBox]
        lappend core_ports [list $i [$box xMin]]
    }
    set core_ports [lsort -integer -index 1 $core_ports]
    set next_index $::scan_chain_count
    set assigned {}
    foreach chain [lsort -real -index 0 $chains] {
        set clock [lindex $chain 2]
        if {$clock eq [lindex $::clock_ports 0]} {
            set index [lindex $core_ports 0 0]
            set core_ports [lrange $core_ports 1 end]
        } else {
            set index [incr next_index -1]
        }
        lappend assigned [list $index {*}$chain]
    }

    set out [open $chain_file w]
    puts $out "# Scan chains in shift order, first flop next to scan_in. Every flop"
    puts $out "# is SDFH, whose QN feeds the next SI, so each stage inverts."
    puts $out "# chain INDEX CLOCK LENGTH, then one instance name per line"
    set scan_enable [port_net $::scan_enable_port]
    foreach chain [lsort -integer -index 0 $assigned] {
        lassign $chain index x flops clock
        set previous [port_net "$::scan_in_port\[$index\]"]
        puts $out "chain $index $clock [llength $flops]"
        foreach inst $flops {
            [$inst findITerm SI] disconnect
            [$inst findITerm SI] connect $previous
            [$inst findITerm SE] disconnect
            [$inst findITerm SE] connect $scan_enable
            set previous [output_net $inst QN]
            puts $out [string map {\\ {}} [$inst getName]]
        }
        connect_scan_out "$::scan_out_port\[$index\]" $previous
        puts "scan: chain $index on $clock, [llength $flops] flops"
    }
    close $out
}

# The RTL ties the scan outputs low. The tie cell goes once its net has no
# other load.
proc connect_scan_out {name net} {
    set bterm [[block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
        return
    }
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        }
    }
    if {$loads == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
    }
}

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------
# Loads are grouped by location, a buffer is placed at each group's centre,
# and the buffers are grouped again until the port drives few enough.
proc buffer_tree {net master fanout prefix} {
    set db_master [[ord::get_db] findMaster $master]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [inst_center [$iterm getInst]] x y
            lappend loads [list $iterm $x $y]
        }
    }
    set level 0
    set buffer_count 0
    while {[llength $loads] > $fanout} {
        set groups [expr {int(ceil(double([llength $loads]) / $fanout))}]
        set bands  [expr {max(1, int(round(sqrt($groups))))}]
        set per_band [expr {int(ceil(double([llength $loads]) / $bands))}]
        set by_y [lsort -real -index 2 $loads]
        set next {}
        for {set band 0} {$band < $bands} {incr band} {
            set members [lsort -real -index 1 [lrange $by_y [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]]
            for {set first 0} {$first < [llength $members]} {incr first $fanout} {
                set group [lrange $members $first [expr {$first + $fanout - 1}]]
                set x_sum 0.0
                set y_sum 0.0
                foreach entry $group {
                    set x_sum [expr {$x_sum + [lindex $entry 1]}]
                    set y_sum [expr {$y_sum + [lindex $entry 2]}]
                }
                set x [expr {round($x_sum / [llength $group])}]
                set y [expr {round($y_sum / [llength $group])}]
                set name "${prefix}_${level}_$buffer_count"
                set buffer [odb::dbInst_create [block] $db_master $name]
                set branch [odb::dbNet_create [block] "${name}_out"]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $branch
                foreach entry $group {
                    set iterm [lindex $entry 0]
                    $iterm disconnect
                    $iterm connect $branch
                }
                lappend next [list [$buffer findITerm A] $x $y]
                incr buffer_count
            }
        }
        set loads $next
        incr level
    }
    puts "scan: $buffer_count buffers in $level levels on [$net getName]"
}
