# =============================================================================
# floorplan_check.tcl
# Placed design against the floorplan and scan targets
# =============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]

set stage [env_or STAGE 5_global_place]
set errors 0

proc complain {item message} {
    puts "ERROR: $item: $message"
    incr ::errors
}

# -----------------------------------------------------------------------------
# Targets of the specification
# -----------------------------------------------------------------------------
set spec_utilization    56.0
set spec_aspect         1.5
set spec_chains         16
set spec_edges {
    host_*       left
    l2_*         right
    ahb_*        bottom
    core_clk     bottom
    fabric_clk   bottom
    core_rst_n   bottom
    fabric_rst_n bottom
    test_mode    bottom
    scan_*       bottom
}
set spec_north {map 0 1 drain 0 1 2 3}
set utilization_tolerance 0.5

# Layer limits as the sign-off limits state them
set limits_file $project_dir/signoff/jota_cpc.limits.toml
if {![file exists $limits_file]} {
    complain layers "limits file $limits_file is missing"
    set spec_top_layer M7
    set spec_top_supply M9
} else {
    set text [read [open $limits_file]]
    if {![regexp {top_layer\s*=\s*"(\w+)"} $text -> spec_top_layer] ||
        ![regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> spec_top_supply]} {
        complain layers "no routing layers in $limits_file"
        set spec_top_layer M7
        set spec_top_supply M9
    }
}

read_db $pnr_dir/$stage.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set scale [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::scale}]
}
proc layer_number {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------
if {abs($target_utilization * 100.0 - $spec_utilization) > 0.01} {
    complain settings "target utilization is [expr {$target_utilization * 100}]%, the specification's is $spec_utilization%"
}
if {$scan_chain_count != $spec_chains} {
    complain settings "flow builds $scan_chain_count chains, the specification asks for $spec_chains"
}
if {$top_signal_layer ne $spec_top_layer} {
    complain layers "flow routes signals up to $top_signal_layer, the limit is $spec_top_layer"
}
foreach layer [concat $pin_layers_hor $pin_layers_ver] {
    if {[layer_number $layer] > [layer_number $spec_top_layer]} {
        complain layers "pin layer $layer lies above $spec_top_layer"
    }
}

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - $spec_aspect) > 0.01} {
    complain outline [format "core is %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}

set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
puts [format "floorplan check: core %.2f x %.2f um, utilization %.1f%% at %s" \
    $core_width $core_height $utilization $stage]

# The target holds for the cells that start placement (the netlist after
# the scan swap, taps and macros) plus the allowance for macro hold
# buffers. Placement buffering comes on top and is reported only.
set start_file $pnr_dir/placement_start.summary
set summary_file $pnr_dir/floorplan.summary
if {![file exists $start_file] || ![file exists $summary_file]} {
    complain utilization "$start_file or $summary_file is missing"
} else {
    set start [read [open $start_file]]
    if {![regexp {instance_area_um2\s+([0-9.]+)} $start -> start_used]} {
        complain utilization "no instance area in $start_file"
        set start_used 0.0
    }
    set summary [read [open $summary_file]]
    if {![regexp {hold_area_um2\s+([0-9.]+)} $summary -> hold_area]} {
        complain utilization "no hold allowance in $summary_file"
        set hold_area 0.0
    }
    set start_utilization [expr {100.0 * ($start_used + $hold_area) / ($core_width * $core_height)}]
    puts [format "floorplan check: starting utilization %.1f%% with %.0f um2 of hold allowance" \
        $start_utilization $hold_area]
    if {abs($start_utilization - $spec_utilization) > $utilization_tolerance} {
        complain utilization [format "%.1f%% at the start of placement, target %.1f%%" \
            $start_utilization $spec_utilization]
    }
}
set first_placement [expr {$stage in {4_grid 5_global_place floorplan_damaged}}]

# -----------------------------------------------------------------------------
# Macro rows and orientation
# -----------------------------------------------------------------------------
proc natural_key {name} {
    set key ""
    foreach {all text number} [regexp -all -inline {([^0-9]*)([0-9]*)} $name] {
        append key $text
        if {$number ne ""} {
            append key [format %08d [scan $number %d]]
        }
    }
    return $key
}

proc sorted_macros {master} {
    set named {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master} {
            lappend named [list [natural_key [$inst getName]] $inst]
        }
    }
    set sorted {}
    foreach entry [lsort -index 0 $named] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

proc pin_side {inst} {
    set box [$inst getBBox]
    set mid [expr {([$box xMin] + [$box xMax]) / 2}]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set sides [expr {[[$iterm getBBox] xMax] < $mid ? "west" : "east"}] 1
        }
    }
    return [lsort [dict keys $sides]]
}

