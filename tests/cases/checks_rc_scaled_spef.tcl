# =============================================================================
# checks_rc_scaled_spef.tcl
# Extracted SPEF with every capacitance tripled
# =============================================================================
# expect: differ from extraction by more than

lassign $argv source_file scaled_file
set input [open $source_file r]
set output [open $scaled_file w]
set changed 0
while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)} $line -> value unit]} {
        set line "*C_UNIT [expr {3.0 * $value}] $unit"
        incr changed
    }
    puts $output $line
}
close $input
close $output
if {$changed != 1} {
    puts stderr "expected one *C_UNIT line in $source_file, found $changed"
    exit 1
}
puts "wrote $scaled_file with capacitances tripled"
