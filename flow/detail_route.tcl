# ------------------------------------------------------------------
# detail_route.tcl
# Detailed routing, antenna repair and routed timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_common.tcl]
set start [clock milliseconds]

read_corner_libs {SS FF}
read_db $build_dir/5_1_global_route.odb
set block [ord::get_db_block]
if {![grt::have_routes]} {
    fail "5_1_global_route.odb holds no global routes"
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set_routing_layers -signal $signal_layer_range -clock $clock_layer_range
# The router's count falls below about a hundred within eight iterations
# and then hovers (r05: 28 to 51 from there to the 21st, 2.5 hours in), so it
# stops at the tenth and the ECO stage reroutes the nets that are left.
# Every third iteration writes its violations, to see where they gather.
set drc_file $report_dir/5_2_detail_route.drc
set route_arguments [list \
    -output_drc            $drc_file \
    -droute_end_iter       10 \
    -drc_report_iter_step  3 \
    -verbose               1]
detailed_route {*}$route_arguments
stage_time "detailed route" $start

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# The platform states no antenna rule. Should one appear, diodes are added
# and routed again, up to three rounds.
set antenna_rounds 0
set antenna_violations [check_antennas -report_file $report_dir/5_2_antennas.rpt]
while {$antenna_violations > 0 && $antenna_rounds < 3} {
    repair_antennas -iterations 5 -ratio_margin 10
    detailed_route {*}$route_arguments
    incr antenna_rounds
    set antenna_violations [check_antennas -report_file $report_dir/5_2_antennas.rpt]
}

if {![design_is_routed -verbose]} {
    fail "nets left unrouted"
}

set violations [drt::detailed_route_num_drvs]

# The database is written before extraction, which drops the router's
# patches from it.
save_stage 5_2_detail_route

# ------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------

set_parasitic_estimates
set_dont_use $dont_use_cells
extract_routed_parasitics $build_dir/5_2_detail_route.spef {SS FF}
set ::clock_tree_built 1
read_constraints
release_scan_enable

set figures [dict create router_violations $violations antenna_violations $antenna_violations \
    antenna_rounds $antenna_rounds]
set figures [dict merge $figures [timing_figures] [design_area_figures]]
set report_file [write_stage_report 5_2_detail_route $figures]
append_timing_reports $report_file
tee -quiet -append -file $report_file {report_wire_length -summary -detailed_route}

if {$violations > 0} {
    puts "WARNING: detailed route left $violations violations, listed in $drc_file"
}
stage_time detail_route $start
