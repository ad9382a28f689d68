# ------------------------------------------------------------------
# check_common.tcl
# Inputs, figures and verdicts of the project's checks
# ------------------------------------------------------------------

set root_dir  [file normalize [file join [file dirname [info script]] ..]]

# ------------------------------------------------------------------
# Level
# ------------------------------------------------------------------

# BUILD_DIR names the build folder of the level judged, relative to the
# project root: build/echo_dpd for the base, build/echo_dpd_eco for the
# metal change. A folder whose name ends in _eco holds a change.
set build_dir [file join $root_dir build echo_dpd]
if {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne ""} {
    set build_dir [file normalize [file join $root_dir $::env(BUILD_DIR)]]
}
set level [file tail $build_dir]
set change_level [string match *_eco $level]

# The change starts from the base's final database and reruns no
# floorplan, placement or global route, so their files are the base's.
set base_dir $build_dir
if {$change_level} {
    set base_dir [file normalize [file join $root_dir build echo_dpd]]
    if {[info exists ::env(BASE_BUILD_DIR)] && $::env(BASE_BUILD_DIR) ne ""} {
        set base_dir [file normalize [file join $root_dir $::env(BASE_BUILD_DIR)]]
    }
}

# Work folder of the level; a second run beside the first needs its own
proc level_work_dir {} {
    if {$::change_level} {
        return [file join $::root_dir build own_checks_eco]
    }
    return [file join $::root_dir build own_checks]
}
if {[info exists ::env(CHECK_WORK_DIR)] && $::env(CHECK_WORK_DIR) ne ""} {
    set work_dir [file normalize $::env(CHECK_WORK_DIR)]
} else {
    set work_dir [level_work_dir]
}
file mkdir $work_dir

# Every check ends on one verdict line, NAME PASS or NAME FAIL, and exits
# with 0 or 1. Anything else, an ERROR line or exit status 2 included,
# means that the check could not run.
proc cannot_run {message} {
    puts "$::check_name  ERROR  $message"
    exit 2
}

proc figure {text} {
    puts "$::check_name  $text"
}

proc verdict {misses} {
    foreach miss $misses {
        puts "$::check_name  MISS  $miss"
    }
    if {[llength $misses] == 0} {
        puts "$::check_name  PASS"
        exit 0
    }
    puts "$::check_name  FAIL"
    exit 1
}

# Input files
proc input_file {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set path $::env($variable)
    } else {
        set path $default
    }
    if {![file isfile $path]} {
        cannot_run "$path not found (set $variable to another file)"
    }
    return $path
}

proc read_text {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

# Notes on what the change reads, printed on the change only
proc level_note {text} {
    if {$::change_level} {
        figure "level $::level (metal change): $text"
    }
}

# ------------------------------------------------------------------
# Record of the used spares
# ------------------------------------------------------------------

# reports/eco_spares.tsv of the change: a header line, then spare, pin and
# net of every signal pin of every spare taken into use ("-" for an open
# pin). Returns a dict of spare, pin and net. A record that is missing or
# has a line of another form stops the check.
proc read_spare_record {} {
    set path [input_file SPARE_RECORD [file join $::build_dir reports eco_spares.tsv]]
    set lines [split [string trimright [read_text $path] \n] \n]
    if {[lindex $lines 0] ne "spare\tpin\tnet"} {
        cannot_run "$path does not begin with the header spare, pin, net"
    }
    set record [dict create]
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 3 || [regexp {\s} [join $fields ""]] || "" in $fields} {
            cannot_run "unparsed line $number of $path: '$line'"
        }
        lassign $fields spare pin net
        if {[dict exists $record $spare $pin]} {
            cannot_run "line $number of $path repeats $spare/$pin"
        }
        dict set record $spare $pin $net
    }
    return $record
}

# Flow report lines
proc report_value {path key} {
    if {![regexp -line "^$key\\s+(.+?)\\s*$" [read_text $path] -> value]} {
        cannot_run "no line '$key' in $path"
    }
    return $value
}

proc percent {fraction} {
    return [format "%.1f%%" [expr {100.0 * $fraction}]]
}

# ------------------------------------------------------------------
# Gate-level simulation
# ------------------------------------------------------------------

# The platform's cell models are written for RVT, so a run-time copy gives
# each module the LVT and SLVT names as well. Gates have no delay, so a
# flop clocked deeper in the tree would see its neighbour's new value; the
# copy delays every flop output by 100 ps, after every clock edge has
# settled and well inside the shortest half period.
proc cell_models {} {
    set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
    set sources [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_TT_*.v]
    if {[llength $sources] != 5 || ![file exists $model_dir/empty.v]} {
        cannot_run "ASAP7 cell models not found in $model_dir"
    }
    set text ""
    foreach source [lsort $sources] {
        append text [read_text $source] \n
    }
    set delayed [regsub -all -line {^(\s*)buf \((QN?), (int_fwire_IQN?)\);} $text {\1buf #(0.1) (\2, \3);}]
    if {$delayed eq $text} {
        cannot_run "no flop output found in the cell models to delay"
    }
    set empty [read_text $model_dir/empty.v]

    set models [file join $::work_dir cells asap7_cells.v]
    file mkdir [file dirname $models]
    set handle [open $models w]
    foreach flavour {L SL} {
        puts $handle [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $delayed]
        puts $handle [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $empty]
    }
    close $handle
    return $models
}

# The change's patched copy of the sources has its own design.json, whose
# paths are relative to the project root as the base's are.
proc design_json {} {
    if {$::change_level} {
        return [input_file DESIGN_JSON [file join $::build_dir src design.json]]
    }
    return [file join $::root_dir design.json]
}

# RTL and macro models
proc design_files {kind} {
    package require json
    set design_file [design_json]
    set design [::json::json2dict [read_text $design_file]]
    if {$kind eq "rtl"} {
        set files [dict get $design files]
    } else {
        set files [lsearch -all -inline -glob [dict get $design bench files] *models/*]
    }
    if {[llength $files] == 0} {
        cannot_run "$design_file lists no $kind files"
    }
    set paths [lmap file $files { file join $::root_dir $file }]
    foreach path $paths {
        if {![file isfile $path]} {
            cannot_run "$path of $design_file not found"
        }
    }
    return $paths
}

# Icarus runs. Icarus cannot compile the RTL's concurrent assertion, which
# the Verilator bench checks, so assertions are left out here.
proc icarus {name top files {plusargs {}} {seconds 3600}} {
    set log [file join $::work_dir $name.log]
    set image [file join $::work_dir $name.vvp]
    file delete -force $image
    set status [catch {exec timeout $seconds iverilog -g2012 -gno-assertions -s $top -o $image {*}$files >& $log} message]
    if {$status || ![file exists $image]} {
        set first [lindex [regexp -all -inline -line {^.*error.*$} [read_text $log]] 0]
        cannot_run "iverilog failed on $name ($first), see $log"
    }
    set status [catch {exec timeout $seconds vvp -n $image {*}$plusargs >>& $log} message]
    set output [read_text $log]
    if {$status} {
        cannot_run "vvp failed or timed out on $name, see $log"
    }
    return $output
}
