# =============================================================================
# 1_floorplan.tcl
# Outline, rows, tracks and scan flop swap
# =============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/scan_swap.tcl

read_physical
read_libraries
read_verilog $netlist
link_design $design_name
read_constraints
run_hook floorplan_start

# -----------------------------------------------------------------------------
# Area at first placement
# -----------------------------------------------------------------------------
proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set scan_extra 0.0
set flop_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![is_sync_first_stage [$inst getName]]} {
        set scan_extra [expr {$scan_extra + [master_area [$db findMaster $twin]] - [master_area $master]}]
        incr flop_count
    }
}

# Hold buffers at every macro data input that is not tied off
set macro_inputs 0
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [net_is_clock_or_tied $net]} {
            continue
        }
        incr macro_inputs
    }
}
set hold_area [expr {$macro_inputs * $hold_buffers_per_input * [master_area [$db findMaster $hold_buffer_master]]}]

# Taps come from the rows, so size once without them and then add them
set tap_area_each [master_area [$db findMaster $tap_master]]
set base_area [expr {$cell_area + $scan_extra + $hold_area + $macro_area}]
set core_area [expr {$base_area / $target_utilization}]
for {set pass 0} {$pass < 2} {incr pass} {
    set core_width  [expr {sqrt($core_area / $core_aspect)}]
    set core_height [expr {$core_width * $core_aspect}]
    set row_count   [expr {int(ceil($core_height / $row_height))}]
    set taps_per_row [expr {int(ceil($core_width / (2.0 * $tap_distance))) + 2}]
    set tap_area [expr {$row_count * $taps_per_row * $tap_area_each}]
    set core_area [expr {($base_area + $tap_area) / $target_utilization}]
}

# Snap the core to whole sites and whole rows, keeping 3:2
set site_count  [expr {int(round(sqrt($core_area / $core_aspect) / $site_width))}]
set row_count   [expr {int(round($site_count * $site_width * $core_aspect / $row_height))}]
set used_area   [expr {$base_area + $tap_area}]

puts [format "floorplan: cells %.1f um2, scan swap %.1f um2 (%d flops), hold buffers %.1f um2 (%d macro inputs)" \
    $cell_area $scan_extra $flop_count $hold_area $macro_inputs]
puts [format "floorplan: sized from the netlist %.3f x %.3f um" \
    [expr {$site_count * $site_width}] [expr {$row_count * $row_height}]]

# The frozen outline replaces the sizing once the RTL is frozen
if {[info exists frozen_site_count]} {
    set site_count $frozen_site_count
    set row_count  $frozen_row_count
}
set core_width  [expr {$site_count * $site_width}]
set core_height [expr {$row_count * $row_height}]
set utilization [expr {100.0 * $used_area / ($core_width * $core_height)}]

puts [format "floorplan: macros %.1f um2, taps %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $macro_area $tap_area $core_width $core_height $utilization]

# -----------------------------------------------------------------------------
# Die, rows and tracks
# -----------------------------------------------------------------------------
set die_width  [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan \
    -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

# Record the sizing so the floorplan check can hold later stages to it
set summary [open $pnr_dir/floorplan.summary w]
puts $summary [format "cell_area_um2        %.3f" $cell_area]
puts $summary [format "scan_swap_area_um2   %.3f" $scan_extra]
puts $summary [format "hold_area_um2        %.3f" $hold_area]
puts $summary [format "macro_area_um2       %.3f" $macro_area]
puts $summary [format "tap_area_um2         %.3f" $tap_area]
puts $summary [format "core_width_um        %.3f" $core_width]
puts $summary [format "core_height_um       %.3f" $core_height]
puts $summary [format "utilization_pct      %.2f" $utilization]
close $summary

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
swap_scan_flops

run_hook floorplan_end
save_stage 1_floorplan
