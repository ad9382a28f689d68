# ------------------------------------------------------------------
# place_fences.tcl
# Fenced reduction placement, for comparison runs only
# ------------------------------------------------------------------

# Sourced by global_place.tcl in place of its global_placement when
# PLACE_VARIANT is phase or tap. Release builds leave it unset. The
# comparison of run r12 is in runs/r12_placement.rst.

# Variants
# phase holds each phase's reduction in its own column and the spine's
# cells on the spine band. tap holds the first stage of every phase in
# columns by tap group and the rest of the canceller on the spine band.
# The fences hold during global placement only.
if {$place_variant ni {phase tap}} {
    fail "unknown PLACE_VARIANT $place_variant"
}

proc fence {name boxes insts} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    set boxes_um [lmap box $boxes { format "%.3f %.3f %.3f %.3f" {*}$box }]
    puts [format "Fence %-8s %5d cells in %s" $name [llength $insts] [join $boxes_um ", "]]
}

set core [$block getCoreArea]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
lassign [block_property spine] spine_y0 spine_y1
set columns [split [block_property phase_columns] ,]
set cancel_x0 [lindex [lindex $columns 0] 0]
set cancel_x1 [lindex [lindex $columns end] 1]

# Canceller cells by label, fixed cells left out
set label_of [assign_labels]
set members [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || ![dict exists $label_of $name]} {
        continue
    }
    set label [dict get $label_of $name]
    if {[label_region $label] eq "canceller"} {
        dict lappend members $label $inst
    }
}

# Phase columns, split by the spine band
if {$place_variant eq "phase"} {
    for {set phase 0} {$phase < $phase_count} {incr phase} {
        lassign [lindex $columns $phase] x0 x1
        fence phase$phase [list [list $x0 $core_y0 $x1 $spine_y0] [list $x0 $spine_y1 $x1 $core_y1]] \
            [dict get $members phase$phase]
    }
    fence spine [list [list $cancel_x0 $spine_y0 $cancel_x1 $spine_y1]] [dict get $members spine]
}

# Tap groups. Tap j of every phase reads coefficient j and history entry
# j + 4 - p, so a group's coefficients, its history entries and its partial
# products stay within one column. The first tree compresses neighbouring
# rows, so its cells take the group that most of their inputs come from, up
# to the first stage registers. The spine's cells and the second stages
# read every column and go on a band round the spine, as tall as they need
# at the starting utilization.
if {$place_variant eq "tap"} {
    set group_count $phase_count
    set taps 0
    foreach inst [dict get $members spine] {
        if {[regexp {^tap_adapt\.tap\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> tap]} {
            set taps [expr {max($taps, $tap + 1)}]
        }
    }
    set tap_group [dict create]
    set frontier {}
    foreach label [dict keys $members] {
        foreach inst [dict get $members $label] {
            set name [string map {\\ ""} [$inst getName]]
            if {[regexp {^tap_adapt\.tap\[(\d+)\]} $name -> tap]} {
            } elseif {[regexp {^reference_history\.history\[(\d+)\]} $name -> bit]} {
                set tap [expr {$bit / 6 - 2}]
            } elseif {[regexp {^tap_adapt\.delayed\[(\d+)\]} $name -> bit]} {
                set tap [expr {$bit / 6 + 3}]
            } else {
                continue
            }
            set tap [expr {min(max($tap, 0), $taps - 1)}]
            dict set tap_group [$inst getName] [expr {$tap * $group_count / $taps}]
            lappend frontier $inst
        }
    }

    # First stage, level by level from the registers
    while {[llength $frontier] > 0} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach load [$net getITerms] {
                    set load_inst [$load getInst]
                    set load_name [$load_inst getName]
                    if {![dict exists $tap_group $load_name] && [dict exists $label_of $load_name] &&
                        [label_region [dict get $label_of $load_name]] eq "canceller" && ![$load_inst isFixed]} {
                        lappend next $load_inst
                    }
                }
            }
        }
        set frontier {}
        foreach inst [lsort -unique $next] {
            set votes [dict create]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
                    continue
                }
                set driver_name [[[$net getFirstOutput] getInst] getName]
                if {[dict exists $tap_group $driver_name]} {
                    dict incr votes [dict get $tap_group $driver_name]
                }
            }
            dict set tap_group [$inst getName] [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            if {![is_register $inst]} {
                lappend frontier $inst
            }
        }
    }

    set rest {}
    set rest_area 0.0
    foreach label [dict keys $members] {
        foreach inst [dict get $members $label] {
            if {$label eq "spine" || ![dict exists $tap_group [$inst getName]]} {
                dict unset tap_group [$inst getName]
                lappend rest $inst
                set rest_area [expr {$rest_area + [inst_area $inst]}]
            }
        }
    }
    set band_height [expr {$rest_area / ($start_utilization * ($cancel_x1 - $cancel_x0))}]
    set middle [expr {($spine_y0 + $spine_y1) / 2}]
    set band_y0 [expr {round(($middle - $band_height / 2) / 0.54) * 0.54 + fmod($core_y0, 0.54)}]
    set band_y1 [expr {2 * $middle - $band_y0}]

    # Columns as wide as their groups' cells, split by the band
    set group_area [lrepeat $group_count 0.0]
    set group_cells [lrepeat $group_count {}]
    dict for {name group} $tap_group {
        set inst [$block findInst $name]
        lset group_area $group [expr {[lindex $group_area $group] + [inst_area $inst]}]
        lset group_cells $group [concat [lindex $group_cells $group] [list $inst]]
    }
    set total_area [tcl::mathop::+ {*}$group_area]
    set x0 $cancel_x0
    for {set group 0} {$group < $group_count} {incr group} {
        set width [expr {($cancel_x1 - $cancel_x0) * [lindex $group_area $group] / $total_area}]
        set x1 [expr {$group == $group_count - 1 ? $cancel_x1 : round(($x0 + $width) / 0.054) * 0.054}]
        fence taps$group [list [list $x0 $core_y0 $x1 $band_y0] [list $x0 $band_y1 $x1 $core_y1]] \
            [lindex $group_cells $group]
        set x0 $x1
    }
    fence band [list [list $cancel_x0 $band_y0 $cancel_x1 $band_y1]] $rest
}

# The placer counts every blockage against each region's area (GPL-0301
# at 115 to 160%), so the macros' hard halos, over which the rows are cut
# anyway, are lifted while it runs and put back after it.
# With fences, the timing-driven passes kept 9,368 buffers (925 unfenced)
# and left a macro pin unconstrained, which stopped the stage. The placer
# therefore keeps none of its buffers while the canceller is fenced, and
# the resize stage repairs as it does unfenced.
set halos {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
    }
}

global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Both placers treat an inclusive region as exclusive: every cell that
# joins no group is kept out of it. The tree and repair buffers join none,
# and the fences cover the whole canceller, so the regions are removed
# once the arrangement is placed and the later legalisations start from
# it unfenced.
foreach box $halos {
    odb::dbBlockage_create $block {*}$box
}
foreach region [$block getRegions] {
    set outside 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            lassign [$inst getLocation] x y
            set inside 0
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    set inside 1
                }
            }
            incr outside [expr {!$inside}]
        }
        odb::dbGroup_destroy $group
    }
    puts "Fence [$region getName]: $outside cells placed outside"
    odb::dbRegion_destroy $region
}

