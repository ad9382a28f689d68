# ------------------------------------------------------------------
# route_common.tcl
# Loading and timing figures after the clock tree
# ------------------------------------------------------------------

source [file join [file dirname [info script]] place_common.tcl]
source $platform_dir/liberty_suppressions.tcl

# Both Liberty corners name the same typical-only macro views
suppress_message STA 1140

set signal_layer_range M2-M7
set clock_layer_range  M4-M7
set rcx_rules          $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------

# With the tree built, the SDC propagates the clocks and measures the port
# budgets from the mean register arrival, so it is read after the
# parasitics that the arrival needs.
proc load_clocked_stage {odb} {
    read_corner_libs {SS FF}
    read_db $::build_dir/$odb
    set_parasitic_estimates
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layer_range -clock $::clock_layer_range
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_constraints
}

# Extraction by the platform's rules. The timer sees the result only through
# a SPEF, read once for each corner: read once, it left the fast corner's
# hold off by several ps.
proc extract_routed_parasitics {spef_file corners} {
    if {![info exists ::extraction_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner X
    }
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef_file
    foreach corner $corners {
        read_spef -corner $corner $spef_file
    }
}

# Scan enable is left free in the flow, so that hold repair and the stage
# figures cover the shift paths into every SI pin as well. Only sign-off
# holds it at 0 for the functional mode.
proc release_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
}

# The functional constraints hold the scan inputs by case analysis, so
# their paths into the SI pins are never repaired there. Shift mode gives
# them a hold budget of 0 against the mean register arrival, which this
# proc lays over the functional constraints for a hold repair of its own.
# Setting the case analysis again restores the functional mode.
proc apply_shift_hold_budget {} {
    foreach variable {core_clock reg_clock} {
        if {![info exists ::$variable]} {
            fail "the constraints set no $variable"
        }
    }
    set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    unset_case_analysis [get_ports scan_in*]
    set_input_delay {*}$::core_clock -min 0 $core_scan_inputs
    set_input_delay {*}$::reg_clock  -min 0 [get_ports {scan_in[7]}]
}

proc restore_functional_mode {} {
    set_case_analysis 0 [get_ports scan_in*]
}

# Hold repair in shift mode, after the functional repair, at the given
# margin in ps. Returns the worst shift hold slack at SS and FF before it.
proc repair_shift_hold {margin} {
    apply_shift_hold_budget
    set before [list [scene_slack_ps SS min] [scene_slack_ps FF min]]
    puts "Shift hold before repair: [join $before { and }] ps at SS and FF"
    repair_timing -hold -hold_margin $margin -max_utilization 70
    puts "Shift hold after repair: [scene_slack_ps SS min] and [scene_slack_ps FF min] ps at SS and FF"
    restore_functional_mode
    return $before
}

# Fill and tap cells, which a netlist leaves out
proc physical_only_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

proc scene_slack_ps {scene side} {
    set slack [sta::worst_slack_scene [sta::find_scene $scene] $side]
    return [format "%.1f" [expr {min($slack, 1e-9) * 1e12}]]
}

proc scene_tns_ps {scene side} {
    set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    return [format "%.1f" [expr {$tns * 1e12}]]
}

# Register clock-pin latencies (rising edge, mean of early and late) of a
# clock at one corner, in ps: minimum, mean and maximum.
proc clock_latency_ps {clock scene} {
    set values {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        if {[dict exists $corners $scene]} {
            lappend values [expr {[dict get $corners $scene] * 1e12}]
        }
    }
    if {[llength $values] == 0} {
        fail "clock $clock reaches no register at $scene"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc timing_figures {} {
    set figures [dict create]
    dict set figures setup_wns_ss_ps [scene_slack_ps SS max]
    dict set figures setup_tns_ss_ps [scene_tns_ps SS max]
    dict set figures setup_wns_ff_ps [scene_slack_ps FF max]
    dict set figures hold_wns_ss_ps  [scene_slack_ps SS min]
    dict set figures hold_tns_ss_ps  [scene_tns_ps SS min]
    dict set figures hold_wns_ff_ps  [scene_slack_ps FF min]
    dict set figures hold_tns_ff_ps  [scene_tns_ps FF min]
    foreach clock {clk_core clk_reg} {
        foreach scene {SS FF} {
            lassign [clock_latency_ps $clock $scene] low mean high
            dict set figures latency_${clock}_[string tolower $scene]_ps \
                [format "%.1f %.1f %.1f" $low $mean $high]
        }
    }
    return $figures
}

proc design_area_figures {} {
    set cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set type [[$inst getMaster] getType]
        if {$type eq "CORE"} {
            incr cells
            set area [expr {$area + [inst_area $inst]}]
        }
    }
    return [dict create cells $cells cell_area_um2 [format "%.1f" $area]]
}

# A stage report holds one figure a line, name and value in columns, and
# then the tool's own reports.
proc write_stage_report {name figures} {
    set report_file $::report_dir/$name.rpt
    set report [open $report_file w]
    dict for {key value} $figures {
        puts $report [format "%-24s %s" $key $value]
    }
    close $report
    puts [exec cat $report_file]
    return $report_file
}

proc append_timing_reports {report_file} {
    tee -quiet -append -file $report_file {report_design_area}
    foreach side {setup hold} {
        tee -quiet -append -file $report_file "report_clock_skew -$side -digits 1"
    }
    tee -quiet -append -file $report_file {report_clock_latency -digits 1}
    tee -quiet -append -file $report_file {report_checks -path_delay max -group_path_count 10 -format end}
    tee -quiet -append -file $report_file {report_checks -path_delay min -group_path_count 10 -format end}
    tee -quiet -append -file $report_file {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
    tee -quiet -append -file $report_file {report_checks -path_delay min -fields {slew cap fanout} -digits 1}
}
