#!/usr/bin/env tclsh
# =============================================================================
# eqcheck_prepare.tcl
# Inputs and job file for one equivalence run
# =============================================================================
#
# Usage: tclsh tools/eqcheck_prepare.tcl KIT_DIR JOB_DIR TOP REFERENCE STAGES NETLIST SCAN
#
# SCAN is 1 for a netlist with stitched chains: scan_en is held low and the
# scan outputs are taken off the netlist copy, as off the reference.

lassign $argv kit_dir job_dir top reference stages netlist scan
source [file join $kit_dir kit.tcl]

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

foreach path [list $reference $reference.boxes $netlist [file join $stages hints.lec]] {
    if {![file isfile $path]} {
        puts stderr "eqcheck_prepare: missing $path"
        exit 1
    }
}

# -----------------------------------------------------------------------------
# Inputs, one folder below the job
# -----------------------------------------------------------------------------
set in_dir [file join $job_dir in]
file delete -force $in_dir
file mkdir $in_dir
file copy $reference [file join $in_dir reference.v]
file copy $reference.boxes [file join $in_dir reference.v.boxes]
file copy $stages [file join $in_dir stages]

set text [read_text $netlist]
if {$scan} {
    set after_port  {(\mmodule\s+[^\s(]+\s*\([^;]*?),\s*scan_out\M}
    set first_port  {(\mmodule\s+[^\s(]+\s*\()\s*scan_out\s*,}
    set declaration {\n(\s*)output\s+\[15:0\]\s+scan_out\s*;}
    set header_done [expr {[regsub $after_port $text {\1} text] || [regsub $first_port $text {\1} text]}]
    if {!$header_done || ![regsub $declaration $text "\n\\1wire \[15:0\] scan_out;" text]} {
        puts stderr "eqcheck_prepare: scan_out not found in the ports of $netlist"
        exit 1
    }
}
write_text [file join $in_dir netlist.v] $text

# -----------------------------------------------------------------------------
# Job file
# -----------------------------------------------------------------------------
# Where the reference holds x or an undriven net, any value of the netlist
# may stand there; the findings of the reference say whether it does.
set golden_x free
foreach line [split [read_text [file rootname $reference].findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}

set liberty [join [lmap path [concat $kit(lib_ss) $kit(macro_libs)] {format '%s' $path}] ", "]
set constants [expr {$scan ? "scan_en: 0" : ""}]
set ignored [expr {$scan ? "'TAPCELL*', 'FILLER*', 'DECAP*'" : ""}]

set job [read_text [file join [file dirname [info script]] eqcheck.yaml]]
set job [string map [list @TOP@ $top @LIBERTY@ $liberty @GOLDEN_X@ $golden_x \
    @CONSTANTS@ $constants @IGNORED@ $ignored] $job]
write_text [file join $job_dir job.yaml] $job
puts "eqcheck_prepare: job in $job_dir, golden_x $golden_x, scan $scan"
