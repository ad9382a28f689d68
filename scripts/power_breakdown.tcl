# ------------------------------------------------------------------
# power_breakdown.tcl
# Workload power by unit, net group and clock part
# ------------------------------------------------------------------

# Run as: openroad -no_init -exit scripts/power_breakdown.tcl (make power-breakdown)

# Two threads, so that the report can run beside a flow stage
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 2
}
source [file join [file dirname [info script]] .. flow place_common.tcl]

source [file join [file dirname [info script]] report_common.tcl]

set instances_file [input_path POWER_INSTANCES $root_dir/build/signoff/$design/power/instances.tsv]
set signoff_report [input_path SIGNOFF_REPORT $root_dir/build/signoff/$design/report.json]
set limits_file    [input_path SIGNOFF_LIMITS $root_dir/signoff/$design.limits.toml]
set final_odb      [input_path ODB $build_dir/6_final.odb]
set report_file    [expr {[info exists ::env(POWER_REPORT)] ? $::env(POWER_REPORT) : "$report_dir/power_breakdown.rpt"}]
set run_name       [expr {[info exists ::env(RUN_NAME)] && $::env(RUN_NAME) ne "" ? $::env(RUN_NAME) : "unnamed"}]

# A run that stops leaves no report behind
file delete -force $report_file

# ------------------------------------------------------------------
# Power of each instance
# ------------------------------------------------------------------

# One row a leaf instance, fill and tap cells included, in watts. Names
# carry no escapes.
set header "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set handle [open $instances_file r]
if {[gets $handle line] < 0 || $line ne $header} {
    fail "$instances_file does not start with the header '$header'"
}
set line_number 1
while {[gets $handle line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        fail "unparsed line $line_number of $instances_file: '$line'"
    }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value] || [regexp -nocase {nan|inf} $value]} {
            fail "unparsed number '$value' on line $line_number of $instances_file"
        }
    }
    if {abs($internal + $switching + $leakage - $total) > 1e-6 * abs($total) + 1e-15} {
        fail "line $line_number of $instances_file: the three parts do not add up to total_w"
    }
    if {[info exists power($name)]} {
        fail "instance $name appears twice in $instances_file"
    }
    set power($name) [list $internal $switching $leakage]
    set cell_of($name) $cell
}
close $handle
set rows [expr {$line_number - 1}]
if {$rows == 0} {
    fail "$instances_file holds no instance"
}

# Sign-off's groups, to hold the classification below to them
package require json
set handle [open $signoff_report r]
if {[catch {::json::json2dict [read $handle]} signoff]} {
    fail "$signoff_report is not JSON: $signoff"
}
close $handle
set signoff_figures {}
foreach figure {power_mw clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw leakage_power_mw} {
    if {![dict exists $signoff figures $figure]} {
        fail "$signoff_report holds no figure $figure"
    }
    dict set signoff_figures $figure [dict get $signoff figures $figure]
}

# Power that sign-off adds to each register file, which the file leaves out
set handle [open $limits_file r]
set macro_mw [dict create]
foreach {- macro value} [regexp -all -inline -line {^\s*macro_mw\.(\S+)\s*=\s*(\S+)\s*$} [read $handle]] {
    if {![string is double -strict $value]} {
        fail "unparsed macro_mw value '$value' for $macro in $limits_file"
    }
    dict set macro_mw $macro $value
}
close $handle

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

read_db $final_odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$final_odb holds no block"
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# Every instance of the database has its row, under its own cell, and no
# row is left over.
set instance_count 0
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![info exists power($name)]} {
        fail "instance $name of the database has no row in $instances_file"
    }
    if {$cell_of($name) ne [[$inst getMaster] getName]} {
        fail "instance $name is $cell_of($name) in $instances_file and [[$inst getMaster] getName] in the database"
    }
    incr instance_count
}
if {$instance_count != $rows} {
    fail "$instances_file has $rows rows and the database $instance_count instances"
}

