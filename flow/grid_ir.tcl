# =============================================================================
# grid_ir.tcl
# Static IR drop estimate of the placed grid
# =============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

set stage [env_or STAGE 7_place_timing]
open_stage $stage

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Macros draw the specification's fixed power. Logic toggles at the
# default activity until a workload is available.
set macro_power_mw {fakeram_256x64 2.5 fakeregfile_64x64 1.5}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] * 1e-3}]
    }
}
set_power_activity -global -activity $ir_activity
estimate_parasitics -placement

set report_dir $pnr_dir/reports
file mkdir $report_dir
report_power -corner $setup_corner > $report_dir/grid_power.txt

# -----------------------------------------------------------------------------
# Resistances
# -----------------------------------------------------------------------------
# The kit's technology LEF has no resistances. Sheet resistance is taken from
# the kit's per-micron figures at each layer's minimum width, and each cut from
# its via figure, both given in kilohms.
set tech [ord::get_db_tech]
set rc_file [open $rc_script]
set rc_text [read $rc_file]
close $rc_file
foreach line [split $rc_text \n] {
    if {[regexp {set_layer_rc -layer (M[0-9]) -resistance ([0-9.eE+-]+)} $line -> name kohm_per_um]} {
        set layer [$tech findLayer $name]
        $layer setResistance [expr {$kohm_per_um * 1e3 * [um [$layer getWidth]]}]
    }
    if {[regexp {set_layer_rc -via (V[0-9]) -resistance ([0-9.eE+-]+)} $line -> name kohm]} {
        [$tech findLayer $name] setResistance [expr {$kohm * 1e3}]
    }
}
foreach {name kohm_per_um} $power_layer_rc {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$kohm_per_um * 1e3 * [um [$layer getWidth]]}]
}

# -----------------------------------------------------------------------------
# Drop per rail
# -----------------------------------------------------------------------------
# The parent's bumps feed the M9 straps at the points that the sign-off
# configuration lists. They may stand in a file that the configuration
# includes, so each include is read in turn until the rail is found.
proc bump_points {net} {
    set pending [list $::project_dir/signoff/$::design_name.toml]
    set seen {}
    while {[llength $pending] > 0} {
        set path [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[lsearch -exact $seen $path] >= 0} {
            continue
        }
        lappend seen $path
        if {![file exists $path]} {
            fail "sign-off configuration $path not found"
        }
        set file [open $path]
        set text [read $file]
        close $file
        if {[regexp "sources\\.$net = \\\[(.*?)\n\\\]" $text -> body]} {
            return [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
        }
        foreach {match name} [regexp -all -inline -line {^include\s*=\s*"([^"]+)"} $text] {
            lappend pending $::project_dir/$name
        }
    }
    fail "no power sources for $net in the sign-off configuration or its includes"
}

set supply_volts 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply_volts -corner $setup_corner
set summary [open $report_dir/grid_ir.txt w]
foreach net {VDD VSS} {
    set sources $report_dir/grid_ir_sources_$net.csv
    set file [open $sources w]
    set count 0
    foreach {match x y} [bump_points $net] {
        puts $file "$x, $y, 2.0, [expr {$net eq "VDD" ? $supply_volts : 0.0}]"
        incr count
    }
    close $file
    if {$count == 0} {
        fail "no M9 source point for $net in the sign-off configuration"
    }
    set csv $report_dir/grid_ir_$net.csv
    analyze_power_grid -net $net -corner $setup_corner -vsrc $sources -voltage_file $csv
    set worst 0.0
    set file [open $csv]
    gets $file
    while {[gets $file line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply_volts - $voltage : $voltage}]
        set worst [expr {max($worst, $drop)}]
    }
    close $file
    set percent [expr {100.0 * $worst / $supply_volts}]
    set verdict [expr {$percent <= $ir_limit_pct ? "met" : "missed"}]
    puts $summary [format "%-4s drop %6.2f mV  %5.2f %%  limit %.1f %%  %s" $net [expr {$worst * 1e3}] $percent $ir_limit_pct $verdict]
    puts [format "grid: %s drop %.2f mV (%.2f%%), limit %.1f%% %s" $net [expr {$worst * 1e3}] $percent $ir_limit_pct $verdict]
}
close $summary
