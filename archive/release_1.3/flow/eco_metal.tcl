# ------------------------------------------------------------------
# eco_metal.tcl
# Metal-only change on the spare cells
# ------------------------------------------------------------------

# Change file (ECO_CHANGE), one command a line, names as the database
# spells them and in braces where they hold a bracket, backslash or dollar
# sign. Every other command is refused.
#
#   eco_new_net     NET            new signal net
#   eco_connect     SPARE PIN NET  spare pin onto an existing net
#   eco_tie         SPARE PIN      spare input back to its group's tie net
#   eco_disconnect  SPARE PIN      spare output left open
#   eco_move_load   CELL PIN NET   input pin of a logic cell onto another net
#   eco_move_driver CELL PIN NET   output pin of a logic cell onto another net
#   eco_net_of      CELL PIN       name of the net on a pin, for use in brackets
#
# No cell is added, removed, moved or resized. A spare that is taken into
# use loses its dont_touch, which is reported.
#
# Sessions, one OpenROAD process each (ECO_STEP):
#   edit    the change on the routed database ECO_ODB, wires of the changed
#           nets removed, database and DEF written
#   route   scratch session from that DEF: every other net becomes special
#           wiring, fillers are removed, and only the changed nets are routed
#   splice  the changed nets' wiring copied from the scratch DEF into the
#           edited database, which becomes the change's final database
#   check   the router's rule check around the changed nets on the final
#           database, where every net is regular wiring again. A violation
#           of a changed net becomes a small routing blockage on its layer,
#           and route, splice and check run again.
#   timing  slack through every changed net, on extraction (ECO_TIMING_ODB,
#           SDC_FILE), run for the start and the final database in each mode
# ECO_STEP all runs them in turn, and finish runs those after the edit.

set script [file normalize [info script]]
source [file join [file dirname $script] route_common.tcl]
source [file join [file dirname $script] spare_plan.tcl]
set start [clock milliseconds]

set eco_step   [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "all"}]
set edit_odb   $build_dir/7_1_eco_edit.odb
set edit_def   $build_dir/7_1_eco_edit.def
set edit_file  $report_dir/7_1_eco_edit.dict
set route_def  $build_dir/7_2_eco_route.def
set drc_file   $report_dir/7_2_eco_route.drc
set spare_file $report_dir/eco_spares.tsv
set check_file $report_dir/7_2_eco_check.drc
set final_odb  $build_dir/6_final.odb

# Changed nets stay on M2 to M5, so the two upper signal layers and the
# supply layers keep their masks.
set eco_layer_range  M2-M5
set eco_route_iters  20
set eco_check_rounds 4
set eco_check_margin 2.0
set eco_block_margin 0.05

if {$eco_step ni {all edit finish route splice check timing}} {
    fail "ECO_STEP $eco_step is not all, edit, finish, route, splice, check or timing"
}
if {$eco_step in {all edit finish splice}} {
    if {![info exists ::env(ECO_ODB)]} {
        fail "ECO_ODB names no start database"
    }
    set eco_odb  [file normalize $::env(ECO_ODB)]
    set eco_spef [file rootname $eco_odb].spef
    foreach file [list $eco_odb $eco_spef] {
        if {![file exists $file]} {
            fail "$file not found"
        }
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

proc read_dict {file} {
    if {![file exists $file]} {
        fail "$file not found"
    }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {file text} {
    set channel [open $file w]
    puts $channel $text
    close $channel
}

# Wire shapes of a net: rectangles by layer and vias by name and origin
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}]]
            } else {
                lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

# Shapes of a net, by layer or via name, as text that compares exactly
proc shape_keys {net} {
    set keys {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $keys
    }
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y
            lappend keys "[$via getName] $x $y"
        } else {
            lassign $shape kind layer x1 y1 x2 y2
            lappend keys "[$layer getName] $x1 $y1 $x2 $y2"
        }
    }
    return [lsort $keys]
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
# Driver
# ==================================================================

