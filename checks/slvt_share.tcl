# =============================================================================
# slvt_share.tcl
# Share of SLVT cells in a netlist
# =============================================================================

proc fail {message} {
    puts "slvt share: ERROR: $message"
    exit 1
}

if {[llength $argv] != 1} {
    fail "usage: slvt_share.tcl NETLIST"
}
set netlist [lindex $argv 0]
if {![file readable $netlist]} {
    fail "netlist $netlist is missing"
}

# The specification's cap, as a fraction of standard cells
set slvt_cap 0.25

# Taps, fillers and decaps carry no logic and are left out of the count
set physical_only {^(TAPCELL|FILLER|FILLERxp5|DECAP)}

# -----------------------------------------------------------------------------
# Count cells by flavour
# -----------------------------------------------------------------------------
set counts [dict create R 0 L 0 SL 0]
set physical 0
set channel [open $netlist r]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z0-9_]+)_ASAP7_75t_([A-Z]+)\s+\S} $line -> base flavour]} {
        continue
    }
    if {![dict exists $counts $flavour]} {
        close $channel
        fail "unknown flavour _$flavour in: [string trim $line]"
    }
    if {[regexp $physical_only $base]} {
        incr physical
        continue
    }
    dict incr counts $flavour
}
close $channel

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
    fail "no kit cells found in $netlist"
}
set share [expr {double([dict get $counts SL]) / $total}]

puts [format "slvt share: %d cells (RVT %d, LVT %d, SLVT %d), %d physical-only left out" \
    $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $physical]
puts [format "slvt share: %.2f%% SLVT, cap %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $slvt_cap}]]
if {$share > $slvt_cap} {
    fail [format "SLVT share %.2f%% is above the cap of %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $slvt_cap}]]
}
puts "slvt share: passed"
