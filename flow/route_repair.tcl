# ------------------------------------------------------------------
# route_repair.tcl
# Timing repair and trunk rule on the routed database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_common.tcl]
set start [clock milliseconds]

read_corner_libs {SS FF}
read_db $build_dir/5_2_detail_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_range -clock $clock_layer_range

# The tree's own buffers and their nets share names. A SPEF node such as
# clock_trunk_center:21 then reads as a pin of the buffer and the net loses
# its parasitics, so such nets are renamed before any extraction.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
    }
}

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

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

load_routed_timing $build_dir/5_3_route_repair.spef
set before [timing_figures]
puts "Before the ECO: $before"

set needs_repair [expr {[dict get $before setup_wns_ss_ps] < 0 || [dict get $before setup_wns_ff_ps] < 0 ||
    [dict get $before hold_wns_ss_ps] < 0 || [dict get $before hold_wns_ff_ps] < 0}]
set snapshot [placement_snapshot]
set timing_nets {}
if {$needs_repair} {
    # Trees built from the global routes that the database keeps miss pins
    # on some nets, which stops rebuffering (RSZ-0074). Setup is therefore
    # repaired by sizing, threshold and pin swaps alone, and only hold repair
    # adds buffers. Nets that repair changes are estimated from placement,
    # and every other net keeps its extracted parasitics, read again over
    # the estimates. The incremental route starts first, since repair with
    # the database's routes and no router session crashes in swapMaster.
    # Placement estimates ran about 10 ps short here, hence the margin.
    global_route -start_incremental
    estimate_parasitics -placement
    foreach corner {SS FF} {
        read_spef -corner $corner $build_dir/5_3_route_repair.spef
    }
    repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70 \
        -skip_buffering -skip_buffer_removal -skip_gate_cloning
    repair_timing -hold -hold_margin 5 -max_utilization 70

    # Only new and resized cells move while they are legalized
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name] && [$inst getPlacementStatus] eq "PLACED" &&
            [lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName]} {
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
}

# ------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------

# At twice the width, the trunk's jogs and via landings on M4 and M5 break
# the rectangle-only rule, and its wide wires need more than twice the
# spacing to the grid. The trunk keeps twice the spacing at the default
# width, and its wires are routed again.
set trunk_widths   {}
set trunk_spacings {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        set name [$layer getName]
        set factor [expr {$name in {M4 M5 M6 M7} ? 2 : 1}]
        lappend trunk_widths   $name [um [$layer getWidth]]
        lappend trunk_spacings $name [expr {$factor * [um [$layer getSpacing]]}]
    }
}
create_ndr -name clock_trunk_spaced -width $trunk_widths -spacing $trunk_spacings
set trunk_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        assign_ndr -ndr clock_trunk_spaced -net [$net getName]
        lappend trunk_nets $net
    }
}
if {[llength $trunk_nets] == 0} {
    fail "no net has the clock_trunk rule"
}
puts "Wires destroyed on [destroy_wires $trunk_nets] trunk nets"

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

# The router runs in a session of its own: in this one, after the
# incremental global route, it took every net's guide as new and wired the
# routed nets a second time.
save_stage 5_3_route_repair

set figures [dict create nets_changed_by_repair [llength $timing_nets] trunk_nets [llength $trunk_nets]]
dict for {key value} $before {
    dict set figures before_$key $value
}
write_stage_report 5_3_route_repair $figures
stage_time route_repair $start
