# ------------------------------------------------------------------
# report_path_groups.tcl
# Setup and hold slack of the block's path groups
# ------------------------------------------------------------------

# Run as: openroad -no_init -exit scripts/report_path_groups.tcl (make path-groups)

# Two threads, so that the report can run beside a flow stage
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 2
}
source [file join [file dirname [info script]] .. flow route_common.tcl]

source [file join [file dirname [info script]] report_common.tcl]

set final_odb   [input_path ODB $build_dir/6_final.odb]
set final_spef  [input_path SPEF $build_dir/6_final.spef]
set sdc_file    [input_path FUNC_SDC $root_dir/constraints/func.sdc]
set report_file [expr {[info exists ::env(PATH_GROUPS_REPORT)] ? $::env(PATH_GROUPS_REPORT) : "$report_dir/path_groups.rpt"}]
set run_name    [expr {[info exists ::env(RUN_NAME)] && $::env(RUN_NAME) ne "" ? $::env(RUN_NAME) : "unnamed"}]

# A run that stops leaves no report behind
file delete -force $report_file

# ------------------------------------------------------------------
# Design, parasitics and constraints
# ------------------------------------------------------------------

# As the final stage loads them: one SPEF read for each corner, then the
# functional constraints on the built tree. scan_en stays at 0.
read_corner_libs {SS FF}
read_db $final_odb
if {[ord::get_db_block] eq "NULL"} {
    fail "$final_odb holds no block"
}
foreach corner {SS FF} {
    read_spef -corner $corner $final_spef
}
set ::clock_tree_built 1
read_constraints

# The clocks are asynchronous and their crossings bounded by set_max_delay,
# so the timer finds no common period for them at every query
suppress_message STA 1010

# Drivers without parasitics may only be those that drive nothing: the
# dummy loads, unused macro outputs and unread inputs.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp -line {^Found (\d+) unannotated drivers\.$} $annotation -> unannotated] ||
    ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $annotation -> partial]} {
    fail "unparsed parasitic annotation report:\n$annotation"
}
if {$partial > 0} {
    fail "$partial drivers are partially annotated from $final_spef"
}
set names [regexp -all -inline -line {^ \S+$} $annotation]
if {[llength $names] != $unannotated} {
    fail "the parasitic annotation report lists [llength $names] of its $unannotated unannotated drivers"
}
set loaded 0
foreach name $names {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
        set net [get_nets -quiet $name]
    } else {
        fail "unannotated driver $name not found in the design"
    }
    if {[llength $net] == 0 || $net eq "NULL"} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr loaded
    }
}
if {$loaded > 0} {
    fail "$loaded drivers with loads have no parasitics in $final_spef"
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

proc named_cells {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
        fail "no cell matches $pattern"
    }
    return $cells
}

proc ports {pattern} {
    set found [get_ports -quiet $pattern]
    if {[llength $found] == 0} {
        fail "no port matches $pattern"
    }
    return $found
}

proc name_set {objects} {
    set names [dict create]
    foreach object $objects {
        dict set names [get_full_name $object] 1
    }
    return $names
}

set history_cells [named_cells reference_history.history*]
set history_d     [get_pins -of_objects $history_cells -filter "name == D"]
set bridge_cells  [named_cells register_bridge.*]
set control_cells [named_cells control_registers.*]
set error_inputs  [ports eq_error_sign*]
set cancel_ports  [concat [ports eq_cancel_sample*] [ports eq_cancel_valid]]
set reg_clock     [get_clocks clk_reg]
set reg_cells     [all_registers -clock $reg_clock -cells]
set reg_inputs    [ports reg_*]
if {[llength $history_d] != [llength $history_cells]} {
    fail "[llength $history_cells] history registers have [llength $history_d] D pins"
}

# The register bridge's core side is its clk_core registers
set core_names [name_set [all_registers -clock [get_clocks clk_core] -cells]]
set bridge_core {}
foreach cell $bridge_cells {
    if {[dict exists $core_names [get_full_name $cell]]} {
        lappend bridge_core $cell
    }
}
if {[llength $bridge_core] == 0} {
    fail "no register of the register bridge is clocked by clk_core"
}

