# ------------------------------------------------------------------
# eco_metal.tcl
# Metal-only change on the spare cells
# ------------------------------------------------------------------

# Change file (ECO_CHANGE), one command a line, names as the database
# spells them and in braces where they hold a bracket, backslash or dollar
# sign. Every other command is refused.
#
#   eco_new_net    NET            new signal net
#   eco_connect    SPARE PIN NET  spare pin onto an existing net
#   eco_tie        SPARE PIN      spare input back to its group's tie net
#   eco_disconnect SPARE PIN      spare output left open
#   eco_move_load  CELL PIN NET   input pin of a logic cell onto another net
#   eco_net_of     CELL PIN       name of the net on a pin, for use in brackets
#
# No cell is added, removed, moved or resized. A spare that is taken into
# use loses its dont_touch, which is reported.

set script [file normalize [info script]]
source [file join [file dirname $script] route_common.tcl]
source [file join [file dirname $script] spare_plan.tcl]
set start [clock milliseconds]

set eco_odb          [expr {[info exists ::env(ECO_ODB)] ? $::env(ECO_ODB) : "$build_dir/6_final.odb"}]
set eco_odb          [file normalize $eco_odb]
set eco_spef         [file rootname $eco_odb].spef
set edit_odb         $build_dir/7_eco_metal_edit.odb
set edit_file        $report_dir/7_eco_metal_edit.dict
set drc_file         $report_dir/7_eco_metal.drc
set layer_adjustment 0.25
set route_sessions   3

foreach file [list $eco_odb $eco_spef] {
    if {![file exists $file]} {
        fail "$file not found"
    }
}

# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

proc placement_snapshot {block} {
    set snapshot [dict create]
    foreach inst [$block getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient]]
    }
    return $snapshot
}

# Cells moved, resized, added and removed between two snapshots
proc placement_changes {before after} {
    set changes [dict create moved {} masters_changed {} added {} removed {}]
    dict for {name entry} $before {
        if {![dict exists $after $name]} {
            dict lappend changes removed $name
            continue
        }
        lassign $entry master location orient
        lassign [dict get $after $name] new_master new_location new_orient
        if {$master ne $new_master} {
            dict lappend changes masters_changed $name
        }
        if {$location ne $new_location || $orient ne $new_orient} {
            dict lappend changes moved $name
        }
    }
    dict for {name entry} $after {
        if {![dict exists $before $name]} {
            dict lappend changes added $name
        }
    }
    return $changes
}

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

proc read_dict {file} {
    if {![file exists $file]} {
        fail "$file not found"
    }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return $text
}

# Spare instances of the plan: name and group. Tie cells are left out,
# since their nets hold every unused input of a group.
set spares [dict create]
foreach {group region x y core_flops reg_flops} $spare_groups {
    dict for {kind entry} $spare_gates {
        for {set index 0} {$index < [lindex $entry 1]} {incr index} {
            dict set spares spare_${group}_${kind}_$index $group
        }
    }
    foreach {domain count} [list core $core_flops reg $reg_flops] {
        for {set index 0} {$index < $count} {incr index} {
            dict set spares spare_${group}_flop_${domain}_$index $group
        }
    }
}

# ==================================================================
# Sessions
# ==================================================================

# The change and the detailed route run in OpenROAD sessions of their own.
# After an incremental global route in the same session, the router took
# every net's guide as new and wired the routed nets a second time. A
# route session that ends with status 3 met DRT-1231 and has written the
# edit database again with more wires destroyed.
set eco_step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "all"}]
if {$eco_step ni {all edit route}} {
    fail "ECO_STEP $eco_step is not edit or route"
}

