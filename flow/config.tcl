# =============================================================================
# config.tcl
# Layout flow settings of jota_cpc
# =============================================================================

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# -----------------------------------------------------------------------------
# Design and folders
# -----------------------------------------------------------------------------
set design_name  jota_cpc
set flow_dir     [file dirname [file normalize [info script]]]
set project_dir  [file dirname $flow_dir]
set build_dir    [file normalize [env_or BUILD $project_dir/build]]
set netlist      [env_or NETLIST $build_dir/synth/$design_name.v]
set sdc_file     [env_or SDC $project_dir/constraints/func.sdc]
set pnr_dir      [file normalize [env_or PNR_DIR $build_dir/pnr]]
set kit_out_dir  $build_dir/kit
set threads      8

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------
# The kit set-up step writes the libraries, cell lists and layer limits
set kit_file $kit_out_dir/kit.tcl
if {![file exists $kit_file]} {
    error "kit set-up $kit_file is missing; build the kit target first"
}
source $kit_file

set platform_dir   $kit(platform)
set tech_lef       $kit(tech_lef)
set cell_lefs      $kit(cell_lefs)
set macro_masters  $kit(macro_names)
set macro_lefs     $kit(macro_lefs)
set macro_libs     $kit(macro_libs)
set corner_libs    [dict create ss $kit(lib_ss) ff $kit(lib_ff)]
set corners        {ss ff}
set setup_corner   ss
set hold_corner    ff
set rc_script      $kit(rc_script)
set rc_estimate    [env_or RC_ESTIMATE $flow_dir/rc_estimate.tcl]
set dont_use_cells $kit(dont_use)
set scan_pairs     $kit(scan_pairs)

set site_name      asap7sc7p5t
set row_height     0.270
set site_width     0.054
set tap_master     TAPCELL_ASAP7_75t_R
set tap_distance   25

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
set signal_layers    $kit(signal_min_layer)-$kit(signal_max_layer)
set clock_layers     $kit(clock_min_layer)-$kit(signal_max_layer)
set top_signal_layer $kit(signal_max_layer)
set pin_layers_hor   {M4 M6}
set pin_layers_ver   {M5 M7}

# Extraction values for the power-only layers, which the kit's RC set lacks
set power_layer_rc   {M8 8.4e-3 M9 8.9e-3}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set target_utilization 0.56
set core_aspect        1.5
set core_margin_x      1.08
set core_margin_y      1.08

# Outline frozen with the RTL: 3,530 sites by 1,059 rows (190.620 x 285.930 um).
# The sizing from the netlist is still printed, so a drift shows in the log.
set frozen_site_count  3530
set frozen_row_count   1059

# Hold buffers expected on each macro data input, at the kit's smallest buffer
set hold_buffers_per_input 5
set hold_buffer_master     BUFx2_ASAP7_75t_R

# Macro halo (um); rows inside it are cut
set macro_halo_x       1.08
set macro_halo_y       1.08

# -----------------------------------------------------------------------------
# Pins by edge
# -----------------------------------------------------------------------------
set pin_edges {
    left   {host_*}
    right  {l2_*}
    bottom {ahb_* core_clk fabric_clk core_rst_n fabric_rst_n test_mode scan_*}
}
set pin_corner_keepout 4.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chain_count   16
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set clock_ports        {core_clk fabric_clk}
set scan_buffer_master BUFx4_ASAP7_75t_R
set scan_buffer_fanout 40

# Synchronizer first stages keep their plain flop, so that no chain ends
# on a capture from another domain. Regular expressions on instance names,
# whose brackets may carry an escape.
set sync_first_stage_patterns [env_or SYNC_FIRST_STAGES {
    {(^|[./])sync_first([^A-Za-z0-9_]|$)}
}]

# -----------------------------------------------------------------------------
# Placement and timing
# -----------------------------------------------------------------------------
set place_density      0.62
set placed_margin_ps   26

# -----------------------------------------------------------------------------
# Power grid estimate
# -----------------------------------------------------------------------------
set ir_activity        0.2
set ir_limit_pct       3.0
