# =============================================================================
# place_checks.tcl
# Constraint, macro and supply checks on a placed stage
# =============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

set stage [env_or STAGE 5_global_place]
set errors 0

proc complain {message} {
    puts "ERROR: $message"
    incr ::errors
}

# -----------------------------------------------------------------------------
# Queries that match nothing
# -----------------------------------------------------------------------------
# Each object query of the constraints is wrapped while they are read, so
# an empty result is counted even where the timer only warns.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::flow_unwatched_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set result [uplevel 1 [list ::flow_unwatched_QUERY {*}$args]]
        if {[llength $result] == 0 && "-quiet" ni $args} {
            lappend ::empty_queries "QUERY $args"
        }
        return $result
    }]
}

read_libraries
read_db $pnr_dir/$stage.odb
read_sdc $sdc_file

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::flow_unwatched_$query ::$query
}
set_parasitic_values

foreach query $empty_queries {
    complain "constraint query matches nothing: $query"
}

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set unconstrained {}
set endpoint_count 0
proc unconstrained_slack {object} {
    set slack [get_property $object slack_max]
    return [expr {$slack eq "" || ![string is double $slack] || abs($slack) > 1e20}]
}
foreach pin [all_registers -data_pins] {
    incr endpoint_count
    # Pins held by a tie cell or by case analysis have nothing to time
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        continue
    }
    if {[unconstrained_slack $pin]} {
        lappend unconstrained [get_full_name $pin]
    }
}
foreach port [all_outputs] {
    incr endpoint_count
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        continue
    }
    if {[unconstrained_slack $port]} {
        lappend unconstrained [get_full_name $port]
    }
}
puts "checks: $endpoint_count endpoints, [llength $unconstrained] unconstrained"
foreach name [lrange $unconstrained 0 19] {
    puts "ERROR: unconstrained endpoint $name"
}
incr errors [llength $unconstrained]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set core [[block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        complain "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        complain "macro $name lies outside the core"
    }
    # Macros sit on the M4 track grid for pin access, not on the site grid,
    # so only the manufacturing grid is held here.
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        complain "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        complain "macro $name is turned [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            complain "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "checks: [llength $macros] macros"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
set open_supplies 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 20} {
                complain "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
# Cells are not on rows until detailed placement, so earlier stages check
# the grid alone.
set grid_options {}
if {$stage in {4_grid 5_global_place}} {
    set grid_options -floorplanning
}
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName] {*}$grid_options} message]} {
            complain "supply net [$net getName] is not whole: $message"
        }
    }
}
puts "checks: $open_supplies supply pins off their nets"

if {$errors > 0} {
    fail "$errors faults in $stage"
}
puts "checks: $stage passed"
