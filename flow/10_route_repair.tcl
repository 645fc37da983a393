# =============================================================================
# 10_route_repair.tcl
# Reroute of nets that the open router's checker marks
# =============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

read_physical
read_def $pnr_dir/10_detail_route.def

set report_dir $pnr_dir/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Router rule check
# -----------------------------------------------------------------------------
# The checker works in tiles of gcells and reports false markers along the
# tile edges. The check therefore runs on gcells of nine rows, and the
# routing grid is put back afterwards.
set check_gcell_rows 9

proc check_routing {report} {
    set block [block]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set die [$block getDieArea]
    set step [dbu [expr {$::check_gcell_rows * $::row_height}]]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

    file delete -force $report
    drt::check_drc -output_file $report

    $grid resetGrid
    $grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    $grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]

    set markers 0
    set nets [dict create]
    if {[file exists $report]} {
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[regexp {^\s*violation type:} $line]} {
                incr markers
            } elseif {[regexp {^\s*srcs:(.*)$} $line all sources]} {
                foreach source [regexp -all -inline {\S+} $sources] {
                    if {[string match net:* $source]} {
                        dict set nets [string range $source 4 end] 1
                    }
                }
            }
        }
        close $channel
    }
    return [list $markers [dict keys $nets]]
}

lassign [check_routing $report_dir/route_repair_before.rpt] markers_before marked_nets
puts "route repair: $markers_before markers on [llength $marked_nets] nets before repair"

# -----------------------------------------------------------------------------
# Reroute of marked nets
# -----------------------------------------------------------------------------
# Only the marked nets lose their wires. Every other net keeps the wires
# of the detailed route, and the router works around them. The DEF brings
# no guides, and an incremental global route writes none for nets whose
# wires were taken off, so the global route runs in full.
set_routing_layers -signal $signal_layers -clock $clock_layers
set rounds 0
set markers $markers_before
while {$markers > 0 && $rounds < 2} {
    incr rounds
    foreach name $marked_nets {
        set net [[block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -allow_congestion
    detailed_route -verbose 1

    lassign [check_routing $report_dir/route_repair_$rounds.rpt] markers marked_nets
    puts "route repair: round $rounds leaves $markers markers on [llength $marked_nets] nets"
}

# -----------------------------------------------------------------------------
# Repaired layout
# -----------------------------------------------------------------------------
write_def $pnr_dir/10_route_repair.def

set summary [open $report_dir/route_repair.txt w]
puts $summary [format "markers_before      %d" $markers_before]
puts $summary [format "markers_after       %d" $markers]
puts $summary [format "rounds              %d" $rounds]
close $summary
puts "route repair: $markers_before markers before, $markers after $rounds rounds"
if {$markers > 0} {
    fail "$markers router rule markers remain after $rounds rounds (see $report_dir/route_repair_$rounds.rpt)"
}
