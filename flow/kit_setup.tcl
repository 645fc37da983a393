#!/usr/bin/env tclsh
# =============================================================================
# kit_setup.tcl
# ASAP7 views, cell lists and layer limits
# =============================================================================
#
# Usage: tclsh flow/kit_setup.tcl OUTPUT_DIR

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh kit_setup.tcl OUTPUT_DIR"
    exit 2
}
set out_dir [lindex $argv 0]
file mkdir $out_dir

proc fail {message} {
    puts stderr "kit_setup: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Platform
# -----------------------------------------------------------------------------
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir  [file join $platform lib NLDM]
set lef_dir  [file join $platform lef]

proc existing {path} {
    if {![file isfile $path]} {
        fail "missing kit file $path"
    }
    return [file normalize $path]
}

# -----------------------------------------------------------------------------
# Threshold flavours
# -----------------------------------------------------------------------------
# Synthesis maps to RVT and takes LVT only where a path needs it, because
# leakage weighs against the faster twin. The clock tree is LVT. SLVT is left
# out of every step, which meets the 25% cap by construction. A repair step
# that brings SLVT in must count it against the cap.
set vt_flavours {L R}
set vt_barred   SL
set slvt_cap    0.25

array set vt_name {L LVT R RVT SL SLVT}

# Liberty file stamps of the kit release in use
set lib_groups {
    SEQ    220123 plain
    INVBUF 220122 gz
    SIMPLE 211120 gz
    AO     211120 gz
    OA     211120 gz
}

proc corner_libs {corner} {
    global lib_dir lib_groups vt_flavours vt_name
    set files {}
    foreach vt $vt_flavours {
        foreach {group stamp kind} $lib_groups {
            set name "asap7sc7p5t_${group}_$vt_name($vt)_${corner}_nldm_${stamp}.lib"
            if {$kind eq "gz"} {
                append name .gz
            }
            lappend files [existing [file join $lib_dir $name]]
        }
    }
    return $files
}

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
# SS (0.63 V, 100 C) for setup and synthesis, FF for hold, TT for power.
set libs(ss) [corner_libs SS]
set libs(ff) [corner_libs FF]
set libs(tt) [corner_libs TT]

# -----------------------------------------------------------------------------
# Macro views
# -----------------------------------------------------------------------------
# Both macros have typical views only, so the same Liberty serves every corner.
set macros {fakeram_256x64 fakeregfile_64x64}
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
    lappend macro_libs [existing [file join $lib_dir $macro.lib]]
    lappend macro_lefs [existing [file join $lef_dir $macro.lef]]
}

set tech_lef [existing [file join $lef_dir asap7_tech_1x_201209.lef]]
set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs [existing [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]]
}
set cell_gds {}
foreach vt $vt_flavours {
    lappend cell_gds [existing [file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds]]
}
set rc_script [existing [file join $platform setRC.tcl]]

# -----------------------------------------------------------------------------
# Cell names
# -----------------------------------------------------------------------------
proc liberty_cells {path} {
    if {[string match *.gz $path]} {
        set channel [open "|gzip -dc $path"]
    } else {
        set channel [open $path]
    }
    set text [read $channel]
    close $channel
    return [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)} $text]
}

set cells {}
foreach path $libs(ss) {
    foreach {match name area} [liberty_cells $path] {
        lappend cells $name
        set cell_area($name) $area
    }
}
set cells [lsort -unique $cells]
if {[llength $cells] < 200} {
    fail "only [llength $cells] cells read from the SS libraries"
}

proc matching {pattern} {
    global cells
    set found [lsearch -all -inline -glob $cells $pattern]
    if {![llength $found]} {
        fail "pattern $pattern matches no cell of the kit"
    }
    return $found
}

# -----------------------------------------------------------------------------
# Don't-use list for the whole flow
# -----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and the other plain flops with a true Q or an
# asynchronous set and reset have none either. Falling-edge flops and their
# scan twins are barred because the design clocks on rising edges only. The
# fractional-drive cells are barred for pin access, as the platform does,
# except the HB delay cells, which hold repair may use.
set flow_patterns {
    DFFHQx4_*
    DFFLQx4_*
    DFFLQN*
    DFFASRHQN*
    SDFL*
    DHL*
    *x1p*_ASAP7_*
    *xp*_ASAP7_*
}
set flow_keep {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}

set dont_use {}
foreach pattern $flow_patterns {
    foreach cell [matching $pattern] {
        set kept 0
        foreach keep $flow_keep {
            if {[string match $keep $cell]} {
                set kept 1
            }
        }
        if {!$kept} {
            lappend dont_use $cell
        }
    }
}
set dont_use [lsort -unique $dont_use]

# -----------------------------------------------------------------------------
# Extra bars for synthesis
# -----------------------------------------------------------------------------
# Scan flops and latches come only from scan insertion, clock gates only from
# the cpc_clock_gate wrapper's own cell, and delay cells are left to hold repair.
set synth_patterns {SDFH* ICG* DLL* HB*}
set synth_keep     {ICGx1_ASAP7_75t_R}
set synth_dont_use {}
foreach pattern $synth_patterns {
    foreach cell [matching $pattern] {
        if {$cell ni $dont_use && $cell ni $synth_keep} {
            lappend synth_dont_use $cell
        }
    }
}
set synth_dont_use [lsort -unique $synth_dont_use]

