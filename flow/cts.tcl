# ------------------------------------------------------------------
# cts.tcl
# Clock trunk, column trees and repair after the tree
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_common.tcl]
set start [clock milliseconds]

load_stage 3_4_detail_place.odb {SS FF}
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_range -clock $clock_layer_range
estimate_parasitics -placement

# ------------------------------------------------------------------
# Clock net helpers
# ------------------------------------------------------------------

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc sta_pin {iterm} {
    if {![info exists ::sta_pins($iterm)]} {
        set inst [$iterm getInst]
        set ::sta_pins($iterm) [get_pins -of_objects [get_cells [$inst getName]] \
            -filter "name == [[$iterm getMTerm] getName]"]
    }
    return $::sta_pins($iterm)
}

proc arrival_ps {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

# Buffers, and the tree builder's inverters that serve as dummy loads
proc is_clock_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match *INV* $master]}]
}

# Clock sinks below a net, through buffers and clock gates
proc tree_sinks {net} {
    set sinks {}
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst]} {
            set sinks [concat $sinks [tree_sinks [[$inst findITerm Y] getNet]]]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set sinks [concat $sinks [tree_sinks [[$inst findITerm GCLK] getNet]]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc mean_arrival_ps {iterms} {
    return [mean [lmap iterm $iterms { arrival_ps $iterm }]]
}

# One buffer ahead of a clock input pin, beside it
proc insert_clock_buffer {name cell input} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    lassign [$input getAvgXY] found x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set upstream [$input getNet]
    $input disconnect
    [$inst findITerm A] connect $upstream
    [$inst findITerm Y] connect $net
    $input connect $net
    return $inst
}

# Root buffer of the tree below a gate of registers, or nothing for a gate
# without a tree or with an SRAM among its clock pins
proc gated_root {gate} {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![is_clock_buffer [lindex $loads 0]]} {
        return ""
    }
    foreach sink [tree_sinks [[$gate findITerm GCLK] getNet]] {
        if {[[[$sink getInst] getMaster] isBlock]} {
            return ""
        }
    }
    return [lindex $loads 0]
}

# Mean arrival of a gate's registers against the mean of the other registers
proc gate_error_ps {gate} {
    return [expr {[mean_arrival_ps [tree_sinks [[$gate findITerm GCLK] getNet]]] - $::sink_mean}]
}

# ------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------

# One branch of the tree for each column of the floorplan: the table and
# delay regions together, then the five phase columns, the last one with
# the control region. Sinks join the column they are placed in.
set core [$block getCoreArea]
set column_names {table phase0 phase1 phase2 phase3 phase4}
set column_edges [list [um [$core xMin]]]
foreach column [split [block_property phase_columns] ,] {
    lappend column_edges [lindex $column 0]
}
lappend column_edges [um [$core xMax]]

proc column_of {x} {
    set index 0
    foreach edge [lrange $::column_edges 1 end-1] {
        if {$x < $edge} {
            break
        }
        incr index
    }
    return $index
}

# ------------------------------------------------------------------
# Clock gate placement
# ------------------------------------------------------------------

# The placer leaves many clock gates beside their enable logic, up to 20 um
# from their registers and often on a column edge. Each gate moves to the
# centre of its clock pins, so that its tree is compact and the gate joins
# the column of its registers.
set clock_net [[$block findBTerm clk_core] getNet]
set moved_gates 0
foreach iterm [$clock_net getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$sink isInputSignal]} {
            lassign [$sink getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $xs] == 0} {
        continue
    }
    set master [$gate getMaster]
    $gate setLocation [expr {round([mean $xs]) - [$master getWidth] / 2}] \
        [expr {round([mean $ys]) - [$master getHeight] / 2}]
    incr moved_gates
}
detailed_placement
puts "Clock gates placed at their clock pins: $moved_gates"

# ------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------