proc is_physical {inst} {
    return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}}]
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------

# As OpenSTA counts it: every cell between a clock port and the register
# and macro clock pins, clock gates through their CLK pin only.
set clock_ports {clk_core clk_reg}
set clock_cells [dict create]
set clock_pins  {}
set queue {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port $port in $final_odb"
    }
    lappend queue [$bterm getNet]
}
while {[llength $queue] > 0} {
    set next {}
    foreach net $queue {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_gate $inst]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
            } elseif {[is_register $inst] || [is_macro $inst]} {
                lappend clock_pins $iterm
                continue
            }
            if {[dict exists $clock_cells [$inst getName]]} {
                continue
            }
            dict set clock_cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set queue $next
}

# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------

# Unit of a cell by its own name, the order of the rows below
set unit_patterns {
    reduction          {*phase_reduction*}
    reference_history  {*reference_history*}
    tap_adaptation     {*tap_adapt*}
    table_adaptation   {*table_adapt*}
    pattern_table      {*pattern_table*}
    reference_delay    {*reference_delay*}
    cancel_output      {*cancel_output*}
    register_port      {*register_bridge* *control_registers*}
    spare_cells        {spare_*}
    other              {*core_reset* *reg_reset* scan_*}
}

proc name_unit {name} {
    foreach {unit patterns} $::unit_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                if {$unit eq "reduction"} {
                    set phase [name_phase $name]
                    return [expr {$phase < 0 ? "other" : "phase$phase"}]
                }
                return $unit
            }
        }
    }
    return ""
}

# assign_labels takes the label of every named cell and net from
# name_label. This definition replaces the flow's and gives the unit, so
# cells renamed by flat synthesis join their unit by the flow's own rules.
proc name_label {name} {
    return [name_unit $name]
}
set unit_of [assign_labels]

set unit_rows {
    phase0             "reduction, phase 0"
    phase1             "reduction, phase 1"
    phase2             "reduction, phase 2"
    phase3             "reduction, phase 3"
    phase4             "reduction, phase 4"
    reference_history  "reference history"
    tap_adaptation     "tap adaptation"
    table_adaptation   "table adaptation"
    pattern_table      "pattern table"
    reference_delay    "reference delay"
    cancel_output      "cancel output"
    register_port      "register port, control registers"
    spare_cells        "spare cells"
    other              "other"
}

# ------------------------------------------------------------------
# Sums
# ------------------------------------------------------------------

proc add {array_name key values} {
    upvar #0 $array_name sums
    if {![info exists sums($key)]} {
        set sums($key) {0 0.0 0.0 0.0}
    }
    lassign $sums($key) count internal switching leakage
    lassign $values more_internal more_switching more_leakage
    set sums($key) [list [incr count] [expr {$internal + $more_internal}] \
        [expr {$switching + $more_switching}] [expr {$leakage + $more_leakage}]]
}

proc sum_of {array_name key} {
    upvar #0 $array_name sums
    return [expr {[info exists sums($key)] ? $sums($key) : {0 0.0 0.0 0.0}}]
}

proc mw {watts} {
    return [format "%.3f" [expr {$watts * 1e3}]]
}

proc ratio {numerator denominator scale} {
    if {$denominator == 0} {
        return "-"
    }
    return [format "%.3f" [expr {$scale * $numerator / $denominator}]]
}

# Group of each instance as OpenSTA sorts them: macros, the clock network,
# cells with a register, and the rest.
set totals {0.0 0.0 0.0}
set macros {}
set named_count [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set values $power([plain $name])
    set totals [lmap total $totals value $values { expr {$total + $value} }]
    if {[is_physical $inst]} {
        add group_sums physical $values
    } elseif {[is_macro $inst]} {
        add group_sums macro $values
        lappend macros $inst
    } elseif {[dict exists $clock_cells $name]} {
        add group_sums clock $values
    } else {
        set kind [expr {[is_register $inst] ? "sequential" : "combinational"}]
        add group_sums $kind $values
        set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "other"}]
        add unit_sums "$unit $kind" $values
        add unit_sums $unit $values
        if {[name_unit $name] ne ""} {
            dict incr named_count $unit
        }
    }
}
set file_total [tcl::mathop::+ {*}$totals]

