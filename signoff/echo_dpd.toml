# ------------------------------------------------------------------
# echo_dpd.toml
# Sign-off configuration of the echo_dpd block
# ------------------------------------------------------------------

include = "signoff/echo_dpd.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/echo_dpd/synth/echo_dpd.synth.v"
odb   = "build/echo_dpd/6_final.odb"
gds   = "build/echo_dpd/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------

# The project's budget: scan enters and leaves on the east edge with the
# register port, so it takes the register port's 5 ns in shift mode
[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous resets, released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["register_bridge.req_q", "register_bridge.ack_core"]
reason = "request and acknowledge of the four-phase register handshake, each through two stages"

[[crossing]]
scheme = "qualified"
from   = ["register_bridge.access_address", "register_bridge.access_write", "register_bridge.access_data"]
reason = "hold registers of the register port, loaded only out of register-port reset one clk_reg edge before req_q rises, and only once the acknowledge of the previous request has left the synchronizer, and cleared by no reset; the core reads them only from the access cycle, which follows from the synchronized request, and they hold until the next request, which starts only after the core has seen req_q fall"

[[crossing]]
scheme = "qualified"
from   = ["register_bridge.rdata_core"]
reason = "read data, loaded only in the cycle after an access cycle and cleared by no reset, so it holds from its load until the next access; reg_rdata takes it when the synchronized acknowledge rises"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, and address bits [1:0] are ignored (doc/interface.rst)"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by placement after synthesis"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------
# Hand-off views, held to a fresh build
# ------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/echo_dpd.lef"
built     = "build/echo_dpd/views/echo_dpd.lef"

[[rebuilt]]
committed = "handoff/echo_dpd_ss.lib"
built     = "build/echo_dpd/views/echo_dpd_ss.lib"

[[rebuilt]]
committed = "handoff/echo_dpd_ff.lib"
built     = "build/echo_dpd/views/echo_dpd_ff.lib"

[[rebuilt]]
committed = "handoff/echo_dpd_func.sdc"
built     = "build/echo_dpd/views/echo_dpd_func.sdc"

[[rebuilt]]
committed = "handoff/echo_dpd_shift.sdc"
built     = "build/echo_dpd/views/echo_dpd_shift.sdc"

# ------------------------------------------------------------------
# Faults of the project's own checks
# ------------------------------------------------------------------

# Each build damages the built file in place, by relative path, where the
# check reads it. The slow-root clock input is left out because the check
# passes it (doc/verification.rst, section 6).

[[fault]]
name    = "cell_count_short"
build   = "tclsh tests/faults/cell_count_short.tcl build/echo_dpd/synth/echo_dpd.synth.v build/echo_dpd/synth/short.v && mv build/echo_dpd/synth/short.v build/echo_dpd/synth/echo_dpd.synth.v"
command = "tclsh scripts/check_cell_count.tcl"
says    = "from the planned 50000"
needs   = ["build/echo_dpd/synth/echo_dpd.synth.v", "build/echo_dpd/6_final.odb"]

[[fault]]
name    = "slvt_share_swap"
build   = "env IN_ODB=build/echo_dpd/6_final.odb OUT_ODB=build/echo_dpd/6_final.odb openroad -no_init -no_splash -threads 2 -exit tests/faults/slvt_share_swap.tcl"
command = "openroad -no_init -no_splash -threads 2 -exit scripts/check_slvt_share.tcl"
says    = "SLVT on"
needs   = ["build/echo_dpd/6_final.odb"]

[[fault]]
name    = "utilization_crowded"
build   = "tclsh tests/faults/utilization_crowded.tcl build/echo_dpd/reports/2_1_floorplan.rpt build/echo_dpd/reports/2_1_floorplan.rpt"
command = "openroad -no_init -no_splash -threads 2 -exit scripts/check_utilization.tcl"
says    = "starting utilization 55.0%"
needs   = ["build/echo_dpd/6_final.odb"]

# The check refuses a database whose tracks disagree with the router's
# grid, so this input ends on its error line, not on a usage miss.
[[fault]]
name    = "route_usage_sparse_tracks"
build   = "env IN_ODB=build/echo_dpd/5_1_global_route.odb OUT_ODB=build/echo_dpd/5_1_global_route.odb openroad -no_init -no_splash -threads 2 -exit tests/faults/route_usage_sparse_tracks.tcl"
command = "openroad -no_init -no_splash -threads 2 -exit scripts/check_route_usage.tcl"
says    = "tracks over the columns here but"
needs   = ["build/echo_dpd/5_1_global_route.odb"]

[[fault]]
name    = "clock_tree_slow_column"
build   = "env IN_ODB=build/echo_dpd/6_final.odb OUT_ODB=build/echo_dpd/6_final.odb openroad -no_init -no_splash -threads 2 -exit tests/faults/clock_tree_slow_column.tcl"
command = "openroad -no_init -no_splash -threads 2 -exit scripts/check_clock_tree.tcl"
says    = "clk_core skew"
needs   = ["build/echo_dpd/6_final.odb"]

[[fault]]
name    = "spares_region_removed"
build   = "env IN_ODB=build/echo_dpd/6_final.odb OUT_ODB=build/echo_dpd/6_final.odb openroad -no_init -no_splash -threads 2 -exit tests/faults/spares_region_removed.tcl"
command = "openroad -no_init -no_splash -threads 2 -exit scripts/check_spares.tcl"
says    = "none of its"
needs   = ["build/echo_dpd/6_final.odb", "build/echo_dpd/5_1_global_route.odb"]

[[fault]]
patch   = "tests/faults/four_state_unreset_valid.patch"
command = "tclsh scripts/sim_four_state.tcl"
says    = "rtl: afe_dac_valid unknown"
needs   = ["build/echo_dpd/6_final.v"]

[[fault]]
name    = "scan_shift_bypass"
build   = "tclsh tests/faults/scan_shift_bypass.tcl build/echo_dpd/6_final.v build/echo_dpd/6_final.v"
command = "tclsh scripts/sim_scan_shift.tcl"
says    = "chain 1: pattern arrives after"
needs   = ["build/echo_dpd/6_final.v"]

[[fault]]
name    = "check_views_both_corners"
build   = "env THREADS=4 BUILD_DIR=build/echo_dpd OUT_LIB=build/echo_dpd/views/echo_dpd_ff.lib openroad -no_init -no_splash -exit tests/faults/check_views_both_corners.tcl"
command = "env THREADS=4 tclsh scripts/check_views.tcl"
says    = "ps against block"
needs   = ["build/echo_dpd/6_final.odb", "build/echo_dpd/views/echo_dpd.spef"]

[[fault]]
name    = "route_usage_crowded_guides"
build   = "env IN_ODB=build/echo_dpd/5_1_global_route.odb OUT_ODB=build/echo_dpd/5_1_global_route.odb FLOORPLAN_REPORT=build/echo_dpd/reports/2_1_floorplan.rpt openroad -no_init -no_splash -threads 2 -exit tests/faults/route_usage_crowded_guides.tcl"
command = "openroad -no_init -no_splash -threads 2 -exit scripts/check_route_usage.tcl"
says    = "mean M4 usage"
needs   = ["build/echo_dpd/5_1_global_route.odb"]

# ------------------------------------------------------------------
# Faults of the bench and the model checks
# ------------------------------------------------------------------

# Each restores a defect of an earlier release, which the reset cases, the
# hold_stable assertion, the saturation case or the transmit-amplitude and
# recovery checks must catch.

[[fault]]
patch   = "tests/faults/bridge_hold_reset.patch"
fails   = "bench"

[[fault]]
patch   = "tests/faults/bridge_rdata_reset.patch"
fails   = "bench"

[[fault]]
patch   = "tests/faults/model_one_reference.patch"
command = "python3 -B model/test_model.py"
says    = "transmit gain more than 1%"

[[fault]]
patch   = "tests/faults/table_level_saturation.patch"
fails   = "bench"

[[fault]]
patch   = "tests/faults/model_level_saturation.patch"
command = "python3 -B model/test_model.py"
says    = "not recovered 50000 cycles after CONTROL 0"
