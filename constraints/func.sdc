# =============================================================================
# func.sdc
# Mission-mode constraints for jota_cpc (ps, fF)
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk   -period 1120 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
# Mission mode keeps the reset synchronizers and clock gates in their
# functional setting, so the scan bypass paths are not timed here.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in mission mode, so flops capture their functional data.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Both macros have a typical view only, so their delays take a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Port groups
# -----------------------------------------------------------------------------
proc port_group {direction patterns} {
    get_ports -quiet -filter "direction == $direction" $patterns
}

set host_inputs   [port_group input  host_*]
set host_outputs  [port_group output host_*]
set l2_inputs     [port_group input  l2_*]
set l2_outputs    [port_group output l2_*]
set ahb_inputs    [port_group input  ahb_*]
set ahb_outputs   [port_group output ahb_*]
set test_inputs   [get_ports {test_mode scan_en}]
set reset_inputs  [get_ports {core_rst_n fabric_rst_n}]

# Chain 15 holds the fabric_clk flops and chains 0 to 14 the core_clk flops
set core_scan_in    [get_ports -quiet {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out   [get_ports -quiet {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set fabric_scan_in  [get_ports -quiet {scan_in[15]}]
set fabric_scan_out [get_ports -quiet {scan_out[15]}]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the clock source before that.
source /opt/signoff/sdc.tcl
set core_arrival   [at_mean_arrival core_clk]
set fabric_arrival [at_mean_arrival fabric_clk]

# Host link, west edge
set_input_delay  {*}$core_arrival -max 450 $host_inputs
set_input_delay  {*}$core_arrival -min 0   $host_inputs
set_output_delay {*}$core_arrival -max 450 $host_outputs
set_output_delay {*}$core_arrival -min 0   $host_outputs

# L2 channels, east edge
set_input_delay  {*}$core_arrival -max 560 $l2_inputs
set_input_delay  {*}$core_arrival -min 0   $l2_inputs
set_output_delay {*}$core_arrival -max 560 $l2_outputs
set_output_delay {*}$core_arrival -min 0   $l2_outputs

# AHB-Lite, south edge
set_input_delay  {*}$fabric_arrival -max 1100 $ahb_inputs
set_input_delay  {*}$fabric_arrival -min 0    $ahb_inputs
set_output_delay {*}$fabric_arrival -max 1100 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0    $ahb_outputs

# Test ports at 30% of the period of the domain that each chain belongs to
set_input_delay  {*}$core_arrival   -max 336 [concat $test_inputs $core_scan_in]
set_input_delay  {*}$core_arrival   -min 0   [concat $test_inputs $core_scan_in]
set_output_delay {*}$core_arrival   -max 336 $core_scan_out
set_output_delay {*}$core_arrival   -min 0   $core_scan_out
set_input_delay  {*}$fabric_arrival -max 750 $fabric_scan_in
set_input_delay  {*}$fabric_arrival -min 0   $fabric_scan_in
set_output_delay {*}$fabric_arrival -max 750 $fabric_scan_out
set_output_delay {*}$fabric_arrival -min 0   $fabric_scan_out

# -----------------------------------------------------------------------------
# Asynchronous reset inputs
# -----------------------------------------------------------------------------
# Both resets assert at any time and are synchronized by cpc_reset_sync. The
# input delays only anchor the paths to a clock.
set_input_delay {*}$core_arrival   0 [get_ports core_rst_n]
set_input_delay {*}$fabric_arrival 0 [get_ports fabric_rst_n]
# A reset pin is bounded to one core period to keep its wire short.
set_max_delay 1120 -ignore_clock_latency -from $reset_inputs
# A reset edge is not launched by either clock, so it has no hold check.
set_false_path -hold -from $reset_inputs

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------
# core_clk and fabric_clk are asynchronous. Every path between them ends in a
# cpc_sync first stage, or in held data that a synchronized toggle qualifies
# at least two destination edges later.

# Bounded to one core period, so held data settles before its qualifier
set_max_delay 1120 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The two edges have no fixed phase, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Bounded to one core period, so held data settles before its qualifier
set_max_delay 1120 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The two edges have no fixed phase, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
