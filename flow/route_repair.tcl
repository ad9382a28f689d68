# ------------------------------------------------------------------
# route_repair.tcl
# Electrical and timing repair on the routed database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_common.tcl]
set start [clock milliseconds]

read_corner_libs {SS FF}
read_db $build_dir/5_2_detail_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_range -clock $clock_layer_range

# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

proc placement_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getPlacementStatus]]
    }
    return $snapshot
}

# Signal nets of cells that are new, resized or moved since a snapshot. A
# swap between the LVT and SLVT flavours of one cell keeps its pins, so its
# nets keep their wires.
proc changed_nets {snapshot} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name]} {
            lassign [dict get $snapshot $name] master location
            set before [regsub {_(L|SL)$} $master {}]
            set after  [regsub {_(L|SL)$} [[$inst getMaster] getName] {}]
            if {$before eq $after && $location eq [$inst getLocation]} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

proc load_routed_timing {spef_file} {
    set ::env(EXTRACT_ODB)  $::build_dir/5_2_detail_route.odb
    set ::env(EXTRACT_SPEF) $spef_file
    set script [file join [file dirname [info script]] route_extract.tcl]
    exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
    set_parasitic_estimates
    set_dont_use $::dont_use_cells
    foreach corner {SS FF} {
        read_spef -corner $corner $spef_file
    }
    set ::clock_tree_built 1
    read_constraints
    release_scan_enable
}

# Early and late arrival in ps of each register clock pin, by leaf driver
proc leaf_arrivals {} {
    sta::worst_slack_cmd max
    set skip [::clock_arrival::macros]
    set key [list clk_core SS rise]
    set groups [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set inst [$pin instance]
        if {[[$inst cell] name] in $skip || [string match $::trim_history [sta::get_full_name $inst]]} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} {
            continue
        }
        set times {}
        foreach side {min max} {
            set found [::clock_arrival::edges $vertex $edge $side]
            if {[dict exists $found $key]} {
                lappend times [expr {[dict get $found $key] * 1e12}]
            }
        }
        if {[llength $times] != 2} {
            continue
        }
        set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
        dict lappend groups [$driver getName] $times
    }
    return $groups
}

# Earliest early and latest late arrival of each group, and the spread
proc group_extremes {groups} {
    set extremes [dict create]
    dict for {name times} $groups {
        dict set extremes $name [list [tcl::mathfunc::min {*}[lmap pair $times { lindex $pair 0 }]] \
            [tcl::mathfunc::max {*}[lmap pair $times { lindex $pair 1 }]]]
    }
    return $extremes
}

proc spread_ps {extremes} {
    set early [tcl::mathfunc::min {*}[lmap {name pair} $extremes { lindex $pair 0 }]]
    set late  [tcl::mathfunc::max {*}[lmap {name pair} $extremes { lindex $pair 1 }]]
    return [list [expr {$late - $early}] $early $late]
}

proc leaf_slew_ps {inst} {
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
                -filter "name == [[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max] * 1.0)}]
        }
    }
    return $worst
}

# A new master for a driver, kept if the spread narrows or, at equal
# spread, the group's own extreme moves inwards
proc try_master {inst master side before} {
    set name [$inst getName]
    lassign [spread_ps $before] spread
    set old [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster $master]
    set after [group_extremes [leaf_arrivals]]
    lassign [spread_ps $after] new_spread
    set inwards 0
    if {[dict exists $before $name] && [dict exists $after $name]} {
        set index [expr {$side eq "late" ? 1 : 0}]
        set moved [expr {[lindex [dict get $after $name] $index] - [lindex [dict get $before $name] $index]}]
        set inwards [expr {$side eq "late" ? $moved < -0.05 : $moved > 0.05}]
    }
    if {($new_spread < $spread - 0.05 || ($new_spread <= $spread + 0.01 && $inwards)) &&
        [leaf_slew_ps $inst] <= $::trim_slew_limit} {
        puts [format "Trim %-44s %-22s %-5s spread %.1f -> %.1f ps" $name $master $side $spread $new_spread]
        return 1
    }
    $inst swapMaster $old
    return 0
}

proc extreme_group {extremes side} {
    set found ""
    dict for {name pair} $extremes {
        if {$found eq ""} {
            set found $name
        } elseif {$side eq "late" && [lindex $pair 1] > [lindex [dict get $extremes $found] 1]} {
            set found $name
        } elseif {$side eq "early" && [lindex $pair 0] < [lindex [dict get $extremes $found] 0]} {
            set found $name
        }
    }
    return $found
}

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

load_routed_timing $build_dir/5_3_route_repair.spef
set before [timing_figures]
puts "Before the ECO: $before"

set snapshot [placement_snapshot]
# The incremental route starts first, since resizing with the database's
# routes and no router session crashes in swapMaster.
global_route -start_incremental

