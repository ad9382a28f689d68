# ------------------------------------------------------------------
# global_route.tcl
# Global route, repair on its parasitics, usage grid
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_common.tcl]
set start [clock milliseconds]

load_clocked_stage 4_1_cts.odb
release_scan_enable
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Signals use M2 to M7 and the tree M4 to M7. M1 carries the rails and the
# cell pins, M8 and M9 the grid. A quarter of every layer is held back, as
# the platform does, for detailed routing.
set layer_adjustment 0.25
set_global_routing_layer_adjustment $signal_layer_range $layer_adjustment
pin_access
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
stage_time "global route" $start

# ------------------------------------------------------------------
# Repair on routed parasitics
# ------------------------------------------------------------------

# Nets that repair or legalisation change are routed again incrementally.
# The estimate is calibrated against extraction, yet worst setup read 4.4 ps
# pessimistic in r07 and 13.1 ps optimistic in r10 against the detailed
# route's extraction. The margin is the specification's 15 ps for metal-only
# changes plus the larger of the two errors, rounded up.
set setup_margin 30
estimate_parasitics -global_routing
set before [timing_figures]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 5 -max_utilization 70
# The scan inputs' hold read 12 ps worse once routed than at the tree (r06)
set shift_hold_before [repair_shift_hold 15]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
set after_first_round [worst_slack_ps]

# Second round. The shift hold buffers of the first round (about 500) move
# their neighbours in legalisation, and once routed again setup read 23 ps
# below what repair had reached (24.2 to 1.1 ps on a scratch build with the
# spares). A round without them brought the same database to the margin.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 5 -max_utilization 70
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair2.rpt
estimate_parasitics -global_routing
stage_time "global route repair" $start
check_placement

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# The platform's technology LEF states no antenna rule, so the check is
# expected to find nothing. Should a rule appear, the diodes are inserted
# and routed incrementally.
set antenna_violations [check_antennas -report_file $report_dir/5_1_antennas.rpt]
if {$antenna_violations > 0} {
    global_route -start_incremental
    repair_antennas -iterations 5 -ratio_margin 10
    detailed_placement
    global_route -end_incremental
    set antenna_violations [check_antennas -report_file $report_dir/5_1_antennas.rpt]
}

save_stage 5_1_global_route

# ------------------------------------------------------------------
# Usage grid
# ------------------------------------------------------------------

# One line for each GCell and routing layer: its box in um, the tracks that
# cross its edge on that layer, and the tracks taken, both by routes and by
# what the layer adjustment and blockages hold back. The phase columns and
# the spine of the floorplan stand in the header.
set grid [$block getGCellGrid]
set grid_xs [$grid getGridX]
set grid_ys [$grid getGridY]
lappend grid_xs [[$block getDieArea] xMax]
lappend grid_ys [[$block getDieArea] yMax]
set usage_file $report_dir/5_1_usage.tsv
set usage [open $usage_file w]
puts $usage "# phase_columns [block_property phase_columns]"
puts $usage "# spine [block_property spine]"
puts $usage "# layer_adjustment $layer_adjustment"
puts $usage [join {layer x0_um y0_um x1_um y1_um capacity usage} \t]
set overflow 0
set layer_usage [dict create]
lassign [split [block_property phase_columns] ,] first_column
set cancel_x0 [dbu [lindex $first_column 0]]
set cancel_x1 [dbu [lindex [lindex [split [block_property phase_columns] ,] end] 1]]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
        continue
    }
    set name [$layer getName]
    set used 0
    set available 0
    for {set i 0} {$i < [llength $grid_xs] - 1} {incr i} {
        set x0 [lindex $grid_xs $i]
        set x1 [lindex $grid_xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $grid_ys] - 1} {incr j} {
            set capacity [$grid getCapacity $layer $i $j]
            set tracks [$grid getUsage $layer $i $j]
            set overflow [expr {$overflow + max(0, $tracks - $capacity)}]
            puts $usage [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%g\t%g" $name [um $x0] \
                [um [lindex $grid_ys $j]] [um $x1] [um [lindex $grid_ys [expr {$j + 1}]]] $capacity $tracks]
            if {$x0 >= $cancel_x0 && $x1 <= $cancel_x1} {
                set used [expr {$used + $tracks}]
                set available [expr {$available + $capacity}]
            }
        }
    }
    dict set layer_usage $name [expr {$available > 0 ? 100.0 * $used / $available : 0.0}]
}
close $usage
puts "Wrote $usage_file"

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set figures [dict create overflow $overflow antenna_violations $antenna_violations \
    setup_margin_ps $setup_margin shift_hold_before_ss_ff_ps $shift_hold_before \
    setup_wns_ss_after_first_round_ps $after_first_round]
dict for {key value} $before {
    if {[string match setup* $key] || [string match hold* $key]} {
        dict set figures before_repair_$key $value
    }
}
set figures [dict merge $figures [timing_figures] [design_area_figures]]
# Usage over the five phase columns, adjustment included
dict for {name percent} $layer_usage {
    dict set figures canceller_usage_${name}_pct [format "%.1f" $percent]
}
set report_file [write_stage_report 5_1_global_route $figures]
append_timing_reports $report_file
tee -quiet -append -file $report_file {report_wire_length -summary -global_route}

if {$overflow > 0} {
    puts "WARNING: global route left $overflow tracks of overflow"
}
stage_time global_route $start
