# =============================================================================
# synth.tcl
# gatesyn synthesis of jota_cpc at the SS corner
# =============================================================================
#
# Usage: gatesyn tools/synth.tcl KIT_DIR OUT_DIR TABLE_DEPTH SDC RTL_FILES...
# Run from the repository root.

lassign $argv kit_dir out_dir table_depth sdc_file
set rtl_files [lrange $argv 4 end]
if {![llength $rtl_files]} {
    error "usage: gatesyn tools/synth.tcl KIT_DIR OUT_DIR TABLE_DEPTH SDC RTL_FILES..."
}
source [file join $kit_dir kit.tcl]
file mkdir $out_dir [file join $out_dir reports]

# Pinned so that every run gives the same netlist in the same time
set_thread_count 4

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The standard cells come first because the first library sets the units
# (ps, fF). The macros' own views are in ns and pF.
read_liberty {*}$kit(lib_ss)
read_liberty {*}$kit(macro_libs)
set_dont_use [concat $kit(dont_use) $kit(synth_dont_use)]

read_lef -tech $kit(tech_lef)
read_lef -library {*}$kit(cell_lefs) {*}$kit(macro_lefs)
flow_source $kit(rc_script)

set_tie_cells -high $kit(tie_high) -low $kit(tie_low)

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------
# Registers stay one to one with the RTL and hold its own polarity, so the
# sign-off register comparison and the equivalence proof pair them by name.
set_design_rules -same_polarity -no_loops -keep_cells
set_register_policy keep
set_keep_registers

# Gates on synchronous resets only where a four-state netlist run would keep
# an unknown value after reset
set_reset_gates -where_needed

# Module borders stay so that counts and long paths can be told by module.
# The netlist is still written flat.
set_keep_hierarchy -all

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
read_rtl -top jota_cpc -parameter TABLE_DEPTH=$table_depth -unit_per_file {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synthesize -effort medium -stages [file join $out_dir stages]

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
set reports [file join $out_dir reports]
report_results                                  > [file join $reports results.txt]
report_cell_usage                               > [file join $reports cell_usage.txt]
report_cell_usage -flat                         > [file join $reports cell_usage_flat.txt]
report_design_area                              > [file join $reports area.txt]
report_estimate -path_count 4                   > [file join $reports estimate.txt]
report_checks -path_count 100000 -format end    > [file join $reports endpoints.txt]
report_checks -path_count 30                    > [file join $reports paths.txt]
report_check_types -violators                   > [file join $reports electrical.txt]
report_self_check                               > [file join $reports self_check.txt]

write_netlist -flat -paths [file join $out_dir jota_cpc.v]
write_register_record -flat [file join $out_dir registers.tsv]

# -----------------------------------------------------------------------------
# Equivalence reference
# -----------------------------------------------------------------------------
# The reference keeps the scan outputs. A netlist with stitched chains is
# compared against a second reference written without them.
write_reference -findings [file join $out_dir reference.findings] [file join $out_dir reference.v]