proc run_session {step {environment {}}} {
    dict set environment ECO_STEP $step
    set saved [dict create]
    dict for {key value} $environment {
        if {[info exists ::env($key)]} {
            dict set saved $key $::env($key)
        }
        set ::env($key) $value
    }
    set code [catch {exec openroad -no_init -no_splash -exit $::script >@ stdout 2>@ stderr} message]
    dict for {key value} $environment {
        if {[dict exists $saved $key]} {
            set ::env($key) [dict get $saved $key]
        } else {
            unset ::env($key)
        }
    }
    if {$code != 0} {
        fail "$step session failed: $message"
    }
}

# All sessions, or with ECO_STEP finish those after the edit, so that the
# edited netlist can be proved first.
if {$eco_step in {all finish}} {
    file delete -force $route_def $drc_file $final_odb $report_dir/7_eco_metal.rpt
    if {$eco_step eq "all"} {
        if {![info exists ::env(ECO_CHANGE)]} {
            fail "ECO_CHANGE names no change file"
        }
        file delete -force $edit_odb $edit_def $edit_file $spare_file
        run_session edit
    }
    # The router holds the other nets as fixed metal, and some rules
    # (corner spacing) it checks only between routed shapes, so the final
    # database is checked as sign-off checks it.
    for {set round 1} {1} {incr round} {
        run_session route
        run_session splice
        run_session check
        set edit [read_dict $edit_file]
        if {[dict get $edit check_violations] == 0} {
            break
        }
        if {$round == $eco_check_rounds} {
            fail "[dict get $edit check_violations] rule violations of the changed nets left after $round rounds"
        }
    }
    foreach sdc {func shift} {
        foreach {side odb} [list before $eco_odb after $final_odb] {
            run_session timing [dict create ECO_TIMING_ODB $odb ECO_TIMING_SIDE $side \
                SDC_FILE $root_dir/constraints/$sdc.sdc ECO_TIMING_MODE $sdc]
        }
    }
    stage_time eco_metal $start
    exit 0
}

# ==================================================================
# Edit session
# ==================================================================

if {$eco_step eq "edit"} {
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

    set changed_nets [dict create]
    set used_spares  [dict create]
    set cleared      {}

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

    proc eco_move_driver {cell pin net} {
        set iterm [eco_pin [eco_instance $cell 0] $pin]
        if {![$iterm isOutputSignal]} {
            error "$cell/$pin is not an output"
        }
        eco_move $iterm [eco_net $net]
    }


    # ------------------------------------------------------------------
    # Change
    # ------------------------------------------------------------------

    # The change file runs in a safe interpreter that knows only the
    # vocabulary, so a stray odb or Tcl command stops the stage.
    set sandbox [interp create -safe]
    foreach command [interp eval $sandbox {info commands}] {
        interp hide $sandbox $command
    }
    foreach command {eco_new_net eco_connect eco_tie eco_disconnect eco_move_load eco_move_driver \
                     eco_net_of} {
        interp alias $sandbox $command {} $command
    }
    set change [read_dict $change_file]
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

    set changes [placement_changes $snapshot [placement_snapshot $block]]
    dict for {key names} $changes {
        if {[llength $names] > 0} {
            fail "[llength $names] cells $key by the change, first [lindex $names 0]"
        }
    }

    # Record of the used spares: every signal pin with its net
    set record [open $spare_file w]
    puts $record "spare\tpin\tnet"
    foreach name [lsort [dict keys $used_spares]] {
        foreach iterm [[dict get $used_spares $name] getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {[string match *_flop_* $name] && $pin in {SE SI}} {
                continue
            }
            set net [$iterm getNet]
            puts $record "$name\t$pin\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
        }
    }
    close $record

    # Wires of the changed nets, before they are removed
    set old_shapes [dict create]
    dict for {name net} $changed_nets {
        dict set old_shapes $name [shape_keys $net]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    write_db $edit_odb
    write_def $edit_def
    write_verilog -remove_cells [physical_only_masters] [file rootname $edit_odb].v
    write_text $edit_file [dict create change_file $change_file nets_changed [dict keys $changed_nets] \
        spares_used [dict keys $used_spares] dont_touch_cleared $cleared old_shapes $old_shapes]
    puts "Wrote $edit_odb, .def, .v and $spare_file"
    stage_time "ECO edit" $start
    exit 0
}

# ==================================================================
# Route session
# ==================================================================

# A detailed route on the routed block moves neighbours and clock trunks,
# whatever their wire type or dont_touch. Here every net that the change
# leaves alone becomes special wiring of exactly its shapes, which the
# router treats as fixed metal, so only the changed nets are routed.
if {$eco_step eq "route"} {
    set edit [read_dict $edit_file]
    set changed [dict get $edit nets_changed]

    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $edit_def
    set block [ord::get_db_block]
    remove_fillers

    set held 0
    set held_shapes 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || $name in $changed} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                fail "net $name is unrouted in $edit_def"
            }
            continue
        }
        set special [odb::dbSWire_create $net FIXED]
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                lassign $shape kind layer x1 y1 x2 y2
                odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    puts "Held $held nets as special wiring ($held_shapes shapes), routing [llength $changed] nets"

    # Blockages from earlier rounds' rule checks
    set blockages [expr {[dict exists $edit blockages] ? [dict get $edit blockages] : {}}]
    foreach blockage $blockages {
        lassign $blockage layer_name x1 y1 x2 y2
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2
    }
    puts "Routing blockages from rule checks: [llength $blockages]"

    set_routing_layers -signal $eco_layer_range -clock $eco_layer_range
    global_route -verbose
    detailed_route -output_drc $drc_file -droute_end_iter $eco_route_iters -verbose 1
    set violations [drt::detailed_route_num_drvs]

    foreach name $changed {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL"} {
            fail "changed net $name is not routed"
        }
    }
    write_def $route_def
    dict set edit router_violations $violations
    dict set edit held_nets $held
    write_text $edit_file $edit
    stage_time "ECO route" $start
    if {$violations > 0} {
        fail "$violations router violations, listed in $drc_file"
    }
    exit 0
}

