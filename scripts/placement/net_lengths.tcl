# ------------------------------------------------------------------
# net_lengths.tcl
# History and tap nets with their lengths, for the comparison
# ------------------------------------------------------------------

# Guide length: each guide box spans n GCells along its run and one
# across, so its wire is the long side less the short side.
proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + abs([$box dx] - [$box dy])}]
    }
    return [um $length]
}

proc pin_box {nets} {
    set xs {}
    set ys {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {$ok} {
                lappend xs $x
                lappend ys $y
            }
        }
    }
    return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# A register's output net and the nets behind buffers and inverters on it
proc output_tree {iterm} {
    set nets {}
    set queue [list [$iterm getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || $net in $nets} {
            continue
        }
        lappend nets $net
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [[$load getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

set groups {history tap}
foreach group $groups {
    dict set stats $group [dict create registers 0 nets 0 direct_guide 0.0 direct_guide_max 0.0 \
        tree_guide 0.0 tree_guide_max 0.0 tree_hpwl 0.0 tree_hpwl_max 0.0 direct_hpwl 0.0 direct_hpwl_max 0.0]
}
set detail [open $out.nets.tsv w]
puts $detail [join {group register nets direct_guide_um tree_guide_um direct_hpwl_um tree_hpwl_um} \t]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^reference_history\.history\[\d+\]} $name]} {
        set group history
    } elseif {[regexp {^tap_adapt\.tap\[\d+\]\.accumulator\[(\d+)\]} $name -> bit] && $bit >= 10} {
        set group tap
    } else {
        continue
    }
    set iterm [$inst findITerm QN]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm Q]
    }
    set nets [output_tree $iterm]
    set direct [lindex $nets 0]
    set direct_guide [guide_length $direct]
    set tree_guide 0.0
    foreach net $nets {
        set tree_guide [expr {$tree_guide + [guide_length $net]}]
    }
    set direct_hpwl [pin_box [list $direct]]
    set tree_hpwl [pin_box $nets]
    puts $detail [join [list $group $name [llength $nets] $direct_guide $tree_guide $direct_hpwl $tree_hpwl] \t]
    set s [dict get $stats $group]
    dict incr s registers
    dict incr s nets [llength $nets]
    foreach {key value} [list direct_guide $direct_guide tree_guide $tree_guide direct_hpwl $direct_hpwl tree_hpwl $tree_hpwl] {
        dict set s $key [expr {[dict get $s $key] + $value}]
        dict set s ${key}_max [expr {max([dict get $s ${key}_max], $value)}]
    }
    dict set stats $group $s
}
close $detail
foreach group $groups {
    set line "MEASURE nets_$group"
    dict for {key value} [dict get $stats $group] {
        append line [format " %s %.1f" $key $value]
    }
    puts $line
}
