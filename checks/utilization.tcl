# =============================================================================
# utilization.tcl
# Utilization of the core at first placement
# =============================================================================

proc fail {message} {
    puts "utilization: ERROR: $message"
    exit 1
}

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
    fail "database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {(CHECK_DB unset)}}] is missing"
}

# The specification's starting utilization, in percent. The band allows
# for the buffers that timing-driven placement adds.
set target_pct    56.0
set tolerance_pct 1.0

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no block in $::env(CHECK_DB)"
}
set scale [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Areas
# -----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $scale / $scale}]
if {$core_area <= 0.0} {
    fail "the core area is empty"
}

set cell_area  0.0
set macro_area 0.0
set unplaced   0
set cells      0
set macros     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$cells == 0} {
    fail "no standard cells in the database"
}
if {$unplaced > 0} {
    fail "$unplaced instances are not placed, so this is not a placement"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: core %.1f um2, %d cells %.1f um2, %d macros %.1f um2" \
    $core_area $cells $cell_area $macros $macro_area]
puts [format "utilization: %.2f%%, target %.1f%% within %.1f points" $utilization $target_pct $tolerance_pct]
if {abs($utilization - $target_pct) > $tolerance_pct} {
    fail [format "utilization %.2f%% is outside %.1f%% to %.1f%%" $utilization \
        [expr {$target_pct - $tolerance_pct}] [expr {$target_pct + $tolerance_pct}]]
}
puts "utilization: passed"
