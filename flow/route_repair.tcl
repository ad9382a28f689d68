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

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

load_routed_timing $build_dir/5_3_route_repair.spef
set before [timing_figures]
puts "Before the ECO: $before"

set snapshot [placement_snapshot]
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
# Slew and capacitance were left unrepaired after routing in r06 (17
# pins over the limit at SS), so the electrical repair runs first.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin 5 -max_utilization 70
set shift_hold_before [repair_shift_hold 15]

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

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

# The router runs in a session of its own: in this one, after the
# incremental global route, it took every net's guide as new and wired the
# routed nets a second time.
save_stage 5_3_route_repair

set figures [dict create nets_changed_by_repair [llength $timing_nets] shift_hold_before_ss_ff_ps $shift_hold_before]
dict for {key value} $before {
    dict set figures before_$key $value
}
write_stage_report 5_3_route_repair $figures
stage_time route_repair $start
