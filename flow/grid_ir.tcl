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
# Drop per rail
# -----------------------------------------------------------------------------
# The parent feeds the M9 straps, so sources sit on the top straps
set supply_volts 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply_volts -corner $setup_corner
set summary [open $report_dir/grid_ir.txt w]
foreach net {VDD VSS} {
    set csv $report_dir/grid_ir_$net.csv
    analyze_power_grid -net $net -corner $setup_corner -source_type STRAPS -voltage_file $csv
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