# ------------------------------------------------------------------
# History and tap nets
# ------------------------------------------------------------------

# Column of an x in um: 0 to 4 for the phase columns, -1 west of them and
# 5 east of them.
set columns [lmap column [split [block_property phase_columns] ,] { lmap x $column { expr {$x} } }]
if {[llength $columns] != $phase_count} {
    fail "the database holds [llength $columns] phase columns, not $phase_count"
}
proc column_of {x} {
    if {$x < [lindex $::columns 0 0]} {
        return -1
    }
    set index 0
    foreach column $::columns {
        if {$x < [lindex $column 1]} {
            return $index
        }
        incr index
    }
    return $index
}

proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

# Output net of a driver. OpenSTA gives switching power by driving
# instance, as the sum over its outputs, so a net carries its driver's
# switching power only where the driver has one output.
proc driven_net {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    if {[llength $nets] > 1} {
        fail "[plain [$inst getName]] drives [llength $nets] nets, so its switching power has no single net"
    }
    return [lindex $nets 0]
}

# The nets that a group of registers drives, and below them the nets of
# the buffers and inverters that repeat them
proc net_family {registers} {
    set family {}
    set queue [lmap inst $registers { list $inst register }]
    while {[llength $queue] > 0} {
        set next {}
        foreach entry $queue {
            lassign $entry inst level
            set net [driven_net $inst]
            if {$net eq "NULL" || $net eq ""} {
                continue
            }
            lappend family [list $net $inst $level]
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && [is_repeater $load] && ![dict exists $::clock_cells [$load getName]]} {
                    lappend next [list $load repeater]
                }
            }
        }
        set queue $next
    }
    return $family
}

set history_registers {}
set tap_registers {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![is_register $inst]} {
        continue
    }
    if {[string match reference_history.history* $name]} {
        lappend history_registers $inst
    } elseif {[regexp {^tap_adapt\.tap\[\d+\]\.accumulator\[(\d+)\]} $name -> bit] && $bit >= 10} {
        lappend tap_registers $inst
    }
}
if {[llength $history_registers] == 0 || [llength $tap_registers] == 0} {
    fail "found [llength $history_registers] history and [llength $tap_registers] tap registers by name"
}

foreach {group registers} [list history $history_registers tap $tap_registers] {
    foreach entry [net_family $registers] {
        lassign $entry net inst level
        set box [$net getTermBBox]
        set x0 [um [$box xMin]]
        set x1 [um [$box xMax]]
        set length [expr {$x1 - $x0 + [um [$box yMax]] - [um [$box yMin]]}]
        set first [column_of $x0]
        set last [column_of $x1]
        set crossing [expr {$first != $last ? "crossing" : "within"}]
        set switching [lindex $power([plain [$inst getName]]) 1]
        foreach key [list "$group $level $crossing" "$group all $crossing" "$group all all"] {
            add net_sums $key [list $length $switching 0.0]
        }
        add span_sums "$group [expr {$last - $first + 1}]" {0.0 0.0 0.0}
    }
}

# ------------------------------------------------------------------
# Clock parts
# ------------------------------------------------------------------

