# =============================================================================
# shift.sdc
# Scan shift constraints for jota_cpc (ps, fF)
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The tester shifts every chain at 100 MHz on both clock ports.
create_clock -name core_clk   -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

set_clock_uncertainty -setup 35 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
# The tester bypasses the reset synchronizers and forces the clock gates open,
# so every flop is clocked on each edge of its own clock.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is held on for the whole shift, so flops load from their chain.
set_case_analysis 1 [get_ports scan_en]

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

# Chain 15 holds the fabric_clk flops and chains 0 to 14 the core_clk flops
set core_inputs    [concat [port_group input {host_* l2_*}] [get_ports {core_rst_n test_mode scan_en}] \
                        [get_ports -quiet {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]]
set core_outputs   [concat [port_group output {host_* l2_*}] \
                        [get_ports -quiet {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]]
set fabric_inputs  [concat [port_group input ahb_*] [get_ports {fabric_rst_n}] [get_ports -quiet {scan_in[15]}]]
set fabric_outputs [concat [port_group output ahb_*] [get_ports -quiet {scan_out[15]}]]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every port, resets included, is driven and sampled by the tester at 30% of
# the shift period, counted from the mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set core_arrival   [at_mean_arrival core_clk]
set fabric_arrival [at_mean_arrival fabric_clk]

set_input_delay  {*}$core_arrival   -max 3000 $core_inputs
set_input_delay  {*}$core_arrival   -min 0    $core_inputs
set_output_delay {*}$core_arrival   -max 3000 $core_outputs
set_output_delay {*}$core_arrival   -min 0    $core_outputs

set_input_delay  {*}$fabric_arrival -max 3000 $fabric_inputs
set_input_delay  {*}$fabric_arrival -min 0    $fabric_inputs
set_output_delay {*}$fabric_arrival -max 3000 $fabric_outputs
set_output_delay {*}$fabric_arrival -min 0    $fabric_outputs

# A reset edge is asynchronous to both clocks and reaches only the first
# stage of its own synchronizer. Its wire is bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# Asynchronous to both clocks, so a hold check means nothing
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------
# The two clocks stay asynchronous in shift mode, because the tester may
# drive the two clock ports from separate sources. No chain crosses a domain,
# and the functional crossings end in cpc_sync first stages or held data.

# Bounded to one core mission period, as in mission mode
set_max_delay 1120 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The two edges have no fixed phase, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Bounded to one core mission period, as in mission mode
set_max_delay 1120 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The two edges have no fixed phase, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