# ==================================================================
# Splice session
# ==================================================================

# Routing statements of the named nets in a DEF's NETS section
proc def_routes {def_file names} {
    set routes [dict create]
    set channel [open $def_file r]
    set in_nets 0
    set current ""
    while {[gets $channel line] >= 0} {
        if {!$in_nets} {
            set in_nets [regexp {^NETS } $line]
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set current [expr {$name in $names ? $name : ""}]
            if {$current ne ""} {
                dict set routes $current ""
            }
        }
        if {$current ne ""} {
            dict append routes $current " $line"
        }
    }
    close $channel
    return $routes
}

# Encodes DEF regular wiring into a new wire of the net
proc encode_route {net text} {
    set block [$net getBlock]
    set tech [[$block getDb] getTech]
    set start [string first "+ ROUTED" $text]
    if {$start < 0} {
        fail "net [$net getName] has no ROUTED wiring in the route DEF"
    }
    set tokens [regexp -all -inline {\S+} [string range $text [expr {$start + 8}] end]]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set x 0
    set y 0
    set index 0
    set count [llength $tokens]
    set layer ""
    set new_path 1
    while {$index < $count} {
        set token [lindex $tokens $index]
        if {$token in {";" "+"}} {
            break
        }
        if {$token eq "NEW"} {
            set new_path 1
            incr index
            continue
        }
        if {$new_path} {
            set layer [$tech findLayer $token]
            if {$layer eq "NULL"} {
                fail "unknown layer $token in the route of [$net getName]"
            }
            $encoder newPath $layer ROUTED
            set new_path 0
            incr index
            continue
        }
        if {$token eq "("} {
            set close [lsearch -start $index $tokens ")"]
            set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
            if {[lindex $values 0] ne "*"} {
                set x [lindex $values 0]
            }
            if {[lindex $values 1] ne "*"} {
                set y [lindex $values 1]
            }
            if {[llength $values] == 3} {
                $encoder addPoint $x $y [lindex $values 2]
            } else {
                $encoder addPoint $x $y
            }
            set index [expr {$close + 1}]
            continue
        }
        if {$token eq "RECT"} {
            set values [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
            $encoder addRect {*}$values
            incr index 7
            continue
        }
        if {$token in {MASK VIRTUAL TAPER TAPERRULE STYLE}} {
            fail "route of [$net getName] uses $token, which the splice does not handle"
        }
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
            $encoder addTechVia $via
        } else {
            set via [$block findVia $token]
            if {$via eq "NULL"} {
                fail "via $token of [$net getName] is neither a technology nor a block via"
            }
            $encoder addVia $via
        }
        incr index
    }
    $encoder end
}