if {$eco_step eq "all"} {
    if {![info exists ::env(ECO_CHANGE)]} {
        fail "ECO_CHANGE names no change file"
    }
    file delete -force $edit_odb $edit_file $build_dir/7_eco_metal.odb $report_dir/7_eco_metal.rpt
    set ::env(ECO_STEP) edit
    if {[catch {exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr} message]} {
        fail "edit session failed: $message"
    }

    set ::env(ECO_STEP) route
    for {set session 1} {$session <= $route_sessions} {incr session} {
        set code [catch {exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr} message options]
        if {$code == 0} {
            stage_time eco_metal $start
            exit 0
        }
        set status [dict get $options -errorcode]
        if {[lindex $status 0] ne "CHILDSTATUS" || [lindex $status 2] != 3} {
            fail "route session $session failed: $message"
        }
        set edit [read_dict $edit_file]
        dict lappend edit sessions $session
        set channel [open $edit_file w]
        puts $channel $edit
        close $channel
    }
    fail "DRT-1231 still stops the route after $route_sessions sessions"
}

# ==================================================================
# Route session
# ==================================================================

if {$eco_step eq "route"} {
    read_corner_libs {SS FF}
    read_db $edit_odb
    set block [ord::get_db_block]
    set_routing_layers -signal $signal_layer_range -clock $clock_layer_range
    set edit [read_dict $edit_file]

    # DRT-1231 (a pin without access point) can stop an ECO route on nets
    # that were never touched. Those nets lose their wires too, and the
    # route starts again in a new session.
    set route_command [list detailed_route -output_drc $drc_file -droute_end_iter 5 -verbose 1]
    set code [catch {tee -variable route_log $route_command} message]
    if {$code != 0} {
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {[llength $pins] == 0} {
            fail "detailed route stopped: $message"
        }
        set access_nets {}
        foreach {match pin} $pins {
            set split [string last / $pin]
            set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            set mterm [string range $pin [expr {$split + 1}] end]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $mterm]}]
            if {$iterm eq "NULL"} {
                fail "DRT-1231 names pin $pin, which is not in the database"
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ni $access_nets} {
                lappend access_nets $net
            }
        }
        set destroyed [destroy_wires $access_nets]
        dict lappend edit access_nets {*}[lmap net $access_nets { $net getName }]
        puts "DRT-1231 on [llength [dict get $edit access_nets]] nets so far, wires destroyed on $destroyed"
        write_db $edit_odb
        set channel [open $edit_file w]
        puts $channel $edit
        close $channel
        exit 3
    }
    stage_time "ECO route" $start

    if {![design_is_routed -verbose]} {
        fail "nets left unrouted"
    }
    set violations [drt::detailed_route_num_drvs]

    # The database is written before extraction, which drops the router's
    # patches from it.
    save_stage 7_eco_metal

    # Placement against the input database
    set input_db [odb::dbDatabase_create]
    odb::read_db $input_db $eco_odb
    set input_snapshot [placement_snapshot [[$input_db getChip] getBlock]]
    set changes [placement_changes $input_snapshot [placement_snapshot $block]]
    odb::dbDatabase_destroy $input_db

    set_parasitic_estimates
    set_dont_use $dont_use_cells
    extract_routed_parasitics $build_dir/7_eco_metal.spef {SS FF}
    set ::clock_tree_built 1
    read_constraints
    release_scan_enable

    # Report
    set access_nets [expr {[dict exists $edit access_nets] ? [dict get $edit access_nets] : {}}]
    set figures [dict create \
        input_odb          $eco_odb \
        change_file        [dict get $edit change_file] \
        nets_changed       [llength [dict get $edit nets_changed]] \
        spares_used        [llength [dict get $edit spares_used]] \
        dont_touch_cleared [llength [dict get $edit dont_touch_cleared]] \
        access_nets        [llength $access_nets] \
        nets_rerouted      [expr {[llength [dict get $edit nets_changed]] + [llength $access_nets]}] \
        route_sessions     [expr {[llength [dict get $edit sessions]] + 1}] \
        router_violations  $violations]
    foreach key {moved masters_changed added removed} {
        dict set figures cells_$key [llength [dict get $changes $key]]
    }
    dict for {key value} [dict get $edit before] {
        if {[string match setup* $key] || [string match hold* $key]} {
            dict set figures before_$key $value
        }
    }
    set figures [dict merge $figures [timing_figures] [design_area_figures]]
    set report_file [write_stage_report 7_eco_metal $figures]

    set report [open $report_file a]
    set lists [list \
        "Nets changed"                 [dict get $edit nets_changed] \
        "Spares taken into use"        [dict get $edit spares_used] \
        "Spares whose dont_touch was cleared (expected for each spare taken into use)" \
                                       [dict get $edit dont_touch_cleared] \
        "Nets rerouted after DRT-1231" $access_nets]
    foreach {title names} $lists {
        puts $report "\n$title:"
        foreach name $names {
            puts $report "  $name"
        }
    }
    dict for {key names} $changes {
        foreach name $names {
            puts $report "cell $key: $name"
        }
    }
    puts $report ""
    close $report
    append_timing_reports $report_file
    foreach name [dict get $edit nets_changed] {
        set net [get_nets -quiet $name]
        if {[llength $net] == 1} {
            tee -quiet -append -file $report_file [list report_checks -through $net -path_delay min_max -digits 1]
        }
    }

    stage_time eco_metal_route $start
    foreach key {moved masters_changed added removed} {
        if {[dict get $figures cells_$key] > 0} {
            fail "[dict get $figures cells_$key] cells $key against $eco_odb"
        }
    }
    if {$violations > 0} {
        fail "$violations router violations left, listed in $drc_file"
    }
    exit 0
}

