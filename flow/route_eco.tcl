# ------------------------------------------------------------------
# route_eco.tcl
# Routing of repaired nets and the router's last violations
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_common.tcl]
set start [clock milliseconds]

read_corner_libs {SS FF}
read_db $build_dir/5_3_route_repair.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_range -clock $clock_layer_range

# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

# Nets named as sources of the router's violations. Supply nets are left
# out, since the grid is not rerouted.
proc violation_nets {drc_file} {
    if {![file exists $drc_file]} {
        fail "$drc_file not found"
    }
    set channel [open $drc_file r]
    set text [read $channel]
    close $channel
    set nets [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        # The repair stage renamed nets that shared a name with a buffer
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" && [[ord::get_db_block] findInst $name] ne "NULL"} {
            set net [[ord::get_db_block] findNet ${name}_net]
        }
        if {$net eq "NULL"} {
            fail "violation source net $name not in the database"
        }
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set nets $name $net
    }
    return [dict values $nets]
}

proc route_arguments {drc_file} {
    return [list -output_drc $drc_file -droute_end_iter 5 -verbose 1]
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

# ------------------------------------------------------------------
# Router violations
# ------------------------------------------------------------------

# Nets without wires, those that repair changed and the trunk, are routed
# from their guides. The nets named by the router's last violations lose
# their wires too and are routed again in the same run. After the first
# pass, each iteration of the router took about ten minutes on one thread
# here, so the run stops at its fifth iteration.
set drc_file $report_dir/5_2_detail_route.drc
set violations_before [llength [regexp -all -inline {violation type} [exec cat $drc_file]]]
set rounds 0
set rerouted 0
set eco_drc_file $report_dir/5_4_route_eco.drc
while {$rounds < 1} {
    set nets [violation_nets $drc_file]
    if {[llength $nets] == 0 && $rounds > 0} {
        break
    }
    set rerouted [expr {$rerouted + [destroy_wires $nets]}]
    puts "Round $rounds: wires destroyed on [llength $nets] nets named by violations"
    detailed_route {*}[route_arguments $eco_drc_file]
    incr rounds
    set drc_file $eco_drc_file
    if {[drt::detailed_route_num_drvs] == 0} {
        break
    }
}
stage_time "ECO route" $start

if {![design_is_routed -verbose]} {
    fail "nets left unrouted"
}
set violations [drt::detailed_route_num_drvs]

# The database is written before extraction, which drops the router's
# patches from it.
save_stage 5_4_route_eco

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set_parasitic_estimates
set_dont_use $dont_use_cells
extract_routed_parasitics $build_dir/5_4_route_eco.spef {SS FF}
set ::clock_tree_built 1
read_constraints
release_scan_enable

set figures [dict create router_violations $violations router_violations_before $violations_before \
    eco_route_rounds $rounds nets_rerouted $rerouted]
set figures [dict merge $figures [timing_figures] [design_area_figures]]
set report_file [write_stage_report 5_4_route_eco $figures]
append_timing_reports $report_file

if {$violations > 0} {
    puts "WARNING: $violations router violations left, listed in $eco_drc_file"
}
stage_time route_eco $start
