# =============================================================================
# checks_netlist_inverter_swap.tcl
# Routed netlist with one logic inverter made a buffer
# =============================================================================
# expect: not proved

lassign $argv source_file damaged_file
set channel [open $source_file r]
set text [read $channel]
close $channel

# The first inverter of the table's logic keeps its pins and loses its
# inversion
if {![regexp -indices {INVx1_ASAP7_75t_R \\u_table\.} $text match]} {
    puts stderr "no table inverter in $source_file"
    exit 1
}
lassign $match first last
set text [string replace $text $first [expr {$first + 16}] BUFx2_ASAP7_75t_R]

set channel [open $damaged_file w]
puts -nonewline $channel $text
close $channel
puts "one table inverter made a buffer in $damaged_file"
