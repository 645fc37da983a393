# =============================================================================
# checks_utilization_no_macros.tcl
# First placement with every macro taken out
# =============================================================================
# expect: is outside

read_db $::env(SOURCE_DB)
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed == 0} {
    puts "no macros in $::env(SOURCE_DB)"
    exit 1
}
write_db $::env(DAMAGED_DB)
puts "removed $removed macros, wrote $::env(DAMAGED_DB)"
