# =============================================================================
# rc_extract.tcl
# OpenRCX extraction and wire length by layer
# =============================================================================

proc stop {message} {
    puts "rc extract: ERROR: $message"
    exit 1
}

foreach name {CHECK_DEF CHECK_KIT CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach path [list $::env(CHECK_DEF) $::env(CHECK_KIT)] {
    if {![file readable $path]} {
        stop "$path is missing"
    }
}
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir
source $::env(CHECK_KIT)

set rules $kit(platform)/rcx_patterns.rules
if {![file readable $rules]} {
    stop "extraction rules $rules are missing"
}

# -----------------------------------------------------------------------------
# Routed design
# -----------------------------------------------------------------------------
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    stop "$::env(CHECK_DEF) holds no routed signal wires"
}

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out_dir/final.spef
puts "rc extract: $routed routed nets, $out_dir/final.spef"

# -----------------------------------------------------------------------------
# Routed length of each net on each layer
# -----------------------------------------------------------------------------
set tech [ord::get_db_tech]
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        lappend routing_layers [list [$layer getNumber] [$layer getName]]
    }
}

set table [open $out_dir/layer_lengths.tsv w]
puts $table "net\tkind\t[join [lmap entry $routing_layers {lindex $entry 1}] \t]"
foreach net [$block getNets] {
    set kind [$net getSigType]
    if {$kind ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
    }
    set lengths [drt::route_layer_lengths [$net getWire]]
    set row [list [$net getName] [string tolower $kind]]
    foreach entry $routing_layers {
        lappend row [format %.4f [ord::dbu_to_microns [lindex $lengths [lindex $entry 0]]]]
    }
    puts $table [join $row \t]
}
close $table
puts "rc extract: $out_dir/layer_lengths.tsv"