# The clock enters on the west edge at mid-height. The trunk runs along the
# spine to the middle of the canceller, splits there into a west and an east
# half, and each half feeds three column buffers. Every column therefore sees
# five trunk stages and about the same length of wire.
set trunk_cell  BUFx12f_ASAP7_75t_L
set trunk_y     [expr {([$core yMin] + [$core yMax]) / 2}]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_y     [expr {[$core yMin] + round(double($trunk_y - [$core yMin]) / $row_height) * $row_height}]

proc add_clock_buffer {name x input_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::trunk_cell]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] $::trunk_y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    return $net
}

set column_centers {}
for {set index 0} {$index < [llength $column_names]} {incr index} {
    lappend column_centers [expr {([lindex $column_edges $index] + [lindex $column_edges [expr {$index + 1}]]) / 2}]
}
set west_center [mean [lrange $column_centers 0 2]]
set east_center [mean [lrange $column_centers 3 5]]
set trunk_center [expr {($west_center + $east_center) / 2}]

set entry_net   [add_clock_buffer clock_trunk_entry [expr {[um [$core xMin]] + 1.0}] $clock_net]
set repeat_net  [add_clock_buffer clock_trunk_repeater [expr {$trunk_center / 2}] $entry_net]
set center_net  [add_clock_buffer clock_trunk_center $trunk_center $repeat_net]
set west_net    [add_clock_buffer clock_trunk_west $west_center $center_net]
set east_net    [add_clock_buffer clock_trunk_east $east_center $center_net]

# Each column has a head buffer, which feeds its column buffer, its gate
# bands and its history branch.
set head_nets   {}
set column_nets {}
foreach name $column_names center $column_centers index {0 1 2 3 4 5} {
    set half_net [expr {$index < 3 ? $west_net : $east_net}]
    set head_net [add_clock_buffer clock_column_${name}_head $center $half_net]
    lappend head_nets $head_net
    lappend column_nets [add_clock_buffer clock_column_$name $center $head_net]
}

# Register clock pins move from the port net to the buffer of their column.
# Clock gates are collected by column and get branches of their own.
# The reference history launches the longest paths, into the first
# reduction stage of every phase, and in r06 it was clocked up to 50 ps
# after those loads. Its registers take a branch of their own in each
# column, which joins the column ahead of the column buffer once the tree
# is balanced, so they are clocked ahead of their loads by design.
set history_pattern {reference_history.history*}
set history_nets [dict create]
set moved [lrepeat [llength $column_names] 0]
set gates_of [dict create]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "clock_trunk_entry"} {
        continue
    }
    set box [$inst getBBox]
    set index [column_of [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict lappend gates_of $index $iterm
        continue
    }
    if {[string match $history_pattern [$inst getName]]} {
        if {![dict exists $history_nets $index]} {
            set half_net [expr {$index < 3 ? $west_net : $east_net}]
            dict set history_nets $index [add_clock_buffer clock_history_[lindex $column_names $index] \
                [lindex $column_centers $index] $half_net]
        }
        $iterm disconnect
        $iterm connect [dict get $history_nets $index]
        continue
    }
    $iterm disconnect
    $iterm connect [lindex $column_nets $index]
    lset moved $index [expr {[lindex $moved $index] + 1}]
}
foreach name $column_names count $moved {
    puts [format "Column %-7s %5d register clock pins" $name $count]
}
dict for {index net} $history_nets {
    puts [format "Column %-7s %5d history clock pins" [lindex $column_names $index] [expr {[llength [$net getITerms]] - 1}]]
}