if {$eco_step eq "splice"} {
    set edit [read_dict $edit_file]
    set changed [dict get $edit nets_changed]
    read_corner_libs {SS FF}
    read_db $edit_odb
    set block [ord::get_db_block]

    set routes [def_routes $route_def $changed]
    foreach name $changed {
        if {![dict exists $routes $name]} {
            fail "net $name is missing from $route_def"
        }
        encode_route [$block findNet $name] [dict get $routes $name]
    }
    if {![design_is_routed -verbose]} {
        fail "nets left unrouted after the splice"
    }

    # Cells against the start database, and the nets whose wires differ
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $eco_odb
    set start_block [[$start_db getChip] getBlock]
    set changes [placement_changes [placement_snapshot $start_block] [placement_snapshot $block]]
    set rerouted {}
    set masks [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial]} {
            continue
        }
        set old_net [$start_block findNet $name]
        set old [expr {$old_net eq "NULL" ? {} : [shape_keys $old_net]}]
        set new [shape_keys $net]
        if {$old eq $new} {
            continue
        }
        lappend rerouted $name
        foreach {side keys other} [list removed $old $new added $new $old] {
            foreach key $keys {
                if {$key ni $other} {
                    dict incr masks "[lindex $key 0] $side"
                }
            }
        }
    }
    odb::dbDatabase_destroy $start_db

    write_db $final_odb
    write_def [file rootname $final_odb].def
    write_verilog -remove_cells [physical_only_masters] [file rootname $final_odb].v

    set_parasitic_estimates
    set_dont_use $dont_use_cells
    extract_routed_parasitics [file rootname $final_odb].spef {SS FF}
    set ::clock_tree_built 1
    read_constraints
    release_scan_enable

    set unnamed {}
    foreach name $rerouted {
        if {$name ni $changed} {
            lappend unnamed $name
        }
    }
    set figures [dict create \
        start_odb          $eco_odb \
        change_file        [dict get $edit change_file] \
        nets_changed       [llength $changed] \
        nets_rerouted      [llength $rerouted] \
        nets_not_named     [llength $unnamed] \
        spares_used        [llength [dict get $edit spares_used]] \
        dont_touch_cleared [llength [dict get $edit dont_touch_cleared]] \
        held_nets          [dict get $edit held_nets] \
        router_violations  [dict get $edit router_violations]]
    foreach key {moved masters_changed added removed} {
        dict set figures cells_$key [llength [dict get $changes $key]]
    }
    set figures [dict merge $figures [timing_figures] [design_area_figures]]
    set report_file [write_stage_report 7_eco_metal $figures]

    set report [open $report_file a]
    puts $report "\nShapes changed by layer or via (added and removed):"
    foreach key [lsort [dict keys $masks]] {
        puts $report [format "  %-12s %6d" $key [dict get $masks $key]]
    }
    foreach {title names} [list \
        "Nets changed" $changed \
        "Nets whose wires differ from the start" $rerouted \
        "Spares taken into use" [dict get $edit spares_used] \
        "Spares whose dont_touch was cleared" [dict get $edit dont_touch_cleared]] {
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

    stage_time eco_metal_splice $start
    foreach key {moved masters_changed added removed} {
        if {[dict get $figures cells_$key] > 0} {
            fail "[dict get $figures cells_$key] cells $key against $eco_odb"
        }
    }
    if {[llength $unnamed] > 0} {
        fail "[llength $unnamed] nets that the change does not name were rerouted, first [lindex $unnamed 0]"
    }
    exit 0
}

# ==================================================================
# Check session
# ==================================================================