set map_macros   [sorted_macros fakeram_256x64]
set drain_macros [sorted_macros fakeregfile_64x64]
if {[llength $map_macros] != 8 || [llength $drain_macros] != 8} {
    complain macros "found [llength $map_macros] map and [llength $drain_macros] drain macros"
}

set expected_rows {}
foreach inst $map_macros index {0 0 1 1 2 2 3 3} {
    dict set expected_rows $inst [expr {$index in {0 1} ? "north" : "south"}]
}
foreach inst $drain_macros index {0 1 2 3 4 5 6 7} {
    dict set expected_rows $inst [expr {$index < 4 ? "north" : "south"}]
}

set band_low  [$core yMin]
set band_high [$core yMax]
dict for {inst row} $expected_rows {
    set box [$inst getBBox]
    set name [$inst getName]
    if {$row eq "north"} {
        set gap [um [expr {[$core yMax] - [$box yMax]}]]
        set band_high [expr {min($band_high, [$box yMin])}]
    } else {
        set gap [um [expr {[$box yMin] - [$core yMin]}]]
        set band_low [expr {max($band_low, [$box yMax])}]
    }
    if {$gap < 0 || $gap > $row_height} {
        complain edge-row [format "%s is %.2f um from the %s edge" $name $gap $row]
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        complain orientation "$name is turned [$inst getOrient]"
    }
}

# Pairs stand back to back with their pins facing outward
foreach row {north south} {
    set members {}
    dict for {inst where} $expected_rows {
        if {$where eq $row} {
            lappend members [list [[$inst getBBox] xMin] $inst]
        }
    }
    set members [lsort -integer -index 0 $members]
    foreach {west east} $members {
        set west [lindex $west 1]
        set east [lindex $east 1]
        if {[pin_side $west] ne "west"} {
            complain orientation "[$west getName] has pins [pin_side $west], expected west"
        }
        if {[pin_side $east] ne "east"} {
            complain orientation "[$east getName] has pins [pin_side $east], expected east"
        }
        set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        if {$gap < 0 || $gap > $site_width} {
            complain orientation [format "%s and %s are not back to back (%.3f um apart)" \
                [$west getName] [$east getName] $gap]
        }
    }
}

# The band between the rows stays free of macros
set band_height [um [expr {$band_high - $band_low}]]
puts [format "floorplan check: macro-free band %.1f um high" $band_height]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] > $band_low && [$box yMin] < $band_high} {
        complain band "[$inst getName] lies in the band between the macro rows"
    }
}

# -----------------------------------------------------------------------------
# Halos and channel blockages
# -----------------------------------------------------------------------------
set halo_x [expr {round($macro_halo_x * $scale)}]
set halo_y [expr {round($macro_halo_y * $scale)}]
# Cells sit on rows only after legalization
set intruders 0
foreach inst [expr {$first_placement ? {} : $cells}] {
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] - $halo_x && [$cell xMin] < [$box xMax] + $halo_x &&
            [$cell yMax] > [$box yMin] - $halo_y && [$cell yMin] < [$box yMax] + $halo_y} {
            incr intruders
            if {$intruders <= 10} {
                complain halo "[$inst getName] lies within the halo of [$macro getName]"
            }
        }
    }
}
set row_faults 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            incr row_faults
            if {$row_faults <= 10} {
                complain halo "row [$row getName] runs into the halo of [$macro getName]"
            }
        }
    }
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
if {$soft < 10} {
    complain halo "$soft soft channel blockages, expected one in each of the 10 channels"
}

