# ------------------------------------------------------------------
# compare_routed.tcl
# Net lengths and length-corrected setup at global route
# ------------------------------------------------------------------

# BUILD_DIR: a variant's build folder; OUT: prefix of the files written
source [file join [file dirname [info script]] .. .. flow route_common.tcl]
set build_dir $::env(BUILD_DIR)
set out $::env(OUT)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

load_clocked_stage 5_1_global_route.odb
release_scan_enable
estimate_parasitics -global_routing
set block [ord::get_db_block]
puts "MEASURE setup_ss_estimate_ps [scene_slack_ps SS max] tns_ps [scene_tns_ps SS max]"

# ------------------------------------------------------------------
# Net lengths
# ------------------------------------------------------------------

source [file join [file dirname [info script]] net_lengths.tcl]

# ------------------------------------------------------------------
# Length-corrected setup
# ------------------------------------------------------------------

set lengths [open $out.lengths.tsv w]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        puts $lengths "[$net getName]\t[guide_length $net]"
    }
}
close $lengths

estimate_parasitics -global_routing -spef_file $out.estimate.spef
set spef_files [glob -nocomplain $out.estimate*.spef]
puts "MEASURE spef_files $spef_files"
set spef [lindex [lsort $spef_files] end]
foreach corner {SS FF} {
    set file [expr {[file exists $out.estimate_$corner.spef] ? "$out.estimate_$corner.spef" : $spef}]
    read_spef -corner $corner $file
}
puts "MEASURE setup_ss_spef_readback_ps [scene_slack_ps SS max] tns_ps [scene_tns_ps SS max]"

foreach corner {SS FF} {
    set file [expr {[file exists $out.estimate_$corner.spef] ? "$out.estimate_$corner.spef" : $spef}]
    exec python3 [file join [file dirname [info script]] scale_spef.py] $file $out.lengths.tsv $out.corrected_$corner.spef
    read_spef -corner $corner $out.corrected_$corner.spef
}
puts "MEASURE setup_ss_corrected_ps [scene_slack_ps SS max] tns_ps [scene_tns_ps SS max]"
report_checks -path_delay max -corner SS -format end -group_path_count 5
report_checks -path_delay max -corner SS -fields {cap slew} -digits 1
