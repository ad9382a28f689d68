# ------------------------------------------------------------------
# report_common.tcl
# Input files and checksums of the reports
# ------------------------------------------------------------------

# Needs fail from flow/place_common.tcl

proc input_path {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set path $::env($variable)
    } else {
        set path $default
    }
    if {![file isfile $path] || ![file readable $path]} {
        fail "$path not found or not readable (set $variable to another file)"
    }
    return [file normalize $path]
}

proc checksum {path} {
    if {[catch {exec sha256sum $path} output]} {
        fail "sha256sum failed on $path: $output"
    }
    return [lindex $output 0]
}
