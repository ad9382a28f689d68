# ------------------------------------------------------------------
# global_place.tcl
# Timing-driven placement and scan chains by location
# ------------------------------------------------------------------

source [file join [file dirname [info script]] place_common.tcl]
set start [clock milliseconds]

load_stage 3_1_scan_swap.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Entry checks
# ------------------------------------------------------------------

check_constraints
check_macros
check_supply_pins

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind for the whole block. Every
# eight loads get their own, which placement puts beside them, so no
# constant net spans the die.
foreach {cell pin} [concat $tie_high_cell $tie_low_cell] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0.54 -max_fanout 8 $library/$cell/$pin
}

# The target density is the uniform one plus a few points, so the cells
# spread over the whole core and every phase column keeps room for the
# reduction wiring.
set place_density [expr {[gpl::get_global_placement_uniform_density] + 0.05}]
puts [format "Target density %.3f" $place_density]
set place_variant [expr {[info exists ::env(PLACE_VARIANT)] ? $::env(PLACE_VARIANT) : "none"}]
if {$place_variant eq "none"} {
    global_placement -timing_driven -density $place_density
} else {
    source [file join [file dirname [info script]] place_fences.tcl]
}
estimate_parasitics -placement
report_worst_slack -max -digits 1

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

source [file join [file dirname [info script]] spares.tcl]

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

set core_chain_count [expr {$chain_count - 1}]

# Chain 7 takes the clk_reg flops and chains 0 to 6 share the clk_core flops
# in equal parts, split into strips from west to east. Each chain runs as a
# serpentine through bands of its strip. SDFH has only QN, so every link
# inverts, which shift patterns allow for.
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set root [clock_root [$inst findITerm CLK]]
    switch $root {
        clk_core { lappend core_flops [list $inst $x $y] }
        clk_reg  { lappend register_flops [list $inst $x $y] }
        default  { fail "scan flop [$inst getName] has no clock port behind it ($root)" }
    }
}

set band [dbu 5.4]
proc serpentine {flops band} {
    set ordered {}
    set bands [dict create]
    foreach flop $flops {
        dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
    }
    set forward 1
    foreach key [lsort -integer [dict keys $bands]] {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {!$forward} {
            set row [lreverse $row]
        }
        set ordered [concat $ordered $row]
        set forward [expr {!$forward}]
    }
    return [lmap flop $ordered { lindex $flop 0 }]
}

set chains {}
set core_flops [lsort -integer -index 1 $core_flops]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set first [expr {$chain * $total / $core_chain_count}]
    set last  [expr {($chain + 1) * $total / $core_chain_count - 1}]
    lappend chains [serpentine [lrange $core_flops $first $last] $band]
}
lappend chains [serpentine $register_flops $band]

# A chain never ends on a synchronizer's first stage, whose output would
# then reach scan_out straight from an asynchronous input.
proc first_stage {inst} {
    set net [[$inst findITerm QN] getNet]
    set names [list [$inst getName] [$net getName]]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[string match INV* [[$load getMaster] getName]]} {
            lappend names [[[$load findITerm Y] getNet] getName]
        }
    }
    foreach name $names {
        if {[string match $::first_stage_pattern $name]} {
            return 1
        }
    }
    return 0
}

# Cells added after placement start at their port, inside the core, and
# are legalised with the rest in detailed placement.
proc place_at_port {inst bterm} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_out_gate_cell AND2x2_ASAP7_75t_L
set stitched {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    if {[llength $flops] < 2} {
        fail "scan chain $chain has [llength $flops] flops"
    }
    set index [expr {[llength $flops] - 1}]
    while {[first_stage [lindex $flops $index]]} {
        incr index -1
    }
    if {$index != [llength $flops] - 1} {
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set input_net [$scan_in getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $input_net
    }
    set previous $input_net
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    # The interface holds scan_out at 0 outside shift, so scan_en gates it.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate_cell] "scan_out_gate_$chain"]
    set output_net [odb::dbNet_create $block "scan_chain_out_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $output_net
    set tied_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $output_net
    place_at_port $gate $scan_out

    # The tied net keeps the port's name, so its buffer goes with it: the
    # netlist would otherwise drive scan_out twice.
    if {$tied_net ne "NULL"} {
        foreach iterm [$tied_net getITerms] {
            if {[$iterm isOutputSignal]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        odb::dbNet_destroy $tied_net
    }
    lappend stitched [llength $flops]
    puts [format "Scan chain %d: %4d flops, %s to %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# Chain outputs that used to be tied leave tie cells without loads.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && ($net eq "NULL" ||
            ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0))} {
            if {$net eq "NULL"} {
                odb::dbInst_destroy $inst
                break
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            break
        }
    }
}

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# Each switching port gets its own buffer. The chains changed the netlist
# under the estimate, so it is made again first.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# buffer_ports skips the inputs that the functional constraints hold by case
# analysis, so the test inputs get their buffers by name.
set test_inputs [list test_mode scan_en]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend test_inputs "scan_in\[$chain\]"
}
foreach port $test_inputs {
    set name [regsub -all {\W+} $port _]
    insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell [lindex $buffer_cell 0] \
        -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}
# The scan outputs are constant in functional mode, which buffer_ports
# skips, so each gets its buffer between its gate and the port by name.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set driver [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getName] ne "scan_out_gate_$chain"} {
        continue
    }
    insert_buffer -net scan_chain_out_$chain -buffer_cell [lindex $buffer_cell 0] \
        -buffer_name scan_out_${chain}_port_buffer -net_name scan_out_${chain}_buffered
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
            place_at_port $inst [lindex [$net getBTerms] 0]
            break
        }
    }
}
global_connect
check_supply_pins
check_constraints

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

estimate_parasitics -placement
set report [open $report_dir/3_2_global_place.rpt w]
puts $report "chains       $stitched"
puts $report "core_flops   [llength $core_flops]"
puts $report "reg_flops    [llength $register_flops]"
puts $report "spare_cells  $spare_count"
puts $report "wns_ps       [worst_slack_ps]"
puts $report "tns_ps       [tns_ps]"
close $report
report_worst_slack -max -digits 1
report_tns -max -digits 1

save_stage 3_2_global_place
stage_time global_place $start