# The gates of a column are split into bands of at most eight by height,
# each with its own buffer beside the column buffer. A band, a gate and the
# root of its gated tree take about as long as the column buffer and the
# upper levels of the column tree, so the band buffers hang on the head
# net. They join it after the tree is built, since the tree builder would
# take them for sinks, and wait on the half trunk until then.
set gate_band_size 8
set gate_nets  {}
set gate_heads {}
dict for {index iterms} $gates_of {
    set name [lindex $column_names $index]
    set half_net [expr {$index < 3 ? $west_net : $east_net}]
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}
    }}} $iterms]
    set bands [expr {int(ceil([llength $sorted] / double($gate_band_size)))}]
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * [llength $sorted] / $bands}]
        set last [expr {($band + 1) * [llength $sorted] / $bands - 1}]
        set members [lrange $sorted $first $last]
        set gate_net [add_clock_buffer clock_gates_${name}_$band [lindex $column_centers $index] $half_net]
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $gate_net
        }
        lappend gate_nets $gate_net
        lappend gate_heads [lindex $head_nets $index]
    }
    puts [format "Column %-7s %5d clock gates in %d bands" $name [llength $iterms] $bands]
}

# Trunk wires at twice the spacing on the clock layers. At twice the width
# as well, their jogs and via landings on M4 and M5 broke the
# rectangle-only rule, and the router could not clear them (r06).
set trunk_widths   {}
set trunk_spacings {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    set factor [expr {$name in {M4 M5 M6 M7} ? 2 : 1}]
    lappend trunk_widths   $name [um [$layer getWidth]]
    lappend trunk_spacings $name [expr {$factor * [um [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $trunk_widths -spacing $trunk_spacings
foreach net [concat $entry_net $repeat_net $center_net $west_net $east_net] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# ------------------------------------------------------------------
# Column trees
# ------------------------------------------------------------------

# Gated nets of more than one register get a tree below their gate, so each
# gate drives one buffer and the registers see that buffer's slew. The tree
# builder takes the names as one string, escapes and all.
set gated_trees {}
foreach gate_net $gate_nets {
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isInputSignal]} {
            set gated_net [[[$iterm getInst] findITerm GCLK] getNet]
            if {[llength [$gated_net getITerms]] > 2} {
                lappend gated_trees [$gated_net getName]
            }
        }
    }
}

set tree_cell BUFx12f_ASAP7_75t_L
clock_tree_synthesis \
    -clk_nets [join [concat [lmap net [concat $column_nets [dict values $history_nets]] { $net getName }] \
        $gated_trees clk_reg] " "] \
    -root_buf $tree_cell \
    -buf_list [list BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L $tree_cell] \
    -sink_clustering_enable \
    -repair_clock_nets
foreach gate_net $gate_nets head_net $gate_heads {
    set input [[[$gate_net getFirstOutput] getInst] findITerm A]
    $input disconnect
    $input connect $head_net
}
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
stage_time "cts tree" $start

# ------------------------------------------------------------------
# Clock gate drive
# ------------------------------------------------------------------

# A gate that drives an SRAM clock pin alone has no tree below it. The
# smallest ICG reached 120 ps of slew at SS there, so each gate takes the
# smallest size that keeps its sinks' clock slew at SS under 80 ps (about
# 55 ps at TT).
proc sink_slew_ps {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
        }
    }
    return $worst
}

