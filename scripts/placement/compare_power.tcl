# ------------------------------------------------------------------
# compare_power.tcl
# Estimated power at TT on the global-route database
# ------------------------------------------------------------------

# BUILD_DIR: a variant's build folder. Default activity of the timer (inputs
# 0.1 of the clock, propagated), no workload.
source [file join [file dirname [info script]] .. .. flow route_common.tcl]
set build_dir $::env(BUILD_DIR)
set_thread_count 2

read_corner_libs {TT}
read_db $build_dir/5_1_global_route.odb
set_parasitic_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_range -clock $clock_layer_range
set ::clock_tree_built 1
read_constraints
estimate_parasitics -global_routing
report_power -corner TT -digits 4
