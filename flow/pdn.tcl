# ------------------------------------------------------------------
# pdn.tcl
# Supply grid from M1 rails to M9 block pins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] place_common.tcl]
set start [clock milliseconds]

read_db $build_dir/2_4_tapcell.odb

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# M1 and M2 rails on every row boundary, M5 and M6 straps every 5.4 um,
# M7 straps every 10.8 um, and M8 and M9 straps every 10.8 um whose M9
# part forms the block pins. M8 reaches M6 through the M7 straps, because a
# stack from M5 needs M6 pads taller than the layer's 640 nm limit.
# Cuts above M6 get an explicit pitch: pdngen's default V6 arrays stand
# 34 nm apart where the deck wants 45, and its V8 arrays break the GDS wire
# check.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8   -pitch 10.8 -offset 7.4
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.8   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# Each macro draws about 8 mW: 6 mW of clock energy in the Liberty and the
# 1.5 to 2.5 mW that sign-off adds. Four M5 straps of each net cross its
# eighteen M4 supply rails, 0.216 um wide to take the wide V4 bars, so no
# crossing carries more than 0.2 mA.
set halo [block_property macro_halo]
define_pdn_grid -name sram -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
    -voltage_domains CORE -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.384 -pitch 2.0 -offset 0.4
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch 0.078

pdngen

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_supply_pins
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "power grid check of $net: $message"
    }
}

set report [open $report_dir/2_5_pdn.rpt w]
foreach net {VDD VSS} {
    set swires [[[ord::get_db_block] findNet $net] getSWires]
    set shapes 0
    foreach swire $swires {
        incr shapes [llength [$swire getWires]]
    }
    puts $report [format "%-4s special wire shapes %d" $net $shapes]
}
close $report

save_stage 2_5_pdn
stage_time pdn $start