set gate_cells {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set gate_slew_limit 80.0
foreach gate_net $gate_nets {
    foreach iterm [$gate_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set gate [$iterm getInst]
        set gated_net [[$gate findITerm GCLK] getNet]
        foreach cell $gate_cells {
            $gate swapMaster [[ord::get_db] findMaster $cell]
            set slew [sink_slew_ps $gated_net]
            if {$slew <= $gate_slew_limit} {
                break
            }
        }
        puts [format "%-48s %-20s clock slew %5.1f ps" [$gate getName] $cell $slew]
    }
}

# A new size drops the estimated wires of the gate's nets
estimate_parasitics -placement

# ------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------

# The registers of each column are held to the latest column. A column more
# than 8 ps early gets a buffer between its head and its column buffer for
# about every 22 ps, so that its gates keep their timing, and the last one
# is sized down pass by pass. A BUFx12f adds about 16 ps at SS, and the
# smaller sizes more.
set delay_cells {
    BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
}
set column_delays [dict create]
for {set pass 1} {$pass <= 8} {incr pass} {
    set column_means [lmap net $column_nets { mean_arrival_ps [tree_sinks $net] }]
    set latest [tcl::mathfunc::max {*}$column_means]
    set changes 0
    foreach net $column_nets name $column_names column_mean $column_means {
        set error [expr {$column_mean - $latest}]
        puts [format "Pass %d column %-7s %6.1f ps from the latest" $pass $name $error]
        if {[dict exists $column_delays $name]} {
            set delay [lindex [dict get $column_delays $name] end]
            set size [lsearch $delay_cells [[$delay getMaster] getName]]
            if {$error < -3.0 && $size < [llength $delay_cells] - 1} {
                $delay swapMaster [[ord::get_db] findMaster [lindex $delay_cells [expr {$size + 1}]]]
                incr changes
            } elseif {$error > 3.0 && $size > 0} {
                $delay swapMaster [[ord::get_db] findMaster [lindex $delay_cells [expr {$size - 1}]]]
                incr changes
            }
        } elseif {$error < -8.0} {
            set count [expr {max(1, round(-$error / 22.0))}]
            for {set index 1} {$index <= $count} {incr index} {
                set input [[[$net getFirstOutput] getInst] findITerm A]
                dict lappend column_delays $name [insert_clock_buffer clock_column_${name}_delay$index \
                    [lindex $delay_cells 0] $input]
            }
            incr changes
        }
    }
    if {$changes == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
dict for {name delays} $column_delays {
    puts "Column $name delay buffers [lmap delay $delays { [$delay getMaster] getName }]"
}

# The gates are then held to the mean of the other registers. The bands
# bring them early, and the root buffer of each gated tree is sized down a
# step at a time until its registers meet the mean. The sizes are ordered
# by the delay they add to a tap's tree at SS (up to about 22 ps). A gate
# still early at the smallest root gets a buffer ahead of its clock pin
# (16 to 28 ps) and starts again from the largest root. Gates of SRAM
# clock pins keep their size, since sign-off times each SRAM path with its
# own clock arrival. A gate whose next step would return it to a size it
# has held takes the size that came nearest the mean and keeps it, because
# the other gates move the mean by a picosecond or two and such a gate would
# otherwise step back and forth (four gates did until the pass limit, r10).
set ungated [concat {*}[lmap net $column_nets { tree_sinks $net }]]
set root_cells {
    BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
    BUFx5_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L
}
set tuned_gates {}
foreach gate_net $gate_nets {
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isInputSignal] && [gated_root [$iterm getInst]] ne ""} {
            lappend tuned_gates [$iterm getInst]
        }
    }
}
set sizes_held [dict create]
set best_size   [dict create]
set settled     [dict create]
for {set pass 1} {$pass <= 20} {incr pass} {
    set sink_mean [mean_arrival_ps $ungated]
    set changes 0
    set delayed 0
    set held 0
    foreach gate $tuned_gates {
        set name [$gate getName]
        if {[dict exists $settled $name]} {
            continue
        }
        set root [gated_root $gate]
        set size [lsearch $root_cells [[$root getMaster] getName]]
        if {$size < 0} {
            continue
        }
        set error [gate_error_ps $gate]
        dict lappend sizes_held $name $size
        if {![dict exists $best_size $name] || abs($error) < [lindex [dict get $best_size $name] 1]} {
            dict set best_size $name [list $size [expr {abs($error)}]]
        }

        set next $size
        if {$size == [llength $root_cells] - 1 && $error < -6.0} {
            set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
            if {[string match *_delay [[$driver getInst] getName]]} {
                continue
            }
            insert_clock_buffer ${name}_delay [lindex $root_cells 0] [$gate findITerm CLK]
            $root swapMaster [[ord::get_db] findMaster [lindex $root_cells 0]]
            dict unset sizes_held $name
            dict unset best_size $name
            incr delayed
            continue
        } elseif {$error < -2.0 && $size < [llength $root_cells] - 1} {
            set next [expr {$size + 1}]
        } elseif {$error > 2.0 && $size > 0} {
            set next [expr {$size - 1}]
        }
        if {$next == $size} {
            continue
        }

        # Settle at the best size seen rather than step back
        if {$next in [dict get $sizes_held $name]} {
            set next [lindex [dict get $best_size $name] 0]
            dict set settled $name $next
            incr held
            if {$next == $size} {
                continue
            }
        }
        $root swapMaster [[ord::get_db] findMaster [lindex $root_cells $next]]
        incr changes
    }
    if {$delayed > 0} {
        detailed_placement
    }
    estimate_parasitics -placement
    puts "Root sizing pass $pass: $changes steps, $delayed delay buffers, $held gates settled"
    if {$changes + $delayed == 0} {
        break
    }
}
set root_passes [expr {min($pass, 20)}]
if {$changes + $delayed > 0} {
    puts "Root sizing stopped at the pass limit with $changes steps left"
}
set sink_mean [mean_arrival_ps $ungated]
foreach gate $tuned_gates {
    puts [format "%-48s %-20s %5.1f ps from the mean" [$gate getName] \
        [[[gated_root $gate] getMaster] getName] [gate_error_ps $gate]]
}
detailed_placement
estimate_parasitics -placement
set all_sinks [concat {*}[lmap net [concat $column_nets $gate_nets] { tree_sinks $net }]]