# ==================================================================
# Edit session
# ==================================================================

if {![info exists ::env(ECO_CHANGE)]} {
    fail "ECO_CHANGE names no change file"
}
set change_file [file normalize $::env(ECO_CHANGE)]
if {![file exists $change_file]} {
    fail "$change_file not found"
}

read_corner_libs {SS FF}
read_db $eco_odb
set block [ord::get_db_block]
if {![design_is_routed -verbose]} {
    fail "$eco_odb has unrouted nets"
}
set snapshot [placement_snapshot $block]

# Timing before the change
set_parasitic_estimates
set_dont_use $dont_use_cells
foreach corner {SS FF} {
    read_spef -corner $corner $eco_spef
}
set ::clock_tree_built 1
read_constraints
release_scan_enable
set before [timing_figures]
puts "Before the change: $before"

# ------------------------------------------------------------------
# Change vocabulary
# ------------------------------------------------------------------

set changed_nets [dict create]
set used_spares  [dict create]
set cleared      {}

proc eco_instance {name spare} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    if {$spare && ![dict exists $::spares $name]} {
        error "$name is not a spare gate or flop of the plan"
    }
    if {!$spare && [dict exists $::spares $name]} {
        error "$name is a spare: use eco_connect or eco_tie"
    }
    if {!$spare && ([string match spare_* $name] || [[$inst getMaster] getType] ne "CORE")} {
        error "$name is not a logic cell"
    }
    return $inst
}

# The clock and scan pins of a spare flop stay as the flow stitched them
proc eco_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
        error "[$inst getName]/$pin is a supply or clock pin"
    }
    if {[string match *_flop_* [$inst getName]] && $pin in {SE SI CLK}} {
        error "[$inst getName]/$pin is a clock or scan pin"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND CLOCK}} {
        error "[$inst getName]/$pin is on supply or clock net [$net getName]"
    }
    return $iterm
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    if {[$net getSigType] in {POWER GROUND CLOCK} || [string match spare_*_tie_net $name]} {
        error "net $name is a supply, clock or tie net"
    }
    return $net
}

