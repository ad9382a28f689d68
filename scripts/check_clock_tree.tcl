# ------------------------------------------------------------------
# check_clock_tree.tcl
# Clock skew and insertion delay at SS and FF
# ------------------------------------------------------------------

set check_name clock_tree
source [file join [file dirname [info script]] check_common.tcl]
source [file join $root_dir flow common.tcl]

set odb [input_file ODB $build_dir/6_final.odb]
set sdc [input_file FUNC_SDC $root_dir/constraints/func.sdc]
set corners {SS FF}

# ------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------

read_corner_libs $corners
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    cannot_run "$odb holds no block"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The figures describe the tree itself, so the 5% derates that sign-off
# applies to every path are taken off here.
unset_timing_derate

# Extracted where the database is routed, else estimated from placement
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef [file join $work_dir clock_tree.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    figure "database $odb, parasitics extracted"
} else {
    set_parasitic_estimates
    estimate_parasitics -placement
    figure "database $odb, parasitics estimated from placement (no routed wires)"
}

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------

# Skew adds to the setup uncertainty of every path inside the block and no
# budget covers it, so it is held to the 5% of the period that sign-off
# allows the port registers on this kit.
set skew_share 0.05

# Paths across the block edge share no clock buffer inside the block, so
# the 5% derates act on the whole insertion delay at the chip level. At 45%
# of the period the early and late derates together take 9% of a period
# (40 ps of clk_core), which the port budgets leave room for.
set insertion_share 0.45

# ------------------------------------------------------------------
# Latency and skew by clock and corner
# ------------------------------------------------------------------

# report_clock_latency gives the least and greatest arrival of the active
# edge over every register and macro clock pin of a clock.
# The reference history registers are clocked ahead of the rest by
# design, to give the paths they launch into the first reduction stage
# more of the period. Their lead is held to its own range, and the skew
# limit applies within the history and among all other registers. A lead
# of 60 ps at most keeps the paths into the history (71 ps of setup slack
# at SS in r06) positive.
set early_pattern {reference_history.history*}
set lead_min_ps 0.0
set lead_max_ps 60.0

# Register clock pins of one clock at one corner, macros left out, split
# into the early group and the rest. Each pin carries its early (min) and
# late (max) rise latency in ps, as report_clock_latency counts them.
proc pin_latencies {clock corner} {
    sta::worst_slack_cmd max
    set skip [::clock_arrival::macros]
    set early {}
    set rest {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] in $skip} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} {
            continue
        }
        set key [list $clock $corner rise]
        set times {}
        foreach side {min max} {
            set found [::clock_arrival::edges $vertex $edge $side]
            if {[dict exists $found $key]} {
                lappend times [expr {[dict get $found $key] * 1e12}]
            }
        }
        if {[llength $times] == 0} {
            continue
        }
        if {[llength $times] != 2} {
            cannot_run "no early and late latency of [sta::get_full_name $pin] at $corner"
        }
        set entry [list {*}$times [sta::get_full_name $pin]]
        if {[string match $::early_pattern [sta::get_full_name [$pin instance]]]} {
            lappend early $entry
        } else {
            lappend rest $entry
        }
    }
    if {[llength $rest] == 0} {
        cannot_run "$clock reaches no register at $corner"
    }
    return [list $early $rest]
}

proc mean_ps {entries} {
    set sum 0.0
    foreach entry $entries {
        set sum [expr {$sum + ([lindex $entry 0] + [lindex $entry 1]) / 2.0}]
    }
    return [expr {$sum / [llength $entries]}]
}

# Least early latency, greatest late latency, and the pins that have them
proc latency_range {entries} {
    set least [lindex [lsort -real -index 0 $entries] 0]
    set greatest [lindex [lsort -real -index 1 $entries] end]
    return [list [lindex $least 0] [lindex $greatest 1] [lindex $least 2] [lindex $greatest 2]]
}

set misses {}
figure [format "%-9s %-6s %10s %12s %10s %10s %10s %9s %10s" clock corner period_ps insertion_ps limit_ps \
    skew_ps limit_ps lead_ps range_ps]
foreach clock {clk_core clk_reg} {
    set period [get_property [get_clocks $clock] period]
    set skew_limit [expr {$skew_share * $period}]
    set insertion_limit [expr {$insertion_share * $period}]
    foreach corner $corners {
        lassign [pin_latencies $clock $corner] early rest
        lassign [latency_range [concat $early $rest]] least greatest
        lassign [latency_range $rest] rest_least rest_greatest early_pin late_pin
        set skew [expr {$rest_greatest - $rest_least}]
        set lead "-"
        if {[llength $early] > 0} {
            set lead [format "%.1f" [expr {[mean_ps $rest] - [mean_ps $early]}]]
        }
        figure [format "%-9s %-6s %10.1f %5.1f-%-6.1f %10.1f %10.1f %10.1f %9s %4.0f-%-5.0f" $clock $corner $period \
            $least $greatest $insertion_limit $skew $skew_limit $lead $lead_min_ps $lead_max_ps]
        figure "$clock $corner earliest at $early_pin, latest at $late_pin (history left out)"
        if {$greatest > $insertion_limit} {
            lappend misses [format "%s insertion delay %.1f ps at %s (limit %.1f ps)" $clock $greatest $corner $insertion_limit]
        }
        if {$skew > $skew_limit} {
            lappend misses [format "%s skew %.1f ps at %s (limit %.1f ps)" $clock $skew $corner $skew_limit]
        }
        if {[llength $early] > 0} {
            lassign [latency_range $early] history_least history_greatest
            set history_skew [expr {$history_greatest - $history_least}]
            figure [format "%s %s history: %d pins, skew %.1f ps, %.1f ps ahead of the rest" $clock $corner \
                [llength $early] $history_skew $lead]
            if {$history_skew > $skew_limit} {
                lappend misses [format "%s history skew %.1f ps at %s (limit %.1f ps)" $clock $history_skew $corner $skew_limit]
            }
            if {$lead < $lead_min_ps || $lead > $lead_max_ps} {
                lappend misses [format "%s history lead %.1f ps at %s (range %.0f to %.0f ps)" $clock $lead $corner \
                    $lead_min_ps $lead_max_ps]
            }
        } elseif {$clock eq "clk_core"} {
            cannot_run "no reference history register on $clock"
        }
    }
}
verdict $misses