if {$eco_step eq "check"} {
    set edit [read_dict $edit_file]
    set changed [dict get $edit nets_changed]
    read_db $final_odb
    set block [ord::get_db_block]

    # Window: the changed nets' wiring and a margin
    set box ""
    foreach name $changed {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} {
            fail "changed net $name has no wire in $final_odb"
        }
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] ne "rect"} {
                continue
            }
            set corners [lrange $shape 2 5]
            if {$box eq ""} {
                set box $corners
            }
            lassign $box x1 y1 x2 y2
            set box [list [expr {min($x1, [lindex $corners 0])}] [expr {min($y1, [lindex $corners 1])}] \
                [expr {max($x2, [lindex $corners 2])}] [expr {max($y2, [lindex $corners 3])}]]
        }
    }
    set margin [dbu $eco_check_margin]
    lassign $box x1 y1 x2 y2
    set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    file delete $check_file
    drt::check_drc -box $box -output_file $check_file -marker_name eco_check
    if {![file exists $check_file]} {
        fail "the rule check wrote no $check_file"
    }

    # Violations of the changed nets. Those between unchanged nets alone
    # were there before the change, and are counted and listed only.
    set report [read_dict $check_file]
    set of_changed {}
    set others 0
    set blockages [expr {[dict exists $edit blockages] ? [dict get $edit blockages] : {}}]
    set pattern {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
    set count [llength [regexp -all -inline {violation type:} $report]]
    set parsed 0
    foreach {match type sources vx1 vy1 vx2 vy2 layer} [regexp -all -inline $pattern $report] {
        incr parsed
        set nets [lmap source $sources { regsub {^net:} $source {} }]
        set hits [lmap net $nets { expr {[regsub -all {\\} $net {}] in $changed ? $net : [continue]} }]
        if {[llength $hits] == 0} {
            incr others
            puts "Rule violation of unchanged nets: $type on $layer, $sources"
            continue
        }
        lappend of_changed [list $type $layer $sources $vx1 $vy1]
        set grow [dbu $eco_block_margin]
        lappend blockages [list $layer [expr {[dbu $vx1] - $grow}] [expr {[dbu $vy1] - $grow}] \
            [expr {[dbu $vx2] + $grow}] [expr {[dbu $vy2] + $grow}]]
    }
    if {$parsed != $count} {
        fail "parsed $parsed of $count violations in $check_file"
    }
    foreach violation $of_changed {
        puts "Rule violation of a changed net: [join $violation {, }]"
    }
    dict set edit check_violations [llength $of_changed]
    dict set edit check_others $others
    dict set edit blockages $blockages
    dict lappend edit check_rounds [llength $of_changed]
    write_text $edit_file $edit
    puts "Rule check around the change: [llength $of_changed] violations of the changed nets"
    stage_time "ECO check" $start
    exit 0
}

# ==================================================================
# Timing session
# ==================================================================

# Worst setup and hold slack through each changed net that the database
# holds, at SS and FF, on the database's own extraction.
if {$eco_step eq "timing"} {
    set edit [read_dict $edit_file]
    set odb  $::env(ECO_TIMING_ODB)
    set side $::env(ECO_TIMING_SIDE)
    set mode $::env(ECO_TIMING_MODE)
    read_corner_libs {SS FF}
    read_db $odb
    set spef [file rootname $odb].spef
    if {![file exists $spef]} {
        fail "$spef not found"
    }
    set_parasitic_estimates
    set_dont_use $dont_use_cells
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_constraints

    set table [open $report_dir/7_eco_timing_${mode}_$side.tsv w]
    puts $table "net\tmode\tcorner\tsetup_ps\thold_ps"
    foreach name [dict get $edit nets_changed] {
        set net [get_nets -quiet $name]
        foreach corner {SS FF} {
            set slacks {}
            foreach delay {max min} {
                set slack -
                if {[llength $net] == 1} {
                    set paths [find_timing_paths -through $net -path_delay $delay -scenes $corner \
                        -group_path_count 1 -sort_by_slack]
                    if {[llength $paths] > 0} {
                        set slack [format "%.1f" [expr {[[lindex $paths 0] slack] * 1e12}]]
                    }
                }
                lappend slacks $slack
            }
            puts $table "$name\t$mode\t$corner\t[join $slacks \t]"
        }
    }
    close $table

    # Worst path through each changed net with slews and loads, which
    # shows the root slew of a tree that a spare now drives
    set report_file $report_dir/7_eco_timing_${mode}_$side.rpt
    file delete $report_file
    foreach name [dict get $edit nets_changed] {
        set net [get_nets -quiet $name]
        if {[llength $net] != 1} {
            continue
        }
        foreach {corner delay} {SS max FF min} {
            tee -quiet -append -file $report_file [list report_checks -through $net -path_delay $delay \
                -scenes $corner -fields {slew cap fanout} -digits 1]
        }
    }
    stage_time "ECO timing $mode $side" $start
    exit 0
}
