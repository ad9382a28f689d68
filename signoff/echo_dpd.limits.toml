# ------------------------------------------------------------------
# echo_dpd.limits.toml
# Sign-off limits of the echo_dpd block
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
# Sign-off's size setting, which bounds the synthesized netlist at 1.5 times
# it: twice the specification's estimate of about 50,000 cells, since
# synthesis settings alone move the count by half. The specification's own
# estimate is held by the project's cell count, not by this setting.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power for the IR-drop limit
[power]
macro_mw.fakeregfile_64x64  = 1.5
macro_mw.fakeregfile_128x64 = 2.5

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["clk_reg"]
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------
# Ports by neighbour
# ------------------------------------------------------------------

[[timing.port]]
name      = ["afe_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name      = ["eq_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = ["pcs_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ------------------------------------------------------------------
# Throughput and latency, from the workload run
# ------------------------------------------------------------------

[[goal]]
figure = "bench_samples_per_cycle"
min    = 5.0

[[goal]]
figure = "bench_dac_latency_cycles"
max    = 5

[[goal]]
figure = "bench_cancel_latency_cycles"
max    = 4

# ------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------

# Die 280.800 x 70.200 um (19,712.16 um2), 4:1, from the netlist at the
# specification's starting utilization of 45%
[[goal]]
figure = "die_area_um2"
max    = 19713
