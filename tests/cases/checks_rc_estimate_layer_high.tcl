# =============================================================================
# checks_rc_estimate_layer_high.tcl
# RC estimate with M3 capacitance 8% high
# =============================================================================
# expect: layers differ from extraction by more than

lassign $argv source_file changed_file
set input [open $source_file r]
set output [open $changed_file w]
set changed 0
while {[gets $input line] >= 0} {
    if {[regexp {^(set_layer_rc -layer M3 .*-capacitance )([0-9.eE+-]+)(.*)$} $line -> head value tail]} {
        set line "$head[format %.5e [expr {1.08 * $value}]]$tail"
        incr changed
    }
    puts $output $line
}
close $input
close $output
if {$changed != 1} {
    puts stderr "expected one M3 capacitance in $source_file, found $changed"
    exit 1
}
puts "wrote $changed_file with the M3 capacitance 8% high"
