# =============================================================================
# 4_grid.tcl
# Well taps and power grid
# =============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

open_stage 3_pins
run_hook grid_start

# -----------------------------------------------------------------------------
# Well taps
# -----------------------------------------------------------------------------
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo_x \
    -halo_width_y $macro_halo_y

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
set core [[block] getCoreArea]
set core_ly [um [$core yMin]]
set core_uy [um [$core yMax]]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70  -offset 0.300
set m6_pitch 5.40
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.80 -offset 1.000
# M8 and M9 carry only power, so their straps take the layers' widest wire,
# with six pairs to each bump pitch. Straps of 1.6 um at 21.6 um left 7.3% of
# drop at the east drain macros at sign-off, and 2.0 um at 10.8 um 3.1%.
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 7.20 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 7.20 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the via arrays within the kit's V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------
# Macro supply pins are M4 bars across the macro. M6 straps stay off the
# macros to leave that layer to west-east signals, so dense M5 straps over
# each macro rise to the M8 mesh through stacked vias where they cross it.
# The stacks leave only short M6 and M7 landing pads.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [expr {$macro_halo_x / 2}]
add_pdn_stripe -grid macros -layer M5 -width 0.504 -spacing 0.240 -pitch 2.88 -offset 0.600
add_pdn_connect -grid macros -layers {M4 M5}
# Four rows of cuts keep the stack's M6 pads below the deck's 640 nm limit
# on M6 height (M6.W.2); a full array under a 2 um M8 strap breaks it.
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

pdngen


run_hook grid_end
save_stage 4_grid
