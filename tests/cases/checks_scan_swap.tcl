# =============================================================================
# checks_scan_swap.tcl
# Chain file with two flops of one chain swapped
# =============================================================================
# expect: chain 3 cycle

lassign $argv source_file damaged_file
set channel [open $source_file r]
set lines [split [read $channel] \n]
close $channel

# Flops 10 and 500 of chain 3 trade places in the file only
set start [lsearch -regexp $lines {^chain 3 }]
if {$start < 0} {
    puts stderr "no chain 3 in $source_file"
    exit 1
}
set first  [expr {$start + 1 + 10}]
set second [expr {$start + 1 + 500}]
set held [lindex $lines $first]
lset lines $first [lindex $lines $second]
lset lines $second $held

set channel [open $damaged_file w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "swapped [lindex $lines $second] and [lindex $lines $first] in chain 3"
