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

# -----------------------------------------------------------------------------
# Net totals of the written SPEF
# -----------------------------------------------------------------------------
set routed_nets {}
set spef_totals {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
    }
    set res 0.0
    foreach rseg [$net getRSegs] {
        set res [expr {$res + [$rseg getResistance 0]}]
    }
    set cap [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
    lappend routed_nets $net
    dict set spef_totals [$net getName] [list $cap $res]
}

# -----------------------------------------------------------------------------
# Capacitance and resistance of each layer's own wires
# -----------------------------------------------------------------------------
# The extraction is run again without merging, so that every resistor covers
# one wire shape or one via and takes that shape's layer. The SPEF above
# merges series resistors up to 50 ohm across layers. Merging only adds up
# series segments, so every net must keep the totals of the SPEF.
extract_parasitics -ext_model_file $rules -max_res 0 -no_merge_via_res

set cut_layers {}
foreach entry $routing_layers {
    set upper [[$tech findLayer [lindex $entry 1]] getUpperLayer]
    if {$upper ne "NULL" && [$upper getType] eq "CUT"} {
        lappend cut_layers [$upper getName]
    }
}
set parts [concat [lmap entry $routing_layers {lindex $entry 1}] $cut_layers pins stubs]
foreach kind {signal clock} {
    foreach part $parts {
        dict set measured $kind $part {0 0.0 0.0 0.0}
    }
    dict set net_sum $kind {0 0.0 0.0}
    dict set largest $kind {0.0 0.0}
}
proc add_to {kind part count length cap res} {
    lassign [dict get $::measured $kind $part] sum_count sum_length sum_cap sum_res
    dict set ::measured $kind $part [list [expr {$sum_count + $count}] [expr {$sum_length + $length}] \
        [expr {$sum_cap + $cap}] [expr {$sum_res + $res}]]
}

# Cut layer of a via, from its bottom metal
proc cut_layer {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    return [[[$via getBottomLayer] getUpperLayer] getName]
}

# Every wire shape adds its length to its layer, and each resistor adds its
# capacitance and resistance to the layer of its shape. Ground and coupling
# capacitance are both read with a Miller factor of 1, so coupling to
# another net or layer counts in full on each side, as in the SPEF net
# totals. A wire shape that gets no resistor of its own (seen on the short
# stubs into port pins) has no capacitance either and is listed as a stub.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set dbu [$tech getDbUnitsPerMicron]
foreach net $routed_nets {
    set kind [string tolower [$net getSigType]]
    set shape_part {}
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set part [cut_layer $shape]
                set length 0.0
            } else {
                set part [[$shape getTechLayer] getName]
                set length [expr {double([$shape getLength]) / $dbu}]
                add_to $kind $part 0 $length 0.0 0.0
            }
            dict set shape_part [$path_shape cget -junction_id] [list $part $length]
        }
    }

    set net_cap 0.0
    set net_res 0.0
    set covered {}
    foreach rseg [$net getRSegs] {
        set cap [$rseg getCapacitance 0 1.0]
        set res [$rseg getResistance 0]
        set id [$rseg getShapeId]
        if {[dict exists $shape_part $id]} {
            set part [lindex [dict get $shape_part $id] 0]
            dict set covered $id 1
        } else {
            set part pins
        }
        add_to $kind $part 1 0.0 $cap $res
        set net_cap [expr {$net_cap + $cap}]
        set net_res [expr {$net_res + $res}]
    }
    foreach node [$net getCapNodes] {
        set cap [$node getCapacitance]
        if {$cap != 0.0} {
            add_to $kind pins 1 0.0 $cap 0.0
            set net_cap [expr {$net_cap + $cap}]
        }
    }
    dict for {id entry} $shape_part {
        if {![dict exists $covered $id] && [lindex $entry 1] > 0.0} {
            add_to $kind stubs 1 [lindex $entry 1] 0.0 0.0
        }
    }

    lassign [dict get $spef_totals [$net getName]] spef_cap spef_res
    lassign [dict get $net_sum $kind] count sum_cap sum_res
    dict set net_sum $kind [list [expr {$count + 1}] [expr {$sum_cap + $spef_cap}] [expr {$sum_res + $spef_res}]]
    lassign [dict get $largest $kind] cap_difference res_difference
    dict set largest $kind [list [expr {max($cap_difference, abs($net_cap - $spef_cap))}] \
        [expr {max($res_difference, abs($net_res - $spef_res))}]]
}

# Parts by layer (count of resistors), then the SPEF totals of the same
# nets (count of nets) and the largest difference of one net from its SPEF
# total
set table [open $out_dir/layer_rc.tsv w]
puts $table "kind\tpart\tcount\tlength_um\tcap_ff\tres_ohm"
foreach kind {signal clock} {
    foreach part $parts {
        lassign [dict get $measured $kind $part] count length cap res
        puts $table [format "%s\t%s\t%d\t%.4f\t%.6f\t%.4f" $kind $part $count $length $cap $res]
    }
    lassign [dict get $net_sum $kind] count cap res
    puts $table [format "%s\tspef\t%d\t0\t%.6f\t%.4f" $kind $count $cap $res]
    lassign [dict get $largest $kind] cap res
    puts $table [format "%s\tnet_difference\t1\t0\t%.3e\t%.3e" $kind $cap $res]
    puts [format "rc extract: %d %s nets, largest difference from the SPEF total %.2e fF and %.2e ohm" \
        $count $kind $cap $res]
}
close $table
puts "rc extract: $out_dir/layer_rc.tsv"
