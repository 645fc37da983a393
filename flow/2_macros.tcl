# =============================================================================
# 2_macros.tcl
# Map and drain macros in the north and south rows
# =============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

open_stage 1_floorplan
run_hook macros_start

set core [[block] getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# -----------------------------------------------------------------------------
# Macro groups by query
# -----------------------------------------------------------------------------
set map_rams   [macro_instances fakeram_256x64]
set drain_rams [macro_instances fakeregfile_64x64]
if {[llength $map_rams] != 8 || [llength $drain_rams] != 8} {
    fail "expected 8 map and 8 drain macros, found [llength $map_rams] and [llength $drain_rams]"
}

# Each pair stands back to back, so each row is four pairs with a channel
# at both ends and between pairs. Map banks 0 and 1 and drain 0 to 3 go
# north, the rest south.
set rows {}
dict set rows north [list \
    [lrange $map_rams 0 1] [lrange $map_rams 2 3] \
    [lrange $drain_rams 0 1] [lrange $drain_rams 2 3]]
dict set rows south [list \
    [lrange $map_rams 4 5] [lrange $map_rams 6 7] \
    [lrange $drain_rams 4 5] [lrange $drain_rams 6 7]]

# -----------------------------------------------------------------------------
# Channel widths
# -----------------------------------------------------------------------------
# Outer channels serve one pin edge and inner channels two, so inner
# channels get twice the width. Both rows use the same x positions.
set pair_width 0.0
foreach pair [dict get $rows north] {
    foreach inst $pair {
        set pair_width [expr {$pair_width + [um [[$inst getMaster] getWidth]]}]
    }
}
set free_width [expr {$core_ux - $core_lx - $pair_width}]
set channel_unit [expr {$free_width / 8.0}]
set outer_channel [expr {floor($channel_unit / $site_width) * $site_width}]
set inner_channel [expr {floor(2.0 * $channel_unit / $site_width) * $site_width}]
puts [format "macros: %.2f um of macros per row, channels %.2f um (outer) and %.2f um (inner)" \
    $pair_width $outer_channel $inner_channel]
if {$outer_channel < 2.0 * $macro_halo_x + 2.0} {
    fail "outer channel of $outer_channel um leaves no rows beside the macros"
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Pins lie on the west edge of every macro in R0. The west macro of a
# pair keeps them west and the east one is mirrored, so every pin edge
# faces a channel. South macros are also flipped top to bottom, so both
# rows present the same pin order to the band.
set orient_table {
    north {west R0 east MY}
    south {west MX east R180}
}

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

set channels {}
foreach row {north south} {
    set x [expr {$core_lx + $outer_channel}]
    set channel_start $core_lx
    foreach pair [dict get $rows $row] {
        lappend channels [list $row $channel_start $x]
        foreach inst $pair side {west east} {
            set x [snap_up $x $core_lx $site_width]
            set master [$inst getMaster]
            set width  [um [$master getWidth]]
            set height [um [$master getHeight]]
            if {$row eq "north"} {
                set y [snap_down [expr {$core_uy - $height}] $core_ly $row_height]
            } else {
                set y $core_ly
            }
            set orient [dict get $orient_table $row $side]
            # The position is left to snap, which puts the M4 pins on tracks;
            # placed exactly, no pin has an access point for the router.
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
            # The east macro then abuts the west one at the height it snapped
            # to, since a gap of a fraction of a site between their blockages
            # breaks metal spacing.
            if {$side eq "east"} {
                set y [um [[$inst getBBox] yMin]]
                $inst setPlacementStatus PLACED
                place_macro -macro_name [$inst getName] -location [list $west_edge $y] \
                    -orientation $orient -exact
            }
            $inst setPlacementStatus FIRM
            set box [$inst getBBox]
            puts [format "macros: %-48s %-6s %-4s at %8.3f %8.3f" [$inst getName] $row $orient \
                [um [$box xMin]] [um [$box yMin]]]
            set x [um [$box xMax]]
            set west_edge $x
        }
        set channel_start [snap_up $x $core_lx $site_width]
        set x [expr {$channel_start + $inner_channel}]
    }
    lappend channels [list $row $channel_start $core_ux]
}

# -----------------------------------------------------------------------------
# Orientation check
# -----------------------------------------------------------------------------
# Every signal pin must sit on the side that faces its channel.
proc pin_side {inst} {
    set box [$inst getBBox]
    set mid [expr {([$box xMin] + [$box xMax]) / 2}]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        if {[$pin_box xMax] < $mid} {
            incr west
        } else {
            incr east
        }
    }
    if {$west > 0 && $east == 0} {
        return west
    }
    if {$east > 0 && $west == 0} {
        return east
    }
    return mixed
}

foreach row {north south} {
    foreach pair [dict get $rows $row] {
        foreach inst $pair side {west east} {
            set found [pin_side $inst]
            if {$found ne $side} {
                fail "[$inst getName] has its pins $found, expected $side"
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Halos and channel blockages
# -----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Channels are soft blockages, so global placement keeps ordinary logic in
# the band while the legalizer can still put repair and hold buffers next
# to the macro pins.
set row_depth 0.0
foreach inst [concat $map_rams $drain_rams] {
    set row_depth [expr {max($row_depth, [um [[$inst getMaster] getHeight]])}]
}
foreach channel $channels {
    lassign $channel row x1 x2
    if {$row eq "north"} {
        set y1 [expr {$core_uy - $row_depth}]
        set y2 $core_uy
    } else {
        set y1 $core_ly
        set y2 [expr {$core_ly + $row_depth}]
    }
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

run_hook macros_end
save_stage 2_macros
