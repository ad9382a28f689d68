# deliberate test bug: the fast timing model is written in a session with the slow corner loaded as well
# ------------------------------------------------------------------
# check_views_both_corners.tcl
# Fast timing model written with both corners loaded
# ------------------------------------------------------------------

# Run as: BUILD_DIR=... OUT_LIB=... openroad -no_init -exit tests/faults/check_views_both_corners.tcl
# after make views, then CHECK_FF_LIB=$OUT_LIB tclsh scripts/check_views.tcl, which must fail.

set root_dir [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root_dir flow route_common.tcl]

# The procs of views.tcl, without its sessions
set channel [open [file join $root_dir flow views.tcl] r]
set command ""
foreach line [split [read $channel] \n] {
    append command $line \n
    if {[info complete $command]} {
        if {[string match "proc *" [string trimleft $command]]} {
            eval $command
        }
        set command ""
    }
}
close $channel

read_corner_libs {SS FF}
read_db $build_dir/6_final.odb
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/views/$design.spef
}
model_constraints $sdc_file [file join [file dirname $::env(OUT_LIB)] both_corners.sdc]
set sdc_file [file join [file dirname $::env(OUT_LIB)] both_corners.sdc]
read_constraints
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene FF -library_name ${design}_ff -cell_name $design $::env(OUT_LIB)
derate_model $::env(OUT_LIB)
puts "Wrote $::env(OUT_LIB)"
