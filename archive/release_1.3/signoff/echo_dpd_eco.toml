# ------------------------------------------------------------------
# echo_dpd_eco.toml
# Sign-off configuration of the INVERT_ERROR metal change
# ------------------------------------------------------------------

include  = "signoff/echo_dpd.limits.toml"
design   = "build/echo_dpd_eco/src/design.json"
patience = 4

# The netlist is the patched RTL resynthesized, never placed. The database
# is the change's final one; stage = 7_1_eco_edit selects the edited,
# unrouted database, on which equiv runs before the route.
[vars]
stage = "6_final"

[files]
synth = "build/echo_dpd_eco/synth/echo_dpd.synth.v"
odb   = "build/echo_dpd_eco/$stage.odb"
gds   = "build/echo_dpd_eco/6_final.gds"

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
reason = "hold registers of the register port, loaded before req_q rises and held until the acknowledge returns; the core reads them only from the access cycle, which follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["register_bridge.rdata_core"]
reason = "read data, held from its load until the next access; reg_rdata takes it when the synchronized acknowledge rises"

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
# Frozen base
# ------------------------------------------------------------------

# Release 1.2's final database is the start. The change reroutes its nets
# on M2 to M5, whose V1 vias reach the M1 pins, and removes one M6 segment
# and two V5 vias of phase_sign's old route. M7 to M9 and V6 to V8 are held
# to the start.
[frozen]
start  = "build/echo_dpd/6_final.odb"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]

# ------------------------------------------------------------------
# Goals of the change
# ------------------------------------------------------------------

# A metal-only change adds, removes, moves and resizes no cell, and
# reroutes only the 14 nets that eco/invert_error/change.tcl names.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 14

# ------------------------------------------------------------------
# Hand-off views, held to a fresh build
# ------------------------------------------------------------------

# The LEF is held to release 1.2's. The SDC files carry the measured clock
# arrival at a reference register, which the rerouted nets' coupling moves
# by about 0.1 ps, so they are the change's own, as are the Liberty views.
[[rebuilt]]
committed = "handoff/echo_dpd.lef"
built     = "build/echo_dpd_eco/views/echo_dpd.lef"

[[rebuilt]]
committed = "handoff/invert_error/echo_dpd_func.sdc"
built     = "build/echo_dpd_eco/views/echo_dpd_func.sdc"

[[rebuilt]]
committed = "handoff/invert_error/echo_dpd_shift.sdc"
built     = "build/echo_dpd_eco/views/echo_dpd_shift.sdc"

[[rebuilt]]
committed = "handoff/invert_error/echo_dpd_ss.lib"
built     = "build/echo_dpd_eco/views/echo_dpd_ss.lib"

[[rebuilt]]
committed = "handoff/invert_error/echo_dpd_ff.lib"
built     = "build/echo_dpd_eco/views/echo_dpd_ff.lib"

# ------------------------------------------------------------------
# Faults of the project's own checks on the change
# ------------------------------------------------------------------

# Each build damages a built file in place, by relative path, where the
# check of the change reads it. The change reruns no global route, so its
# route-usage check reads the base's database, and that is where the
# crowded guides go.

[[fault]]
name    = "spares_unrecorded_use"
build   = "env IN_ODB=build/echo_dpd_eco/6_final.odb OUT_ODB=build/echo_dpd_eco/6_final.odb RECORD=build/echo_dpd_eco/reports/eco_spares.tsv openroad -no_init -no_splash -threads 2 -exit tests/faults/spares_unrecorded_use.tcl"
command = "env BUILD_DIR=build/echo_dpd_eco openroad -no_init -no_splash -threads 2 -exit scripts/check_spares.tcl"
says    = "the record does not name it"
needs   = ["build/echo_dpd_eco/6_final.odb", "build/echo_dpd_eco/reports/eco_spares.tsv", "build/echo_dpd/5_1_global_route.odb"]

[[fault]]
name    = "route_usage_crowded_guides"
build   = "env IN_ODB=build/echo_dpd/5_1_global_route.odb OUT_ODB=build/echo_dpd/5_1_global_route.odb FLOORPLAN_REPORT=build/echo_dpd/reports/2_1_floorplan.rpt openroad -no_init -no_splash -threads 2 -exit tests/faults/route_usage_crowded_guides.tcl"
command = "env BUILD_DIR=build/echo_dpd_eco openroad -no_init -no_splash -threads 2 -exit scripts/check_route_usage.tcl"
says    = "mean M4 usage"
needs   = ["build/echo_dpd/5_1_global_route.odb", "build/echo_dpd_eco/6_final.odb"]
