# ------------------------------------------------------------------
# finish.tcl
# Fill, supply connection and the final database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_common.tcl]
set start [clock milliseconds]

read_corner_libs {SS FF}
read_db $build_dir/5_4_route_eco.odb
set block [ord::get_db_block]
if {![design_is_routed -verbose]} {
    fail "5_4_route_eco.odb has unrouted nets"
}

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Every free site gets a filler of the threshold flavour of its neighbours,
# so each row is filled. Decap cells are kept out, since placed after
# routing they can break spacing to the wires.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
check_placement

global_connect
check_supply_pins

# ------------------------------------------------------------------
# Final views of the block
# ------------------------------------------------------------------

# Verilog keeps nets and instances in one name space
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        fail "net [$net getName] has the name of an instance"
    }
}

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [physical_only_masters] $build_dir/6_final.v
puts "Wrote $build_dir/6_final.odb, .def and .v"

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        incr fillers
    }
}

# Routing is not changed here, so the violation count is the router's
proc routed_violations {} {
    set report $::report_dir/5_4_route_eco.rpt
    if {![file exists $report]} {
        fail "$report not found"
    }
    set channel [open $report r]
    set text [read $channel]
    close $channel
    if {![regexp -line {^router_violations\s+(\d+)} $text -> count]} {
        fail "no router_violations line in $report"
    }
    return $count
}

set_parasitic_estimates
set_dont_use $dont_use_cells
extract_routed_parasitics $build_dir/6_final.spef {SS FF}
set ::clock_tree_built 1
read_constraints
release_scan_enable

set figures [dict create fillers $fillers router_violations [routed_violations]]
set figures [dict merge $figures [timing_figures] [design_area_figures]]
set report_file [write_stage_report 6_1_finish $figures]
append_timing_reports $report_file
tee -quiet -append -file $report_file {report_cell_usage}

stage_time finish $start