# Names that the rest of the block leaves out
set start_cells_out [name_set [concat $history_cells $bridge_cells $control_cells $reg_cells]]
set end_cells_out   [name_set [concat $bridge_cells $control_cells]]
set end_pins_out    [name_set [concat $history_d $cancel_ports]]
set start_ports_out [name_set [concat $error_inputs $reg_inputs]]

# Each group is a list of queries, whose paths are joined endpoint by
# endpoint. Groups overlap, so a path from one history register into
# another counts in both history groups.
set group_rows {
    into_history   "into the history (D pins)"
    from_history   "from the history"
    register_clock "register port, clk_reg"
    register_core  "register port, core side"
    control        "control registers"
    error_sign     "from eq_error_sign"
    cancel         "into eq_cancel outputs"
    rest           "rest of the block"
    block          "whole block"
}

set rest_starts {}
foreach cell [all_registers -cells] {
    if {![dict exists $start_cells_out [get_full_name $cell]]} {
        lappend rest_starts $cell
    }
}
foreach port [all_inputs] {
    if {![dict exists $start_ports_out [get_full_name $port]]} {
        lappend rest_starts $port
    }
}

set group_queries [dict create \
    into_history   [list [list -to $history_d]] \
    from_history   [list [list -from $history_cells]] \
    register_clock [list [list -from $reg_clock] [list -to $reg_clock]] \
    register_core  [list [list -from $bridge_core] [list -to $bridge_core]] \
    control        [list [list -from $control_cells] [list -to $control_cells]] \
    error_sign     [list [list -from $error_inputs]] \
    cancel         [list [list -to $cancel_ports]] \
    rest           [list [list -from $rest_starts]] \
    block          [list {}]]

# Paths of the rest may end nowhere that another group takes
proc rest_endpoint {path_end} {
    set name [get_full_name [$path_end pin]]
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $::end_pins_out $name] || [dict exists $::end_cells_out $cell]} {
        return 0
    }
    set clock [$path_end target_clk]
    return [expr {$clock eq "NULL" || [get_name $clock] ne "clk_reg"}]
}

proc path_start {path_end} {
    return [get_full_name [[[$path_end path] start_path] pin]]
}

# Worst path of each endpoint of a group at one corner: endpoint name,
# slack in ps and the path's startpoint
proc group_endpoints {group side scene} {
    set worst [dict create]
    foreach query [dict get $::group_queries $group] {
        set path_ends [find_timing_paths {*}$query -path_delay $side -scenes $scene \
            -group_path_count 1000000 -endpoint_path_count 1]
        foreach path_end $path_ends {
            if {$group eq "rest" && ![rest_endpoint $path_end]} {
                continue
            }
            set endpoint [get_full_name [$path_end pin]]
            set slack [expr {[$path_end slack] * 1e12}]
            if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
                dict set worst $endpoint [list $slack [path_start $path_end]]
            }
        }
    }
    if {[dict size $worst] == 0} {
        fail "the group $group has no constrained path at $scene"
    }
    return $worst
}

# Endpoints, worst slack, total negative slack and the worst path
proc group_figures {worst} {
    set wns ""
    set tns 0.0
    dict for {endpoint entry} $worst {
        lassign $entry slack start
        set tns [expr {$tns + min(0.0, $slack)}]
        if {$wns eq "" || $slack < $wns} {
            set wns $slack
            set path "$start -> $endpoint"
        }
    }
    return [list [dict size $worst] $wns $tns $path]
}

set figures [dict create]
foreach {group label} $group_rows {
    dict set figures $group setup [group_figures [group_endpoints $group max SS]]
    dict set figures $group hold  [group_figures [group_endpoints $group min FF]]
}

# ------------------------------------------------------------------
# Clock lead of the history
# ------------------------------------------------------------------

