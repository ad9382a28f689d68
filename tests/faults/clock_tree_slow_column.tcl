# deliberate test bug: the head buffer of the phase2 column becomes a hold-delay cell
# ------------------------------------------------------------------
# clock_tree_slow_column.tcl
# Database copy with one column clocked late
# ------------------------------------------------------------------

# Run as: IN_ODB=... OUT_ODB=... openroad -no_init -exit tests/faults/clock_tree_slow_column.tcl

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set head [$block findInst clock_column_phase2_head]
if {$head eq "NULL"} {
    puts "ERROR: no clock_column_phase2_head in $::env(IN_ODB)"
    exit 1
}
puts "[$head getName] [[$head getMaster] getName] becomes HB4xp67"
$head swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
write_db $::env(OUT_ODB)
