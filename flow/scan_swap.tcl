# =============================================================================
# scan_swap.tcl
# Replace plain flops by their scan twins
# =============================================================================

proc scan_twin {master_name} {
    if {[dict exists $::scan_pairs $master_name]} {
        return [dict get $::scan_pairs $master_name]
    }
    return ""
}

proc is_sync_first_stage {inst_name} {
    foreach pattern $::sync_first_stage_patterns {
        if {[regexp $pattern $inst_name]} {
            return 1
        }
    }
    return 0
}

proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# The new master has two more pins than the old one, so the instance is
# rebuilt under its own name rather than swapped in place.
proc rebuild_instance {inst master} {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set replacement [odb::dbInst_create [block] $master $name]
    foreach {pin net} $connections {
        [$replacement findITerm $pin] connect $net
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $replacement setOrient $orient
        $replacement setLocation {*}$location
        $replacement setPlacementStatus $status
    }
    return $replacement
}

proc swap_scan_flops {} {
    set db [ord::get_db]
    set scan_enable [[[block] findBTerm $::scan_enable_port] getNet]
    if {$scan_enable eq "NULL"} {
        fail "port $::scan_enable_port has no net"
    }

    set swapped 0
    set kept {}
    set others {}
    foreach inst [[block] getInsts] {
        set master_name [[$inst getMaster] getName]
        set twin [scan_twin $master_name]
        if {$twin eq ""} {
            if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
                lappend others "[$inst getName] ($master_name)"
            }
            continue
        }
        if {[is_sync_first_stage [$inst getName]]} {
            lappend kept [$inst getName]
            continue
        }
        set replacement [rebuild_instance $inst [$db findMaster $twin]]
        [$replacement findITerm SE] connect $scan_enable
        incr swapped
    }

    puts "scan: $swapped flops swapped, [llength $kept] synchronizer first stages kept"
    foreach name $kept {
        puts "scan: kept $name"
    }
    foreach name $others {
        puts "scan: no scan twin for $name"
    }
    if {[llength $others] > 0} {
        fail "[llength $others] sequential cells have no scan twin"
    }
    if {[llength $kept] == 0} {
        fail "no synchronizer first stage matched $::sync_first_stage_patterns"
    }
}
