# ------------------------------------------------------------------
# resize.tcl
# Slew, capacitance and fanout repair after placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] place_common.tcl]
set start [clock milliseconds]

load_stage 3_2_global_place.odb
estimate_parasitics -placement

# The functional constraints hold the test inputs by case analysis, and the
# resizer leaves constant nets alone. Their slew and fanout matter in shift,
# so they are released for the electrical repair of this stage only.
unset_case_analysis [get_ports {test_mode scan_en scan_in*}]

set instances_before [llength [[ord::get_db_block] getInsts]]
# A margin on slew and capacitance, since no later stage repairs them on
# the final wires alone
repair_design -slew_margin 20 -cap_margin 20
set instances_after [llength [[ord::get_db_block] getInsts]]
puts "Instances before repair $instances_before, after $instances_after"

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set report [open $report_dir/3_3_resize.rpt w]
puts $report "instances_before  $instances_before"
puts $report "instances_after   $instances_after"
puts $report "wns_ps            [worst_slack_ps]"
puts $report "tns_ps            [tns_ps]"
close $report

save_stage 3_3_resize
stage_time resize $start