# Buffers that the flow names, then the tree builder's cells by the
# branch they hang on
proc named_part {inst} {
    set name [plain [$inst getName]]
    if {[is_gate $inst]} {
        return "clock gates (ICG)"
    }
    foreach {pattern part} {
        clock_trunk_*           "trunk buffers"
        clock_column_*_head     "column head buffers"
        clock_column_*_delay*   "column delay buffers"
        clock_column_*          "column buffers"
        clock_gates_*           "gate band buffers"
        clock_history_*         "history branch buffers"
    } {
        if {[string match $pattern $name]} {
            return $part
        }
    }
    if {[regexp {^(.*)_delay$} [$inst getName] -> gate_name]} {
        set gate [[ord::get_db_block] findInst $gate_name]
        if {$gate ne "NULL" && [is_gate $gate]} {
            return "gate delay buffers"
        }
    }
    return ""
}

proc branch_part {inst} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
        if {[llength [$net getBTerms]] > 0} {
            return "tree builder, [[lindex [$net getBTerms] 0] getName] tree"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set part [named_part $inst]
        switch -- $part {
            "column buffers"         { return "tree builder, column trees" }
            "history branch buffers" { return "tree builder, history trees" }
            "clock gates (ICG)"      { return "tree builder, gated trees" }
        }
    }
    return ""
}

set clock_part_rows {
    "trunk buffers" "column head buffers" "column buffers" "column delay buffers"
    "gate band buffers" "gate delay buffers" "clock gates (ICG)" "history branch buffers"
    "tree builder, column trees" "tree builder, history trees" "tree builder, gated trees"
    "tree builder, clk_reg tree"
}
dict for {name inst} $clock_cells {
    set part [named_part $inst]
    if {$part eq ""} {
        set part [branch_part $inst]
    }
    if {$part ni $clock_part_rows} {
        fail "clock cell [plain $name] belongs to no part of the tree"
    }
    add clock_part_sums $part $power([plain $name])
}

# Register clock pins. The file gives one internal power a flop, so its
# clock pin's share cannot be separated. A flop whose output never toggled
# in the workload spends its internal power on its clock pin (and on scan
# input toggles), so the median of such flops on a free-running clock
# estimates the share of every flop of that clock and cell. Gated flops
# keep only the upper bound, since each gate runs its clock part of the time.
proc gated_clock {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [list [[lindex $ports 0] getName] 0]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[is_gate $inst]} {
            return [list [lindex [gated_clock [$inst findITerm CLK]] 0] 1]
        }
        set input ""
        foreach other [$inst getITerms] {
            if {[$other isInputSignal]} {
                set input $other
            }
        }
        set net [$input getNet]
    }
    fail "no clock port above [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