# The routed tree's skew is read as the clock-tree check reads it: rising
# edges of clk_core at SS, early and late, with the derates off, over the
# registers outside the reference history. The leaf group at the late end
# gets an SLVT driver, which keeps its wires, and the group at the early
# end a driver one size smaller, whose nets are routed again. A change is
# kept only where it narrows the spread, and the clock slew at the group's
# pins stays within 60 ps at SS. Sign-off holds clock pins to 60 ps at the
# typical corner, which reads about 3% below SS on these nets.
set trim_history {reference_history.history*}
set trim_sizes {
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
}
set trim_slew_limit 60.0

unset_timing_derate
set extremes [group_extremes [leaf_arrivals]]
lassign [spread_ps $extremes] spread early late
puts [format "Clock spread before the trim %.1f ps at SS (%.1f to %.1f ps)" $spread $early $late]
set spread_before $spread
set trimmed 0
for {set round 1} {$round <= 12} {incr round} {
    set changes 0

    # Late end: SLVT on the leaf driver, else on its parent
    set extremes [group_extremes [leaf_arrivals]]
    set inst [$block findInst [extreme_group $extremes late]]
    set parent [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    foreach candidate [list $inst $parent] {
        set master [[$candidate getMaster] getName]
        if {[string match BUF*_L $master] &&
            [try_master $candidate [regsub {_L$} $master _SL] late $extremes]} {
            incr changes
            break
        }
    }

    # Early end: the leaf driver one size smaller
    set extremes [group_extremes [leaf_arrivals]]
    set inst [$block findInst [extreme_group $extremes early]]
    set size [lsearch $trim_sizes [[$inst getMaster] getName]]
    if {$size > 0 && [try_master $inst [lindex $trim_sizes [expr {$size - 1}]] early $extremes]} {
        incr changes
    }

    incr trimmed $changes
    if {$changes == 0} {
        break
    }
}
set extremes [group_extremes [leaf_arrivals]]
lassign [spread_ps $extremes] spread early late
puts [format "Clock spread after the trim %.1f ps at SS (%.1f to %.1f ps), %d drivers changed" \
    $spread $early $late $trimmed]

# ------------------------------------------------------------------
# Clock leaf drivers
# ------------------------------------------------------------------

# Sign-off holds register clock pins to 60 ps of slew at the typical
# corner. A leaf whose registers lie far from its buffer is bound by its
# wire, so a larger buffer gains little there. A leaf buffer whose
# registers see more than 55 ps at SS moves to the centre of its pins'
# bounding box, and both of its nets are routed again.
set leaf_slew_limit 55.0
set far_leaves [dict create]
foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in [::clock_arrival::macros] ||
        [get_property $pin slew_max] <= $leaf_slew_limit} {
        continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict set far_leaves [[$driver getInst] getName] [$driver getInst]
    }
}
dict for {name inst} $far_leaves {
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
    }
    set master [$inst getMaster]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$master getHeight]) / 2}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    puts [format "Leaf %s moved from (%.2f, %.2f) to (%.2f, %.2f) um" $name \
        [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# The derates and port budgets come back with the constraints
read_constraints
release_scan_enable

# Trees built from the global routes that the database keeps miss pins
# on some nets, which stops rebuffering (RSZ-0074). Setup is therefore
# repaired by sizing, threshold and pin swaps alone, and only hold repair
# adds buffers. Nets that repair changes are estimated from placement,
# and every other net keeps its extracted parasitics, read again over
# the estimates. Placement estimates of the repaired nets ran about 10 ps
# short here, and the ECO route of r10 left setup 6.9 ps below what repair
# reported (12.9 to 6.0 ps), so the margin is the specification's 15 ps of
# setup for metal-only changes plus 10 ps. The trim's resized cells leave
# the parasitics inconsistent for repair (EST-0104) until they are
# estimated again.
estimate_parasitics -placement
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_3_route_repair.spef
}

# Slew and capacitance were left unrepaired after routing in r06 (17
# pins over the limit at SS), so the electrical repair runs first.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 25 -repair_tns 100 -max_utilization 70 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin 5 -max_utilization 70
set shift_hold_before [repair_shift_hold 15]

# Only new, resized and moved cells move while they are legalized
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName] &&
        [lindex [dict get $snapshot $name] 1] eq [$inst getLocation]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [lindex [dict get $snapshot $name] 2] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

set timing_nets [changed_nets $snapshot]
puts "Wires destroyed on [destroy_wires $timing_nets] nets of [llength $timing_nets] changed by repair"
global_route -end_incremental

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

# The router runs in a session of its own: in this one, after the
# incremental global route, it took every net's guide as new and wired the
# routed nets a second time.
save_stage 5_3_route_repair

set figures [dict create nets_changed_by_repair [llength $timing_nets] shift_hold_before_ss_ff_ps $shift_hold_before \
    clock_spread_before_after_trim_ss_ps [format "%.1f %.1f" $spread_before $spread] clock_drivers_trimmed $trimmed \
    clock_leaves_moved [dict size $far_leaves]]
dict for {key value} $before {
    dict set figures before_$key $value
}
write_stage_report 5_3_route_repair $figures
stage_time route_repair $start