# -----------------------------------------------------------------------------
# Pin sides and layers
# -----------------------------------------------------------------------------
set die [$block getDieArea]
set top_number [layer_number $spec_top_layer]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {pattern edge} $spec_edges {
        if {[string match $pattern $name]} {
            set expected $edge
            break
        }
    }
    if {$expected eq ""} {
        complain pin-side "$name belongs to no interface edge"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set found inside
            if {[$box xMin] == [$die xMin]} {
                set found left
            } elseif {[$box xMax] == [$die xMax]} {
                set found right
            } elseif {[$box yMin] == [$die yMin]} {
                set found bottom
            } elseif {[$box yMax] == [$die yMax]} {
                set found top
            }
            if {$found ne $expected} {
                complain pin-side "$name is on the $found edge, expected $expected"
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
                complain layers "$name has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Supply-only layers
# -----------------------------------------------------------------------------
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set level [[$wire getTechLayer] getRoutingLevel]
            if {!$supply && $level > $top_number} {
                complain layers "signal net [$net getName] has a wire on [[$wire getTechLayer] getName]"
            }
        }
    }
    if {!$supply && [$net getWire] ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[set opcode [$decoder next]] != 12} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
                complain layers "signal net [$net getName] is routed on [[$decoder getLayer] getName]"
                break
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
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
            return $master
        }
    }
    return none
}

# Repair may buffer a chain link, so links are followed through buffers
# and inverters.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc link_loads {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
            lappend found $inst
        } elseif {$depth < 8 && [is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[link_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

proc link_ports {net depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && $depth < 8 && [is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[link_ports [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

set scan_flops {}
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set scan_flops $inst 0
    }
}
set chain_count 0
set domains {}
for {set index 0} {$index < $spec_chains} {incr index} {
    set port [$block findBTerm "$scan_in_port\[$index\]"]
    set end  [$block findBTerm "$scan_out_port\[$index\]"]
    if {$port eq "NULL" || $end eq "NULL"} {
        complain chain "scan ports of chain $index are missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set last ""
    while {$net ne "NULL"} {
        set loads [link_loads $net 0]
        if {[llength $loads] == 0} {
            break
        }
        if {[llength $loads] > 1} {
            complain chain "chain $index forks after [expr {$last eq "" ? "its scan input" : [$last getName]}]"
            break
        }
        set next [lindex $loads 0]
        if {![dict exists $scan_flops $next] || [dict get $scan_flops $next]} {
            complain chain "chain $index runs through [$next getName] twice"
            break
        }
        dict set scan_flops $next 1
        dict set clocks [clock_source [$next findITerm CLK]] 1
        set last $next
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$last eq "" || [$end getName] ni [link_ports [[$last findITerm QN] getNet] 0]} {
        complain chain "chain $index does not reach $scan_out_port\[$index\]"
    }
    if {[dict size $clocks] != 1} {
        complain chain "chain $index crosses clock domains: [dict keys $clocks]"
    }
    foreach clock [dict keys $clocks] {
        dict incr domains $clock
    }
    incr chain_count
    puts "floorplan check: chain $index, $length flops on [dict keys $clocks]"
}
set unchained 0
dict for {inst used} $scan_flops {
    if {!$used} {
        incr unchained
        if {$unchained <= 10} {
            complain chain "scan flop [$inst getName] is on no chain"
        }
    }
}
foreach clock $clock_ports {
    if {![dict exists $domains $clock]} {
        complain chain "no chain carries the $clock domain"
    }
}

if {$errors > 0} {
    puts "floorplan check: $errors faults"
    exit 1
}
puts "floorplan check: passed"