set flop_groups [dict create]
foreach iterm $clock_pins {
    set inst [$iterm getInst]
    if {[is_macro $inst]} {
        continue
    }
    lassign [gated_clock $iterm] clock gated
    set key [list $clock [expr {$gated ? "gated" : "free-running"}] [[$inst getMaster] getName]]
    lassign $power([plain [$inst getName]]) internal switching
    dict lappend flop_groups $key [list $internal $switching]
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# ------------------------------------------------------------------
# Totals against sign-off
# ------------------------------------------------------------------

proc group_total {group} {
    lassign [sum_of group_sums $group] count internal switching leakage
    return [expr {$internal + $switching + $leakage}]
}

# The classification must give sign-off's groups, or the units below would
# be wrong. Only the register files differ, by sign-off's own addition.
foreach {group figure} {combinational combinational_power_mw sequential sequential_power_mw clock clock_power_mw} {
    set here [expr {1e3 * [group_total $group]}]
    if {abs($here - [dict get $signoff_figures $figure]) > 0.001} {
        fail [format "the %s group holds %.3f mW here and %.3f mW in %s" $group $here \
            [dict get $signoff_figures $figure] $signoff_report]
    }
}
set macro_added [expr {[dict get $signoff_figures power_mw] * 1e-3 - $file_total}]
set macro_count [dict create]
foreach inst $macros {
    dict incr macro_count [[$inst getMaster] getName]
}
set limits_added 0.0
set limits_terms {}
dict for {macro count} $macro_count {
    if {[dict exists $macro_mw $macro]} {
        set limits_added [expr {$limits_added + $count * [dict get $macro_mw $macro] * 1e-3}]
        lappend limits_terms "$count x [dict get $macro_mw $macro] mW ($macro)"
    }
}
if {abs($macro_added - $limits_added) > 1e-6} {
    fail "sign-off's total exceeds the file's by [mw $macro_added] mW, and power.macro_mw of $limits_file\
        accounts for [mw $limits_added] mW"
}
set signoff_total_text ""
if {[dict exists $signoff checks power items]} {
    foreach item [dict get $signoff checks power items] {
        if {[dict exists $item name] && [dict get $item name] eq "total"} {
            set signoff_total_text [dict get $item text]
        }
    }
}
if {$signoff_total_text eq ""} {
    fail "$signoff_report holds no total item of the power check"
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report_text ""
proc line {{text ""}} {
    append ::report_text $text \n
}

# Prose wrapped at 80 columns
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

line "power_breakdown  run $run_name"
line
line "Inputs and their SHA-256:"
line
foreach {label path} [list instances $instances_file database $final_odb "sign-off report" $signoff_report \
    limits $limits_file] {
    line [format "  %-16s %s" $label $path]
    line [format "  %-16s %s" "" [checksum $path]]
}
line
paragraph "The file holds one row for each of the database's $rows leaf instances.\
    [lindex [sum_of group_sums physical] 0] of them are fill and tap cells, which carry\
    [mw [group_total physical]] mW. Sign-off's power check reads '$signoff_total_text'.\
    Power is in mW, and dynamic power is internal and switching power together."

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

line "1 Groups"
line
paragraph "The rows fall into OpenSTA's groups as below, against sign-off's figures."
line [format "  %-16s %7s %10s %10s %10s %10s %10s" group cells internal switching leakage total sign-off]
foreach {group figure} {
    combinational combinational_power_mw
    sequential    sequential_power_mw
    clock         clock_power_mw
    macro         macro_power_mw
    physical      ""
} {
    lassign [sum_of group_sums $group] count internal switching leakage
    set reference [expr {$figure eq "" ? "-" : [format "%.3f" [dict get $signoff_figures $figure]]}]
    set label [expr {$group eq "physical" ? "fill and tap" : $group}]
    line [format "  %-16s %7d %10s %10s %10s %10s %10s" $label $count [mw $internal] [mw $switching] \
        [mw $leakage] [mw [group_total $group]] $reference]
}
lassign $totals internal switching leakage
line [format "  %-16s %7d %10s %10s %10s %10s %10.3f" "file total" $rows [mw $internal] [mw $switching] \
    [mw $leakage] [mw $file_total] [dict get $signoff_figures power_mw]]
line
paragraph "Sign-off's total and macro group hold [mw $macro_added] mW more than the file,\
    which is what power.macro_mw of the limits adds to the register files:\
    [join $limits_terms { + }]. Sign-off's leakage figure\
    ([format %.3f [dict get $signoff_figures leakage_power_mw]] mW) is part of the four\
    groups and not a group of its own."

# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------

line "2 Logic by unit"
line
paragraph "Combinational and sequential cells by unit, outside the clock network. A cell\
    whose own name survived synthesis takes its unit from the name (column named).\
    Every other cell takes it from assign_labels of flow/place_common.tcl, run with the\
    units in place of the region labels. Such a cell joins the unit of the nearest\
    named register or named net that its output reaches, and failing that the unit of\
    its nearest labelled neighbour over nets of 16 pins at most. Other holds the reset\
    synchronizers, the scan port logic and what assign_labels leaves unlabelled."
line [format "  %-34s %6s %6s %9s %9s %9s %9s %9s %7s" unit cells named comb_dyn comb_leak seq_dyn seq_leak \
    total share]
set logic_total 0.0
foreach {unit label} $unit_rows {
    lassign [sum_of unit_sums "$unit combinational"] - comb_internal comb_switching comb_leakage
    lassign [sum_of unit_sums "$unit sequential"] - seq_internal seq_switching seq_leakage
    lassign [sum_of unit_sums $unit] count internal switching leakage
    set total [expr {$internal + $switching + $leakage}]
    set logic_total [expr {$logic_total + $total}]
    set named [expr {[dict exists $named_count $unit] ? [dict get $named_count $unit] : 0}]
    line [format "  %-34s %6d %6d %9s %9s %9s %9s %9s %6.1f%%" $label $count $named \
        [mw [expr {$comb_internal + $comb_switching}]] [mw $comb_leakage] \
        [mw [expr {$seq_internal + $seq_switching}]] [mw $seq_leakage] [mw $total] \
        [expr {100.0 * $total / $file_total}]]
}
lassign [sum_of group_sums combinational] comb_count comb_internal comb_switching comb_leakage
lassign [sum_of group_sums sequential] seq_count seq_internal seq_switching seq_leakage
line [format "  %-34s %6d %6s %9s %9s %9s %9s %9s %6.1f%%" "logic total" [expr {$comb_count + $seq_count}] "" \
    [mw [expr {$comb_internal + $comb_switching}]] [mw $comb_leakage] \
    [mw [expr {$seq_internal + $seq_switching}]] [mw $seq_leakage] [mw $logic_total] \
    [expr {100.0 * $logic_total / $file_total}]]
line
paragraph "The register files and the clock network fall in no unit row. The register files\
    are listed below under their instance names, which give their unit, without\
    sign-off's addition."
line [format "  %-50s %-20s %9s %9s %9s" instance macro dynamic leakage total]
set macro_total 0.0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macros] {
    lassign $power([plain [$inst getName]]) internal switching leakage
    set total [expr {$internal + $switching + $leakage}]
    set macro_total [expr {$macro_total + $total}]
    line [format "  %-50s %-20s %9s %9s %9s" [plain [$inst getName]] [[$inst getMaster] getName] \
        [mw [expr {$internal + $switching}]] [mw $leakage] [mw $total]]
}
line
set parts [list "logic by unit" $logic_total "register files" $macro_total \
    "clock network (section 4)" [group_total clock] "fill and tap cells" [group_total physical]]
set parts_total [tcl::mathop::+ {*}[dict values $parts]]
if {abs($parts_total - $file_total) > 1e-9} {
    fail "the parts add up to [mw $parts_total] mW and the file to [mw $file_total] mW"
}
paragraph "The parts add up to the file's total."
dict for {label value} $parts {
    line [format "  %-28s %9s" $label [mw $value]]
}
line [format "  %-28s %9s" "file total" [mw $parts_total]]
line

# ------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------

line "3 History and tap nets"
line
paragraph "History nets are driven by the reference_history registers and tap nets by the\
    tap bits of tap_adapt (accumulator bits 21 to 10). Repeater nets are driven by\
    the buffers and inverters that repeat them. OpenSTA gives switching power by\
    driving instance, as half the net's load capacitance (pins and extracted wire)\
    times the square of the supply and the toggle rate. A net's switching power is\
    therefore that of its driver, and every driver here has one output. A net\
    crosses a column edge where the bounding box of its pins spans more than one\
    phase column or reaches out of them. Length is the half perimeter of that box.\
    Switching power is in mW, per net in uW and per mm of length in uW."
line [format "  %-36s %6s %10s %10s %10s %10s" nets count length_um switching per_net per_mm]
foreach group {history tap} {
    foreach {level level_label} {register "register output" repeater repeater all all} {
        foreach crossing {crossing within} {
            lassign [sum_of net_sums "$group $level $crossing"] count length switching
            line [format "  %-36s %6d %10.1f %10s %10s %10s" "$group, $level_label, $crossing" $count $length \
                [mw $switching] [ratio $switching $count 1e6] [ratio $switching $length 1e9]]
        }
    }
    lassign [sum_of net_sums "$group all all"] count length switching
    line [format "  %-36s %6d %10.1f %10s %10s %10s" "$group, all" $count $length [mw $switching] \
        [ratio $switching $count 1e6] [ratio $switching $length 1e9]]
    line
}
set net_switching [expr {[lindex [sum_of net_sums "history all all"] 2] + [lindex [sum_of net_sums "tap all all"] 2]}]
paragraph "These nets take [mw $net_switching] mW of the file's [mw [lindex $totals 1]] mW of\
    switching power. By the number of phase columns that their box spans, the space\
    west or east of the columns counting as one more, the nets are:"
line [format "  %-10s %7s %7s %7s %7s %7s %7s %7s" nets 1 2 3 4 5 6 7]
foreach group {history tap} {
    set counts {}
    for {set span 1} {$span <= 7} {incr span} {
        lappend counts [lindex [sum_of span_sums "$group $span"] 0]
    }
    line [format "  %-10s %7d %7d %7d %7d %7d %7d %7d" $group {*}$counts]
}
line

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

line "4 Clock network"
line
paragraph "The clock network by part. The tree builder's buffers and dummy loads count with\
    the branch that they hang on."
line [format "  %-32s %6s %10s %10s %10s" part cells dynamic leakage total]
foreach part $clock_part_rows {
    lassign [sum_of clock_part_sums $part] count internal switching leakage
    line [format "  %-32s %6d %10s %10s %10s" $part $count [mw [expr {$internal + $switching}]] [mw $leakage] \
        [mw [expr {$internal + $switching + $leakage}]]]
}
lassign [sum_of group_sums clock] count internal switching leakage
line [format "  %-32s %6d %10s %10s %10s" "clock network" $count [mw [expr {$internal + $switching}]] [mw $leakage] \
    [mw [group_total clock]]]
line
paragraph "Register clock pins. The file gives a flop's internal power as one figure, so\
    the part that its clock pin takes cannot be separated, and the flops' internal\
    power is its upper bound. A flop whose output never toggled in the workload\
    (column idle) spends its internal power on its clock pin and on scan input\
    toggles. On a free-running clock the median of such flops (idle_uw), times the\
    flops of that clock and cell, estimates the clock pins' share. A gate runs its\
    clock part of the time, so gated flops keep the upper bound alone. The\
    register files' clock pins are part of their power in section 2."
line [format "  %-9s %-13s %-24s %6s %10s %6s %10s %10s" clock tree cell flops internal idle idle_uw estimate]
set bound_total 0.0
set estimate_total 0.0
foreach key [lsort [dict keys $flop_groups]] {
    lassign $key clock kind cell
    set entries [dict get $flop_groups $key]
    set internal [tcl::mathop::+ 0.0 {*}[lmap entry $entries { lindex $entry 0 }]]
    set idle [lmap entry [lsearch -all -inline -index 1 -real $entries 0.0] { lindex $entry 0 }]
    set bound_total [expr {$bound_total + $internal}]
    set idle_figure "-"
    set estimate "-"
    if {$kind eq "free-running" && [llength $idle] > 0} {
        set idle_figure [format "%.3f" [expr {1e6 * [median $idle]}]]
        set estimate_watts [expr {[llength $entries] * [median $idle]}]
        set estimate [mw $estimate_watts]
        set estimate_total [expr {$estimate_total + $estimate_watts}]
    }
    line [format "  %-9s %-13s %-24s %6d %10s %6d %10s %10s" $clock $kind $cell [llength $entries] [mw $internal] \
        [llength $idle] $idle_figure $estimate]
}
line [format "  %-9s %-13s %-24s %6d %10s %6s %10s %10s" all "" "" \
    [tcl::mathop::+ {*}[lmap entries [dict values $flop_groups] { llength $entries }]] [mw $bound_total] "" "" \
    [mw $estimate_total]]

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts -nonewline $handle $report_text
close $handle
puts $report_text
puts "Wrote $report_file"
