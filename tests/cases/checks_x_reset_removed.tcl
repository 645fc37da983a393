# =============================================================================
# checks_x_reset_removed.tcl
# RTL copy with the reset of l2_cpc_up removed
# =============================================================================
# expect: l2_cpc_up unknown

lassign $argv rtl_dir copy_dir
file delete -force $copy_dir
file mkdir $copy_dir
foreach path [glob $rtl_dir/*.sv] {
    file copy $path $copy_dir
}

set target $copy_dir/cpc_l2_port.sv
set channel [open $target r]
set text [read $channel]
close $channel

# The reset branch is the only place that clears l2_cpc_up
set removed [regsub -all -line {^\s*l2_cpc_up\s*<=\s*1'b0;\s*\n} $text "" text]
if {$removed != 1} {
    puts stderr "expected one reset of l2_cpc_up in $target, found $removed"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "removed the reset of l2_cpc_up in $target"
