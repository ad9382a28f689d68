# deliberate test bug: every spare cell of the control region is removed, tie cells and flops included
# ------------------------------------------------------------------
# spares_region_removed.tcl
# Database copy without the control region's spares
# ------------------------------------------------------------------

# Run as: IN_ODB=... OUT_ODB=... openroad -no_init -exit tests/faults/spares_region_removed.tcl
# The spare gates and tie cells are dont_touch, which the copy clears
# before it removes them.

set root_dir [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root_dir flow spare_plan.tcl]

set control_groups {}
foreach {group region x y core_flops reg_flops} $spare_groups {
    if {$region eq "control"} {
        lappend control_groups $group
    }
}

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    foreach group $control_groups {
        if {[string match spare_${group}_* [$inst getName]]} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
foreach group $control_groups {
    set net [$block findNet spare_${group}_tie_net]
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}
if {$removed == 0} {
    puts "ERROR: no spare cell of the control region in $::env(IN_ODB)"
    exit 1
}
puts "$removed spare cells of the control region removed"
write_db $::env(OUT_ODB)
