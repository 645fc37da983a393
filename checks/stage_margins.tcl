# =============================================================================
# stage_margins.tcl
# Setup margin of each layout stage
# =============================================================================

proc fail {message} {
    puts "stage margins: ERROR: $message"
    incr ::errors
}

set errors 0
if {[llength $argv] != 1} {
    puts "stage margins: ERROR: usage: stage_margins.tcl PNR_DIR"
    exit 1
}
set pnr_dir [lindex $argv 0]

# Stage database and the timing summary that the stage writes. A stage
# whose database exists must have its summary, and no older.
set stages {
    7_place_timing  place_timing.txt
    8_clock_tree    tree_timing.txt
    9_global_route  route_timing.txt
    10_detail_route detail_timing.txt
}

# The specification's placed margin: the tree margin of -23 ps less the
# largest loss from placement to the tree that the layouts have shown.
set placed_margin_ps 26.0

# -----------------------------------------------------------------------------
# Summaries
# -----------------------------------------------------------------------------
proc read_summary {path} {
    set values {}
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^\s*([A-Za-z0-9_]+)\s+(\S+)\s*$} $line -> key value]} {
            close $channel
            return -code error "unreadable line in $path: $line"
        }
        dict set values $key $value
    }
    close $channel
    return $values
}

set checked {}
set summaries {}
foreach {stage report} $stages {
    set database $pnr_dir/$stage.odb
    set path $pnr_dir/reports/$report
    if {[file exists $database] && ![file exists $path]} {
        fail "$stage has a database but no summary $path"
        continue
    }
    if {[file exists $database] && [file mtime $path] < [file mtime $database]} {
        fail "$path is older than $database"
    }
    if {[file exists $path]} {
        lappend summaries $stage $path
    }
}

# Summaries of stages that the table does not name yet are checked as well
foreach path [lsort [glob -nocomplain $pnr_dir/reports/*_timing.txt]] {
    if {[lsearch -exact $summaries $path] < 0} {
        lappend summaries [file rootname [file tail $path]] $path
    }
}
if {[llength $summaries] == 0} {
    puts "stage margins: ERROR: no stage timing summaries under $pnr_dir/reports"
    exit 1
}

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------
puts [format "stage margins: %-18s %-6s %10s %10s  %s" stage corner "WNS (ps)" "margin" verdict]
foreach {stage path} $summaries {
    if {[catch {read_summary $path} values]} {
        fail $values
        continue
    }
    set margin_keys [lsearch -all -inline -glob [dict keys $values] *margin_ps]
    if {![dict exists $values wns_ps] || ![dict exists $values corner] || [llength $margin_keys] != 1} {
        fail "$path lacks corner, wns_ps or exactly one margin"
        continue
    }
    set wns [dict get $values wns_ps]
    set margin [dict get $values [lindex $margin_keys 0]]
    if {![string is double -strict $wns] || ![string is double -strict $margin]} {
        fail "$path has WNS $wns and margin $margin"
        continue
    }
    if {$stage eq "7_place_timing" && abs($margin - $placed_margin_ps) > 0.05} {
        fail "placement is held to $margin ps, the specification's margin is $placed_margin_ps ps"
    }
    set verdict [expr {$wns >= $margin ? "met" : "missed"}]
    puts [format "stage margins: %-18s %-6s %10.1f %10.1f  %s" $stage [dict get $values corner] $wns $margin $verdict]
    if {$verdict ne "met"} {
        fail [format "%s WNS %.1f ps is below its margin of %.1f ps" $stage $wns $margin]
    }
}

if {$errors > 0} {
    puts "stage margins: $errors faults"
    exit 1
}
puts "stage margins: passed"
