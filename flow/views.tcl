# ------------------------------------------------------------------
# views.tcl
# Hand-off views of the final block
# ------------------------------------------------------------------

source [file join [file dirname [info script]] route_common.tcl]
set start [clock milliseconds]

set view_dir $build_dir/views
file mkdir $view_dir

# ------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------

# Each Liberty view is written in a session with its corner alone: with
# both loaded, the fast view takes the slow clock-to-output. The SDC is read
# without set_driving_cell, which write_timing_model would otherwise count
# into every arc of the clock port.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    read_corner_libs [list $corner]
    read_db $build_dir/6_final.odb
    extract_routed_parasitics $build_dir/6_final_[string tolower $corner].spef [list $corner]

    set channel [open $sdc_file r]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    if {[llength $kept] == [llength $lines]} {
        fail "no set_driving_cell in $sdc_file"
    }
    set sdc_file $build_dir/6_final_undriven.sdc
    set channel [open $sdc_file w]
    puts $channel [join $kept \n]
    close $channel

    set ::clock_tree_built 1
    read_constraints
    # The model carries the block's own clock latency and no source latency
    set_clock_latency -source 0 [all_clocks]
    set name echo_dpd_[string tolower $corner]
    write_timing_model -library_name $name -cell_name $design $view_dir/$name.lib
    puts "Wrote $view_dir/$name.lib"
    stage_time "views $corner" $start
    exit
}

# ------------------------------------------------------------------
# Abstract, netlist, parasitics and constraints
# ------------------------------------------------------------------

read_corner_libs {SS FF}
read_db $build_dir/6_final.odb

write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
write_verilog -remove_cells [physical_only_masters] $view_dir/$design.v

extract_routed_parasitics $view_dir/$design.spef {SS FF}

set ::clock_tree_built 1
read_constraints
write_sdc -no_timestamp $view_dir/$design.sdc

foreach file [list $design.lef $design.v $design.spef $design.sdc] {
    puts "Wrote $view_dir/$file"
}
stage_time views $start
