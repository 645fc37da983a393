# =============================================================================
# 3_pins.tcl
# Top-level pins by interface edge
# =============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

open_stage 2_macros
run_hook pins_start

# -----------------------------------------------------------------------------
# Edge constraints
# -----------------------------------------------------------------------------
set assigned {}
foreach {edge patterns} $pin_edges {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
        fail "no port matches $patterns"
    }
    set_io_pin_constraint -pin_names $ports -region $edge:*
    foreach port $ports {
        dict set assigned [get_full_name $port] $edge
    }
    puts "pins: [llength $ports] ports on the $edge edge"
}

foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $assigned [$bterm getName]]} {
        fail "port [$bterm getName] has no edge"
    }
}

place_pins \
    -hor_layers $pin_layers_hor \
    -ver_layers $pin_layers_ver \
    -corner_avoidance $pin_corner_keepout \
    -min_distance 2 -min_distance_in_tracks

# -----------------------------------------------------------------------------
# Side check
# -----------------------------------------------------------------------------
set die [[block] getDieArea]
set misplaced 0
foreach bterm [[block] getBTerms] {
    if {![dict exists $assigned [$bterm getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set found none
    if {[$box xMin] == [$die xMin]} {
        set found left
    } elseif {[$box xMax] == [$die xMax]} {
        set found right
    } elseif {[$box yMin] == [$die yMin]} {
        set found bottom
    } elseif {[$box yMax] == [$die yMax]} {
        set found top
    }
    if {$found ne [dict get $assigned [$bterm getName]]} {
        puts "ERROR: port [$bterm getName] is on the $found edge"
        incr misplaced
    }
}
if {$misplaced > 0} {
    fail "$misplaced ports off their edge"
}

run_hook pins_end
save_stage 3_pins
