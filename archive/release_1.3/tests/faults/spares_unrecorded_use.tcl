# deliberate test bug: one more spare gate takes a logic net on an input, and the record does not name it
# ------------------------------------------------------------------
# spares_unrecorded_use.tcl
# Change database copy with an unrecorded spare in use
# ------------------------------------------------------------------

# Run as: IN_ODB=... OUT_ODB=... RECORD=... openroad -no_init -exit tests/faults/spares_unrecorded_use.tcl
# The spare is the first gate of the control region that the record does
# not name; its input A goes to the output of the nearest logic flop.

set root_dir [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root_dir flow spare_plan.tcl]

set channel [open $::env(RECORD) r]
set named {}
foreach line [lrange [split [read $channel] \n] 1 end] {
    lappend named [lindex [split $line \t] 0]
}
close $channel

read_db $::env(IN_ODB)
set block [ord::get_db_block]

# Spare
set spare NULL
foreach {group region x y core_flops reg_flops} $spare_groups {
    if {$region ne "control"} {
        continue
    }
    foreach kind [dict keys $spare_gates] {
        set name spare_${group}_${kind}_0
        if {$name ni $named && [$block findInst $name] ne "NULL"} {
            set spare [$block findInst $name]
            break
        }
    }
    if {$spare ne "NULL"} {
        break
    }
}
if {$spare eq "NULL"} {
    puts "ERROR: every spare gate of the control region is named in $::env(RECORD)"
    exit 1
}

# Nearest logic flop
lassign [$spare getLocation] spare_x spare_y
set nearest ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $net]
    }
}
if {$nearest eq ""} {
    puts "ERROR: no logic flop in $::env(IN_ODB)"
    exit 1
}
set net [lindex $nearest 1]

# Connection, with dont_touch cleared as the change clears it
$spare setDoNotTouch 0
set iterm [$spare findITerm A]
$iterm disconnect
$iterm connect $net
puts "[$spare getName]/A on [$net getName]"
write_db $::env(OUT_ODB)
