# =============================================================================
# picture.tcl
# Layout picture of a stage from its DEF
# =============================================================================

source [file join [file dirname [file normalize [info script]]] config.tcl]

set stage   [env_or STAGE 7_place_timing]
set image   [env_or IMAGE $pnr_dir/$stage.png]
set layers  [env_or LAYERS {}]
set heatmap [env_or HEATMAP {}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $pnr_dir/$stage.def

# Rails and straps hide the cells, so metal is left out unless named
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer [expr {$layer in $layers}]]
}

# -----------------------------------------------------------------------------
# Congestion map
# -----------------------------------------------------------------------------
# A DEF carries no global routes, so the viewer routes the placed design
# again, on the flow's layers, and writes its congestion map as a table of
# gcells. The viewer leaves the map out of its own pictures, so the table
# is drawn apart.
if {$heatmap eq "congestion"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -allow_congestion
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::dump_heatmap Routing [env_or HEATMAP_TABLE $pnr_dir/congestion.csv]
    puts "wrote the congestion table"
    exit
}

save_image -width 900 {*}$options $image
puts "wrote $image"