# Each clk_core register clock pin at its latency midway between early and
# late, as the constraints measure the reference arrival. The 5% derates
# cancel there. Macros are left out.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk_core]} {
    fail "clk_core reaches no register"
}
set history_names [name_set $history_cells]
set arrivals [dict create]
dict for {pin corners} [dict get $latencies clk_core] {
    set name [get_full_name $pin]
    set kind [expr {[dict exists $history_names [string range $name 0 [expr {[string last / $name] - 1}]]] ? "history" : "other"}]
    foreach corner {SS FF} {
        if {![dict exists $corners $corner]} {
            fail "no $corner latency at $name"
        }
        dict lappend arrivals "$corner $kind" [expr {[dict get $corners $corner] * 1e12}]
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report_text ""
proc line {{text ""}} {
    append ::report_text $text \n
}

proc paragraph {text} {
    set row ""
    foreach word $text {
        if {$row ne "" && [string length "$row $word"] > 80} {
            line $row
            set row $word
        } else {
            set row [expr {$row eq "" ? $word : "$row $word"}]
        }
    }
    line $row
    line
}

line "path_groups  run $run_name"
line
line "Inputs and their SHA-256:"
line
foreach {label path} [list database $final_odb parasitics $final_spef constraints $sdc_file] {
    line [format "  %-12s %s" $label $path]
    line [format "  %-12s %s" "" [checksum $path]]
}
line
paragraph "Functional mode, with the SPEF read for SS and FF and the constraints' 5% OCV.\
    Setup is timed at SS and hold at FF, in ps. A group's endpoints are those that\
    one of its paths reaches. Its TNS sums the negative slack of the worst path of\
    the group at each endpoint. The clk_reg group takes every path launched or\
    captured by clk_reg. The core side group takes every path that starts or ends at\
    a clk_core register of the register bridge, and the control register group every\
    path that starts or ends at a control register. The rest of the block takes the\
    paths that start and end in no other group, and the whole block every path. A\
    path from one history register into another counts in both history groups."

line "1 Slack by group"
line
line [format "  %-30s %10s %10s %10s %10s %10s %10s" group setup_ends setup_wns setup_tns hold_ends hold_wns hold_tns]
foreach {group label} $group_rows {
    lassign [dict get $figures $group setup] setup_count setup_wns setup_tns
    lassign [dict get $figures $group hold] hold_count hold_wns hold_tns
    line [format "  %-30s %10d %10.1f %10.1f %10d %10.1f %10.1f" $label $setup_count $setup_wns $setup_tns \
        $hold_count $hold_wns $hold_tns]
}
line
paragraph "The worst path of each group, startpoint to endpoint:"
foreach {group label} $group_rows {
    foreach side {setup hold} {
        lassign [dict get $figures $group $side] count wns tns path
        line [format "  %-30s %-6s %s" $label $side $path]
    }
}
line

line "2 Clock lead of the history"
line
paragraph "Mean latency of the clk_core register clock pins, midway between early and late,\
    for the history registers and for the others. The lead of the history shortens\
    the setup time of the paths from the other registers into it and adds to their\
    hold margin. The worst slack into the history is given beside it, setup at SS\
    and hold at FF."
line [format "  %-6s %12s %12s %12s %12s %8s %12s" corner history_pins history_ps other_pins other_ps lead_ps into_slack]
foreach corner {SS FF} {
    set history [expr {[dict exists $arrivals "$corner history"] ? [dict get $arrivals "$corner history"] : {}}]
    set other [expr {[dict exists $arrivals "$corner other"] ? [dict get $arrivals "$corner other"] : {}}]
    if {[llength $history] == 0 || [llength $other] == 0} {
        fail "[llength $history] history and [llength $other] other clock pins of clk_core at $corner"
    }
    set side [expr {$corner eq "SS" ? "setup" : "hold"}]
    set into [lindex [dict get $figures into_history $side] 1]
    line [format "  %-6s %12d %12.1f %12d %12.1f %8.1f %12.1f" $corner [llength $history] [mean $history] \
        [llength $other] [mean $other] [expr {[mean $other] - [mean $history]}] $into]
}

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts -nonewline $handle $report_text
close $handle
puts $report_text
puts "Wrote $report_file"
