# =============================================================================
# 11_finish.tcl
# Fill, final checks, final views and extracted timing
# =============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/hold_cells.tcl

set ::clock_tree_built 1
open_stage 10_hold_eco
run_hook finish_start

set report_dir $pnr_dir/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect

# -----------------------------------------------------------------------------
# Final checks
# -----------------------------------------------------------------------------
check_placement -verbose -report_file_name $report_dir/final_placement.rpt

# The wiring check is the router's own command, so it comes from the hook,
# which must leave its fault count behind.
unset -nocomplain ::wiring_faults
run_hook finish_checks
if {![info exists ::wiring_faults]} {
    fail "no wiring check ran"
}
if {$::wiring_faults > 0} {
    puts "finish: $::wiring_faults wiring faults"
}

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
run_hook finish_end
save_stage 11_finish
file copy -force $pnr_dir/11_finish.odb $pnr_dir/final.odb
file copy -force $pnr_dir/11_finish.def $pnr_dir/final.def
write_verilog $pnr_dir/final.v
puts "saved $pnr_dir/final.odb, final.def and final.v"

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
# The SPEF is read into each corner on its own. Read once for all corners,
# it left fast-corner hold a few ps away from sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $pnr_dir/final.spef
write_spef $spef_file
foreach corner $corners {
    read_spef -corner $corner $spef_file
}

set wns [worst_slack -max -corner $setup_corner]
set tns [total_negative_slack -max -corner $setup_corner]

# Hold comes from the ECO stage's session with the fast corner alone, on the
# same wires, since with both corners loaded hold at FF on port paths reads
# up to 7 ps away from sign-off's (layout record 13). Fill adds no signal wire.
set hold_summary $pnr_dir/reports/hold_eco_summary.txt
if {![file exists $hold_summary]} {
    fail "no hold summary in $hold_summary"
}
set channel [open $hold_summary]
set hold_text [read $channel]
close $channel
if {![regexp -line {^hold_wns_after_ps\s+(\S+)$} $hold_text all hold_wns]
    || ![regexp -line {^hold_tns_after_ps\s+(\S+)$} $hold_text all hold_tns]} {
    fail "no hold figures in $hold_summary"
}

set cell_area 0.0
set fill_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        continue
    }
    if {[string match FILLER* [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign [count_hold_cells] all_hold macro_hold padded_inputs macro_inputs

set core [[block] getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set summary [open $report_dir/final.txt w]
puts $summary [format "setup_corner        %s" $setup_corner]
puts $summary [format "wns_ps              %.1f" $wns]
puts $summary [format "tns_ps              %.1f" $tns]
puts $summary [format "hold_corner         %s" $hold_corner]
puts $summary [format "hold_wns_ps         %.1f" $hold_wns]
puts $summary [format "hold_tns_ps         %.1f" $hold_tns]
puts $summary [format "cell_area_um2       %.1f" $cell_area]
puts $summary [format "core_area_um2       %.1f" $core_area]
puts $summary [format "hold_cells          %d" $all_hold]
puts $summary [format "macro_hold_cells    %d" $macro_hold]
set hold_classes [count_hold_classes]
dict for {class count} $hold_classes {
    puts $summary [format "%-19s %d" hold_cells_$class $count]
}
puts $summary [format "macro_inputs_padded %d of %d" $padded_inputs $macro_inputs]
puts $summary [format "wiring_faults       %d" $::wiring_faults]
close $summary
puts [format "final timing: WNS %.1f ps, TNS %.1f ps at %s, hold WNS %.1f ps at %s, cells %.1f um2" \
    $wns $tns $setup_corner $hold_wns $hold_corner $cell_area]
puts [format "finish: %d hold cells, %d at macro inputs (%d of %d inputs padded)" \
    $all_hold $macro_hold $padded_inputs $macro_inputs]
puts "finish: hold cells by class, [join [lmap {class count} $hold_classes {format {%s %d} $class $count}] {, }]"

foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 20 \
        -fields {slew cap fanout} -digits 1 > $report_dir/final_setup_paths_$corner.txt
    report_clock_skew -corner $corner -digits 1 > $report_dir/final_clock_skew_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_design_area > $report_dir/final_area.txt
