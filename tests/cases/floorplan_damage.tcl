# =============================================================================
# floorplan_damage.tcl
# Damaged copy of the first placement for the floorplan check
# =============================================================================
# expect: orientation
# expect: pin-side

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow config.tcl]

read_db $pnr_dir/5_global_place.odb
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Turn one map macro
# -----------------------------------------------------------------------------
# The east macro of the first pair is mirrored so its pins face east. Put
# back in R0, its pins face its partner.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        set x [$box xMin]
        set y [$box yMin]
        $inst setOrient R0
        lassign [$inst getLocation] location_x location_y
        set moved [$inst getBBox]
        $inst setLocation [expr {$location_x + $x - [$moved xMin]}] [expr {$location_y + $y - [$moved yMin]}]
        $inst setPlacementStatus FIRM
        puts "damage: [$inst getName] turned to R0"
        break
    }
}

# -----------------------------------------------------------------------------
# Move one host pin to the east edge
# -----------------------------------------------------------------------------
set die [$block getDieArea]
set bterm [$block findBTerm {host_rsp_ready}]
foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set y [$box yMin]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
}
puts "damage: host_rsp_ready moved to the east edge"

write_db $pnr_dir/floorplan_damaged.odb
