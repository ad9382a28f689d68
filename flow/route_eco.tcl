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

# Nets named as sources of the router's violations, and with a window, the
# signal nets whose route guides lie within it of a marker. Supply nets are left
# out, since the grid is not rerouted.
proc violation_nets {drc_file window} {
    if {![file exists $drc_file]} {
        fail "$drc_file not found"
    }
    set channel [open $drc_file r]
    set text [read $channel]
    close $channel
    set block [ord::get_db_block]
    set nets [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            fail "violation source net $name not in the database"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set nets $name $net
        }
    }
    if {$window > 0} {
        set markers [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text]
        if {[llength $markers] == 0 && [regexp {violation type} $text]} {
            fail "no marker box read from $drc_file"
        }
        set boxes {}
        foreach {match x0 y0 x1 y1} $markers {
            lappend boxes [list [dbu [expr {$x0 - $window}]] [dbu [expr {$y0 - $window}]] \
                [dbu [expr {$x1 + $window}]] [dbu [expr {$y1 + $window}]]]
        }
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
                continue
            }
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                foreach marker $boxes {
                    lassign $marker x0 y0 x1 y1
                    if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
                        dict set nets [$net getName] $net
                        break
                    }
                }
            }
        }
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

# Nets without wires, those that repair changed and the nets named by the
# detailed route's last violations are routed from their guides. After
# the first pass each iteration ran on one thread for about ten minutes
# (r06), so a run stops at its fifth iteration.
set drc_file $report_dir/5_2_detail_route.drc
set violations_before [llength [regexp -all -inline {violation type} [exec cat $drc_file]]]
set eco_drc_file $report_dir/5_4_route_eco.drc
set nets [violation_nets $drc_file 0]
set rerouted [destroy_wires $nets]
puts "First pass: wires destroyed on [llength $nets] nets named by violations"
detailed_route {*}[route_arguments $eco_drc_file]
set first_pass_violations [drt::detailed_route_num_drvs]

# A violation against the grid or a fixed pin is left where only the net
# itself is ripped up: in r06 a short to VDD on M4 stayed through five
# iterations. The second pass also rips up every signal net whose guides
# pass within 1 um of a marker, so the router can move the neighbours aside.
# Clock nets keep their wires.
set second_pass_nets 0
if {$first_pass_violations > 0} {
    file copy -force $eco_drc_file $report_dir/5_4_route_eco_first.drc
    set nets [violation_nets $eco_drc_file 1.0]
    set second_pass_nets [llength $nets]
    set rerouted [expr {$rerouted + [destroy_wires $nets]}]
    puts "Second pass: wires destroyed on $second_pass_nets nets at the violations"
    detailed_route {*}[route_arguments $eco_drc_file]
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
    first_pass_violations $first_pass_violations second_pass_nets $second_pass_nets \
    nets_rerouted $rerouted]
set figures [dict merge $figures [timing_figures] [design_area_figures]]
set report_file [write_stage_report 5_4_route_eco $figures]
append_timing_reports $report_file

if {$violations > 0} {
    puts "WARNING: $violations router violations left, listed in $eco_drc_file"
}
stage_time route_eco $start
