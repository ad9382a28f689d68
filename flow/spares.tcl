# ------------------------------------------------------------------
# spares.tcl
# Spare gates and flops placed by the plan
# ------------------------------------------------------------------

# Sourced by global_place.tcl after global placement and before the scan
# chains are stitched, so the spare flops join the chains like any other.
source [file join [file dirname [info script]] spare_plan.tcl]

set block      [ord::get_db_block]
set db         [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core       [$block getCoreArea]

# Clock nets
# Spare flops hang on the port nets, so the tree stage moves them to the
# ungated column buffer of their place, never to a history branch or a gate.
set clock_nets [dict create \
    core [[$block findBTerm clk_core] getNet] \
    reg  [[$block findBTerm clk_reg] getNet]]
set scan_enable_net [[$block findBTerm scan_en] getNet]

proc spare_place {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set spare_count 0
set kept {}
foreach {group region x y core_flops reg_flops} $spare_groups {
    set center_x [dbu $x]
    set center_y [dbu $y]

    # Tie cell
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] spare_${group}_tie]
    set tie_net [odb::dbNet_create $block spare_${group}_tie_net]
    [$tie findITerm L] connect $tie_net
    spare_place $tie $center_x $center_y
    lappend kept $tie

    # Gates in a small stack of rows around the centre, legalised later
    set slot 0
    foreach {kind entry} $spare_gates {
        lassign $entry cell count
        set master [$db findMaster $cell]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            set offset_x [expr {(($slot % 4) - 2) * [dbu 0.648]}]
            set offset_y [expr {(($slot / 4) - 1) * $row_height}]
            spare_place $inst [expr {$center_x + $offset_x}] [expr {$center_y + $offset_y}]
            lappend kept $inst
            incr slot
            incr spare_count
        }
    }

    # Flops, D tied and SI tied until the chains are stitched, which take
    # their output nets
    set flop_master [$db findMaster $spare_flop_cell]
    set flop_slot 2
    foreach {domain count} [list core $core_flops reg $reg_flops] {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $flop_master spare_${group}_flop_${domain}_$index]
            [$inst findITerm D] connect $tie_net
            [$inst findITerm SI] connect $tie_net
            [$inst findITerm SE] connect $scan_enable_net
            [$inst findITerm CLK] connect [dict get $clock_nets $domain]
            [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_qn]
            spare_place $inst $center_x [expr {$center_y + $flop_slot * $row_height}]
            incr flop_slot
            incr spare_count
        }
    }
}
# Supplies first: global_connect skips cells marked dont_touch
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
puts [format "Spare cells: %d in %d groups" $spare_count [expr {[llength $spare_groups] / 6}]]
