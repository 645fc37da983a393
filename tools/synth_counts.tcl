#!/usr/bin/env tclsh
# =============================================================================
# synth_counts.tcl
# Cell counts and worst paths of a synthesis run
# =============================================================================
#
# Usage: tclsh tools/synth_counts.tcl KIT_DIR SYNTH_DIR TABLE_DEPTH

lassign $argv kit_dir out_dir table_depth
source [file join $kit_dir kit.tcl]
set reports [file join $out_dir reports]

# -----------------------------------------------------------------------------
# Cell counts
# -----------------------------------------------------------------------------
# Cells are grouped by the first level of their instance path. Every flop but
# the synchronizer first stages is swapped to its scan twin after the
# floorplan, so the area at scan size is counted here too.
set cell_area {}
set channel [open [file join $reports cell_usage_flat.txt]]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s+([0-9]+)\s+([0-9.]+)\s+([A-Za-z0-9_]+)\s*$} $line -> count area cell] && $count > 0} {
        dict set cell_area $cell [expr {$area / $count}]
    }
}
close $channel
if {![dict size $cell_area]} {
    error "no cell lines read from [file join $reports cell_usage_flat.txt]"
}

set figures [dict create cells 0 std_cells 0 flops 0 scan_flops 0 macros 0 clock_gates 0 \
    buffers 0 std_area 0.0 scan_area 0.0 macro_area 0.0 lvt 0 rvt 0 slvt 0]