# Moves a pin to a net, or leaves it open with NULL, and records both nets
proc eco_move {iterm net} {
    set old [$iterm getNet]
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $::spares $name]} {
        dict set ::used_spares $name $inst
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend ::cleared $name
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::changed_nets [$old getName] $old
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict set ::changed_nets [$net getName] $net
    }
    puts [format "ECO %s/%s: %s -> %s" $name [[$iterm getMTerm] getName] \
        [expr {$old eq "NULL" ? "open" : [$old getName]}] [expr {$net eq "NULL" ? "open" : [$net getName]}]]
}

proc eco_new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
        error "net $name would repeat the name of a net or instance"
    }
    set net [odb::dbNet_create $block $name]
    dict set ::changed_nets $name $net
    puts "ECO new net $name"
}

proc eco_net_of {cell pin} {
    set inst [[ord::get_db_block] findInst $cell]
    if {$inst eq "NULL"} {
        error "no instance $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$cell/$pin is on no net"
    }
    return [[$iterm getNet] getName]
}

proc eco_connect {spare pin net} {
    eco_move [eco_pin [eco_instance $spare 1] $pin] [eco_net $net]
}

proc eco_tie {spare pin} {
    set iterm [eco_pin [eco_instance $spare 1] $pin]
    if {![$iterm isInputSignal]} {
        error "$spare/$pin is not an input"
    }
    eco_move $iterm [[ord::get_db_block] findNet spare_[dict get $::spares $spare]_tie_net]
}

proc eco_disconnect {spare pin} {
    set iterm [eco_pin [eco_instance $spare 1] $pin]
    if {![$iterm isOutputSignal]} {
        error "$spare/$pin is an input: tie it with eco_tie"
    }
    eco_move $iterm NULL
}

proc eco_move_load {cell pin net} {
    set iterm [eco_pin [eco_instance $cell 0] $pin]
    if {![$iterm isInputSignal]} {
        error "$cell/$pin is not an input"
    }
    eco_move $iterm [eco_net $net]
}

# ------------------------------------------------------------------
# Change
# ------------------------------------------------------------------

set_routing_layers -signal $signal_layer_range -clock $clock_layer_range
set_global_routing_layer_adjustment $signal_layer_range $layer_adjustment
global_route -start_incremental

# The change file runs in a safe interpreter that knows only the six
# commands, so a stray odb or Tcl command stops the stage.
set sandbox [interp create -safe]
foreach command [interp eval $sandbox {info commands}] {
    interp hide $sandbox $command
}
foreach command {eco_new_net eco_connect eco_tie eco_disconnect eco_move_load eco_net_of} {
    interp alias $sandbox $command {} $command
}
set channel [open $change_file r]
set change [read $channel]
close $channel
if {[catch {interp eval $sandbox $change} message]} {
    fail "$change_file: $message"
}
interp delete $sandbox
if {[dict size $changed_nets] == 0} {
    fail "$change_file changes no net"
}

# Every changed net has one driver, or none and no load
dict for {name net} $changed_nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
        fail "net $name has $drivers drivers and $loads loads"
    }
    if {$drivers + $loads == 0} {
        fail "net $name connects nothing"
    }
}

# Every input of a used spare is connected
dict for {name inst} $used_spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            fail "$name/[[$iterm getMTerm] getName] is left open"
        }
    }
}

set destroyed [destroy_wires [dict values $changed_nets]]
puts "Wires destroyed on $destroyed of [dict size $changed_nets] changed nets"
global_route -end_incremental

set changes [placement_changes $snapshot [placement_snapshot $block]]
dict for {key names} $changes {
    if {[llength $names] > 0} {
        fail "[llength $names] cells $key by the change, first [lindex $names 0]"
    }
}

write_db $edit_odb
set channel [open $edit_file w]
puts $channel [dict create change_file $change_file before $before nets_changed [dict keys $changed_nets] \
    spares_used [dict keys $used_spares] dont_touch_cleared $cleared access_nets {} sessions {}]
close $channel
puts "Wrote $edit_odb"
stage_time "ECO edit" $start