# The history branches join the head of their column through one buffer,
# so that they lead the column by about the same time whatever delay its
# own registers were given.
dict for {index net} $history_nets {
    set input [[[$net getFirstOutput] getInst] findITerm A]
    $input disconnect
    $input connect [lindex $head_nets $index]
    insert_clock_buffer [[$input getInst] getName]_delay $trunk_cell $input
}
detailed_placement
estimate_parasitics -placement

set history_sinks [concat {*}[lmap net [dict values $history_nets] { tree_sinks $net }]]
if {[llength $history_sinks] > 0} {
    puts [format "History clock pins %d, mean arrival %.1f ps at SS, %.1f ps ahead of the other clock pins" \
        [llength $history_sinks] [mean_arrival_ps $history_sinks] \
        [expr {[mean_arrival_ps $all_sinks] - [mean_arrival_ps $history_sinks]}]]
}
set values [lmap iterm $all_sinks { arrival_ps $iterm }]
puts [format "Clock pins of clk_core at SS: %.1f to %.1f ps, mean %.1f ps" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]

stage_time "cts balance" $start

# ------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------

# The port budgets count from the mean register arrival from here on
set ::clock_tree_built 1
read_constraints
release_scan_enable
set before [timing_figures]

# ------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------

set setup_margin 10
set hold_margin  10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 70
stage_time "cts setup repair" $start
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
stage_time "cts hold repair" $start
detailed_placement
check_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

proc clock_pin_slew_ps {} {
    set worst 0.0
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    return [format "%.1f" $worst]
}

set figures [dict create]
dict for {key value} $before {
    if {[string match setup* $key] || [string match hold* $key]} {
        dict set figures before_repair_$key $value
    }
}
set figures [dict merge $figures [timing_figures] [design_area_figures]]
dict set figures clock_pin_slew_ss_ps [clock_pin_slew_ps]
set clock_buffers 0
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {[is_clock_buffer $inst] && $output ne "NULL" && [$output getNet] ne "NULL" &&
        [[$output getNet] getSigType] eq "CLOCK"} {
        incr clock_buffers
    }
}
dict set figures clock_buffers $clock_buffers
dict set figures root_sizing_passes $root_passes
dict set figures root_gates_settled [dict size $settled]
set report_file [write_stage_report 4_1_cts $figures]
append_timing_reports $report_file

save_stage 4_1_cts
stage_time cts $start