set units {}
set channel [open [file join $out_dir jota_cpc.v]]
foreach line [split [read $channel] \n] {
    if {![regexp {^  ([A-Za-z0-9_]+) \\?(\S+) +\($} $line -> cell instance]} {
        continue
    }
    if {![dict exists $cell_area $cell]} {
        error "no area for cell $cell of $instance"
    }
    set area [dict get $cell_area $cell]
    set unit [lindex [split $instance .] 0]
    if {$unit eq $instance} {
        set unit (top)
    }
    dict incr figures cells
    dict update units $unit entry {
        dict incr entry cells
    }
    if {[string match fake* $cell]} {
        dict incr figures macros
        dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
        continue
    }
    dict incr figures std_cells
    dict set figures std_area [expr {[dict get $figures std_area] + $area}]
    set scan_size $area
    if {[dict exists $kit(scan_area) $cell]} {
        dict incr figures flops
        dict update units $unit entry {
            dict incr entry flops
        }
        if {![string match *sync_first* $instance]} {
            dict incr figures scan_flops
            set scan_size [lindex [dict get $kit(scan_area) $cell] 1]
        }
    } elseif {[string match DFF* $cell]} {
        error "flop $cell of $instance has no scan twin"
    }
    dict set figures scan_area [expr {[dict get $figures scan_area] + $scan_size}]
    dict update units $unit entry {
        dict set entry area [expr {([dict exists $entry area] ? [dict get $entry area] : 0.0) + $scan_size}]
    }
    if {[string match ICG* $cell]} {
        dict incr figures clock_gates
    }
    if {[regexp {^(BUF|HB)} $cell]} {
        dict incr figures buffers
    }
    switch -glob $cell {
        *_75t_L  { dict incr figures lvt }
        *_75t_R  { dict incr figures rvt }
        *_75t_SL { dict incr figures slvt }
    }
}
close $channel
if {![dict get $figures std_cells]} {
    error "no standard cells read from [file join $out_dir jota_cpc.v]"
}

set channel [open [file join $out_dir counts.txt] w]
puts $channel [format "%-16s %s" table_depth $table_depth]
dict for {key value} $figures {
    if {[string match *area $key]} {
        set value [format %.1f $value]
    }
    puts $channel [format "%-16s %s" $key $value]
}
puts $channel [format "%-16s %.4f" slvt_share [expr {double([dict get $figures slvt]) / [dict get $figures std_cells]}]]
puts $channel [format "%-16s %s" slvt_cap $kit(slvt_cap)]
close $channel

set channel [open [file join $out_dir counts_by_unit.txt] w]
puts $channel [format "%-28s %8s %8s %12s" unit cells flops area_um2]
foreach unit [lsort [dict keys $units]] {
    set entry [dict get $units $unit]
    puts $channel [format "%-28s %8d %8d %12.1f" $unit [dict get $entry cells] \
        [expr {[dict exists $entry flops] ? [dict get $entry flops] : 0}] \
        [expr {[dict exists $entry area] ? [dict get $entry area] : 0.0}]]
}
close $channel

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
# One line per endpoint, with the logic levels between start and end, from
# the timing with ideal clocks and wires estimated by fan-out.
set channel [open [file join $reports paths.txt]]
set text [read $channel]
close $channel
set rows {}
foreach block [lrange [split [string map [list "\nEndpoint " \x01] "\n$text"] \x01] 1 end] {
    if {![regexp {^(\S+), slack (\S+)\nStartpoint ([^,\s]+)} $block -> endpoint slack startpoint]} {
        error "unparsed path report block: [string range $block 0 80]"
    }
    set levels [regexp -all { -> } $block]
    lappend rows [format "| %s | %s | %s | %d |" $startpoint $endpoint $slack $levels]
}
# The layout estimate behind the synthesis slack, with buffers and wires
set channel [open [file join $reports estimate.txt]]
set text [read $channel]
close $channel
set estimate_rows {}
foreach block [lrange [split [string map [list "\nPath from " \x01] "\n$text"] \x01] 1 end] {
    if {![regexp {^(\S+) to (\S+): starts at \S+, arrives at (\S+), is needed at (\S+), slack (\S+)\n} $block -> startpoint endpoint arrival needed slack]} {
        error "unparsed estimate block: [string range $block 0 80]"
    }
    set rows_text [lindex [split [string map [list \n\n \x02] $block] \x02] 0]
    set levels [expr {[regexp -all -line {^\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+[0-9]+\s+\S+} $rows_text] - 1}]
    lappend estimate_rows [format "| %s | %s | %s | %d |" $startpoint $endpoint $slack $levels]
}

# Worst slack and failing endpoints for each module
set channel [open [file join $reports endpoints.txt]]
set text [read $channel]
close $channel
set by_unit {}
foreach {match endpoint slack} [regexp -all -inline -line {^Endpoint (\S+), slack ([-0-9.]+)} $text] {
    set path [split $endpoint /]
    set unit [expr {[llength $path] > 2 ? [lindex $path 0] : "(top)"}]
    if {![dict exists $by_unit $unit]} {
        dict set by_unit $unit [list $slack 0 0]
    }
    lassign [dict get $by_unit $unit] worst failing total
    dict set by_unit $unit [list [expr {min($worst, $slack)}] [expr {$failing + ($slack < 0)}] [expr {$total + 1}]]
}
if {![dict size $by_unit]} {
    error "no endpoints read from [file join $reports endpoints.txt]"
}
set unit_rows {}
foreach unit [lsort [dict keys $by_unit]] {
    lassign [dict get $by_unit $unit] worst failing total
    lappend unit_rows [format "| %s | %.1f | %d | %d |" $unit $worst $failing $total]
}

set channel [open [file join $reports worst_paths.md] w]
puts $channel "Endpoints by module (ideal clocks, wires by fan-out, no buffering):\n"
puts $channel "| Module | Worst slack (ps) | Failing | Endpoints |"
puts $channel "|---|---|---|---|"
puts $channel [join $unit_rows \n]
puts $channel ""
puts $channel "Layout estimate (buffers and wires as placement will add them):\n"
puts $channel "| Startpoint | Endpoint | Slack (ps) | Levels |"
puts $channel "|---|---|---|---|"
puts $channel [join $estimate_rows \n]
puts $channel "\nIdeal clocks, wires by fan-out, no buffering (30 worst endpoints):\n"
puts $channel "| Startpoint | Endpoint | Slack (ps) | Levels |"
puts $channel "|---|---|---|---|"
puts $channel [join $rows \n]
close $channel