# -----------------------------------------------------------------------------
# Clock tree cells
# -----------------------------------------------------------------------------
set clock_cells {}
foreach name {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f INVx4 INVx6 INVx8 INVx13} {
    set cell ${name}_ASAP7_75t_L
    if {$cell ni $cells} {
        fail "clock cell $cell is not in the kit"
    }
    if {$cell in $dont_use} {
        fail "clock cell $cell is on the don't-use list"
    }
    lappend clock_cells $cell
}
set clock_root_buffer BUFx16f_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Scan pairs
# -----------------------------------------------------------------------------
# Every flop that synthesis may use has a scan flop of the same flavour and
# drive, so the swap after the floorplan is one to one.
set scan_pairs {}
set scan_area  {}
foreach cell $cells {
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $cell match drive vt]} {
        if {$cell in $dont_use} {
            continue
        }
        set twin SDFH${drive}_ASAP7_75t_$vt
        if {$twin ni $cells} {
            fail "flop $cell has no scan twin $twin"
        }
        lappend scan_pairs $cell $twin
        lappend scan_area $cell [list $cell_area($cell) $cell_area($twin)]
    }
}
foreach cell $cells {
    if {[regexp {^DFF} $cell] && $cell ni $dont_use && $cell ni [dict keys $scan_pairs]} {
        fail "flop $cell may be used but has no scan twin"
    }
}

# -----------------------------------------------------------------------------
# Layer limits
# -----------------------------------------------------------------------------
# Signals route on M2 to M7 (M1 holds the cell pins); M8 and M9 carry power.
set channel [open $tech_lef]
set tech_text [read $channel]
close $channel
foreach layer {M1 M2 M4 M7 M8 M9} {
    if {![regexp "\nLAYER $layer\\s" $tech_text]} {
        fail "layer $layer is not in $tech_lef"
    }
}
set signal_min_layer M2
set signal_max_layer M7
set clock_min_layer  M4
set power_layers     {M8 M9}

# -----------------------------------------------------------------------------
# Tcl view
# -----------------------------------------------------------------------------
set lines {}
lappend lines "# Generated by flow/kit_setup.tcl from $platform"
foreach {key value} [list \
        platform          $platform \
        lib_ss            $libs(ss) \
        lib_ff            $libs(ff) \
        lib_tt            $libs(tt) \
        macro_names       $macros \
        macro_libs        $macro_libs \
        macro_lefs        $macro_lefs \
        tech_lef          $tech_lef \
        cell_lefs         $cell_lefs \
        cell_gds          $cell_gds \
        rc_script         $rc_script \
        vt_flavours       [lmap vt $vt_flavours {set vt_name($vt)}] \
        vt_barred         $vt_name($vt_barred) \
        slvt_cap          $slvt_cap \
        dont_use          $dont_use \
        synth_dont_use    $synth_dont_use \
        clock_cells       $clock_cells \
        clock_root_buffer $clock_root_buffer \
        scan_pairs        $scan_pairs \
        scan_area         $scan_area \
        tie_high          {TIEHIx1_ASAP7_75t_L H} \
        tie_low           {TIELOx1_ASAP7_75t_L L} \
        signal_min_layer  $signal_min_layer \
        signal_max_layer  $signal_max_layer \
        clock_min_layer   $clock_min_layer \
        power_layers      $power_layers \
        ] {
    lappend lines [format "set kit(%s) %s" $key [list $value]]
}
set channel [open [file join $out_dir kit.tcl] w]
puts $channel [join $lines \n]
close $channel

# -----------------------------------------------------------------------------
# Make view
# -----------------------------------------------------------------------------
set lines {}
lappend lines "# Generated by flow/kit_setup.tcl from $platform"
foreach {key value} [list \
        KIT_LIB_SS         $libs(ss) \
        KIT_LIB_FF         $libs(ff) \
        KIT_LIB_TT         $libs(tt) \
        KIT_MACRO_LIBS     $macro_libs \
        KIT_MACRO_LEFS     $macro_lefs \
        KIT_TECH_LEF       $tech_lef \
        KIT_CELL_LEFS      $cell_lefs \
        KIT_DONT_USE       $dont_use \
        KIT_SYNTH_DONT_USE $synth_dont_use \
        KIT_CLOCK_CELLS    $clock_cells \
        ] {
    lappend lines [format "%-18s := %s" $key [join $value]]
}
set channel [open [file join $out_dir kit.mk] w]
puts $channel [join $lines \n]
close $channel

# -----------------------------------------------------------------------------
# Plain lists
# -----------------------------------------------------------------------------
foreach {name values} [list \
        dont_use.txt       $dont_use \
        synth_dont_use.txt $synth_dont_use \
        clock_cells.txt    $clock_cells] {
    set channel [open [file join $out_dir $name] w]
    puts $channel [join $values \n]
    close $channel
}

puts [format "kit_setup: %d cells, %d barred, %d barred in synthesis, %d clock cells, %s Vt, %s barred" \
    [llength $cells] [llength $dont_use] [llength $synth_dont_use] [llength $clock_cells] \
    [join [lmap vt $vt_flavours {set vt_name($vt)}] +] $vt_name($vt_barred)]
