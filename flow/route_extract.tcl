# ------------------------------------------------------------------
# route_extract.tcl
# Parasitics of a routed database, extracted apart
# ------------------------------------------------------------------

# Extraction drops the router's patches from the database, so a stage that
# writes the database again extracts in a session of this script.
source [file join [file dirname [info script]] route_common.tcl]

foreach variable {EXTRACT_ODB EXTRACT_SPEF} {
    if {![info exists ::env($variable)]} {
        fail "$variable not set"
    }
}
read_corner_libs {SS FF}
read_db $::env(EXTRACT_ODB)
set_parasitic_estimates
extract_routed_parasitics $::env(EXTRACT_SPEF) {SS}
puts "Wrote $::env(EXTRACT_SPEF)"
