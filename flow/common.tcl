# =============================================================================
# common.tcl
# Shared loading, saving and hook procedures
# =============================================================================

source [file join [file dirname [file normalize [info script]]] config.tcl]

set_thread_count $threads
file mkdir $pnr_dir

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
proc read_libraries {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib [dict get $::corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
        # Macros have a typical view only, read at both corners
        foreach lib $::macro_libs {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_physical {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach lef $::macro_lefs {
        read_lef $lef
    }
}

# Signal and clock wires take the estimate measured on extraction of this
# design. Power layers keep their own resistance for the grid's drop.
proc set_parasitic_values {} {
    source $::rc_estimate
    foreach {layer resistance} $::power_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
    }
}

proc read_constraints {} {
    read_sdc $::sdc_file
    set_parasitic_values
    set_dont_use $::dont_use_cells
}

# -----------------------------------------------------------------------------
# Stage databases
# -----------------------------------------------------------------------------
proc open_stage {name} {
    read_libraries
    read_db $::pnr_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    # New buffers and scan cells join the supply nets here
    global_connect
    write_db $::pnr_dir/$name.odb
    write_def $::pnr_dir/$name.def
    puts "saved $::pnr_dir/$name.odb"
}

# Optional tool-specific settings live outside the flow and are found by
# name, so the stage scripts keep to plain commands.
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return
    }
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} {
        puts "hook $hook"
        uplevel #0 [list source $hook]
    }
}

proc block {} {
    return [ord::get_db_block]
}

proc um {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

proc macro_instances {master} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[inst_master $inst] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -command compare_inst_names $found]
}

proc inst_master {inst} {
    return [$inst getMaster]
}

proc compare_inst_names {a b} {
    return [string compare -nocase [natural_key [$a getName]] [natural_key [$b getName]]]
}

# Pads each number in a name so that bank 10 sorts after bank 9
proc natural_key {name} {
    set key ""
    foreach {all text number} [regexp -all -inline {([^0-9]*)([0-9]*)} $name] {
        append key $text
        if {$number ne ""} {
            append key [format %08d [scan $number %d]]
        }
    }
    return $key
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# The congestion table is read back from the router's own output, since
# its report file is written only where overflow is left.
proc route_and_measure {label} {
    set report_dir $::pnr_dir/reports
    file mkdir $report_dir
    set congestion_file $report_dir/congestion_$label.rpt
    file delete -force $congestion_file
    utl::teeStringBegin
    global_route -verbose -allow_congestion -congestion_report_file $congestion_file
    set route_log [utl::teeStringEnd]

    set table_start [string first "Final congestion report" $route_log]
    if {$table_start < 0} {
        fail "the global route printed no congestion table"
    }
    set table [string range $route_log $table_start end]
    if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $table \
            all resource demand usage max_h max_v overflow]} {
        fail "the congestion table has no total line"
    }

    set congestion [open $report_dir/congestion_$label.txt w]
    puts $congestion [format "%-8s %10s %10s %8s %9s" layer resource demand usage overflow]
    foreach line [split $table \n] {
        if {[regexp {^(M[0-9]+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line \
                all layer layer_resource layer_demand layer_usage h v layer_overflow]} {
            puts $congestion [format "%-8s %10d %10d %7.2f%% %9d" $layer $layer_resource $layer_demand \
                $layer_usage $layer_overflow]
        }
    }
    puts $congestion [format "%-8s %10d %10d %7.2f%% %9d" total $resource $demand $usage $overflow]
    close $congestion

    puts [format "global route %s: usage %.2f%%, overflow %d" $label $usage $overflow]
    return [list $overflow $usage]
}

# -----------------------------------------------------------------------------
# Net queries
# -----------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_is_clock_or_tied {net} {
    if {[$net getSigType] in {CLOCK POWER GROUND}} {
        return 1
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $::clock_ports} {
            return 1
        }
    }
    set driver [net_driver $net]
    if {$driver ne ""} {
        set master [[$driver getInst] getMaster]
        if {[string match TIE* [$master getName]] || [string match ICG* [$master getName]]} {
            return 1
        }
    }
    return 0
}
