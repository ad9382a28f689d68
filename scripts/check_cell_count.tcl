# ------------------------------------------------------------------
# check_cell_count.tcl
# Logic and spare cell counts against the plan
# ------------------------------------------------------------------

set check_name cell_count
source [file join [file dirname [info script]] check_common.tcl]

set netlist    [input_file SYNTH_NETLIST $build_dir/synth/echo_dpd.synth.v]
set spares_odb [file normalize [input_file SPARES_ODB $build_dir/6_final.odb]]
set plan_file  [file join $root_dir flow spare_plan.tcl]

# ------------------------------------------------------------------
# Logic cells
# ------------------------------------------------------------------

# The flow's own count, so that the check and runs/ agree on what a logic
# cell is (buffers and ties aside)
if {[catch {exec tclsh [file join $root_dir flow count_cells.tcl] $netlist} counts]} {
    cannot_run "count_cells.tcl failed: $counts"
}
if {![regexp -line {^logic_cells\s+(\d+)\s*$} $counts -> logic_cells]} {
    cannot_run "no logic_cells line from count_cells.tcl"
}

set planned   50000
set tolerance 0.10
set deviation [expr {double($logic_cells - $planned) / $planned}]
figure [format "logic cells %d, planned %d, deviation %+.1f%% (limit +-%.0f%%)" \
    $logic_cells $planned [expr {100 * $deviation}] [expr {100 * $tolerance}]]

set misses {}
if {abs($deviation) > $tolerance} {
    lappend misses [format "%d logic cells, %+.1f%% from the planned %d" $logic_cells [expr {100 * $deviation}] $planned]
}

# ------------------------------------------------------------------
# Spare plan
# ------------------------------------------------------------------

# The plan holds settings only, so it is read in an interpreter of its own
if {![file isfile $plan_file]} {
    cannot_run "$plan_file not found"
}
set plan [interp create]
if {[catch {$plan eval [list source $plan_file]; $plan eval {list $spare_gates $spare_groups}} lists]} {
    cannot_run "cannot read the spare plan $plan_file: $lists"
}
interp delete $plan
lassign $lists spare_gates spare_groups
if {[llength $spare_groups] == 0 || [llength $spare_groups] % 6 != 0} {
    cannot_run "spare groups of $plan_file are not rows of six values"
}

set group_gates 0
foreach {kind entry} $spare_gates {
    set count [lindex $entry 1]
    if {![string is integer -strict $count]} {
        cannot_run "unreadable count '$count' of spare $kind in $plan_file"
    }
    incr group_gates $count
}
set group_count [expr {[llength $spare_groups] / 6}]
set planned_spares [dict create gates [expr {$group_count * $group_gates}] flops 0 ties $group_count]
foreach {group region x y core_flops reg_flops} $spare_groups {
    if {![string is integer -strict $core_flops] || ![string is integer -strict $reg_flops]} {
        cannot_run "unreadable flop counts of spare group $group in $plan_file"
    }
    dict incr planned_spares flops [expr {$core_flops + $reg_flops}]
}

# ------------------------------------------------------------------
# Spare cells of the final database
# ------------------------------------------------------------------

# A short OpenROAD session lists the instances named spare_* with their
# masters, and ends on a line of its own so that a cut-off list is seen.
set lister [file join $work_dir spare_cells.tcl]
set handle [open $lister w]
puts $handle {
    read_db $::env(SPARES_ODB)
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            puts "spare_cell [$inst getName] [[$inst getMaster] getName]"
        }
    }
    puts "spare_cells listed"
}
close $handle

set status [catch {exec env SPARES_ODB=$spares_odb timeout 900 \
    openroad -no_init -no_splash -threads 2 -exit $lister 2>@1} listing]
if {$status || ![regexp -line {^spare_cells listed$} $listing]} {
    cannot_run "no spare cell list from $spares_odb: [lrange [split $listing \n] end-2 end]"
}

set spares [dict create gates 0 flops 0 ties 0]
foreach {line name master} [regexp -all -inline -line {^spare_cell (\S+) (\S+)$} $listing] {
    switch -glob $master {
        TIE*    { dict incr spares ties }
        SDF*    -
        DFF*    { dict incr spares flops }
        default { dict incr spares gates }
    }
}

# ------------------------------------------------------------------
# Against the spare plan
# ------------------------------------------------------------------

# Ties only hold the spare inputs, so they are given apart from the spare
# cells.
proc spare_text {counts} {
    set gates [dict get $counts gates]
    set flops [dict get $counts flops]
    return [format "%d (%d gates, %d flops) and %d ties" [expr {$gates + $flops}] $gates $flops [dict get $counts ties]]
}
figure "spare cells [spare_text $spares] in $spares_odb, planned [spare_text $planned_spares]"
foreach kind {gates flops ties} {
    if {[dict get $spares $kind] != [dict get $planned_spares $kind]} {
        lappend misses "spare $kind [dict get $spares $kind], the plan places [dict get $planned_spares $kind]"
    }
}
verdict $misses
