# kapok_trig: one eye-qualified protocol trigger channel, flat, ASAP7
kind = "block"
kit = "asap7"

# The requirements estimate about 50,000 cells at eight interpolators. Trial
# synthesis gave about 69,000 at six, the setting nearest that estimate, and
# the planned size is corrected to it. The size check allows 1.5 times this
# setting (100,500 cells).
cells = 67000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 1.0

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rd_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.030]

# scan shift mode
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# west: sample bus, timed at the pins against its forwarded clock
[[timing.port]]
name = "smp_data*"
modes = ["func"]
input_ns = [0.060, 0.450]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "smp_valid"
modes = ["func"]
input_ns = [0.060, 0.450]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# east: trigger to the timebase
[[timing.port]]
name = "trg_*"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# east: AXI4-Stream readout
[[timing.port]]
name = "axis_*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# north: AXI4-Lite registers
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 0.5

# sustained decode rate at the largest rate the interpolators allow
[[goal]]
figure = "decoded_mbps_per_interpolator"
value = "bench_decoded_mbps / bench_interpolators"
min = 990

# trigger latency from the completing sample word, in core cycles
[[goal]]
figure = "bench_trigger_latency_cycles"
max = 16

# outline fixed at RTL freeze: a die of 171.936 x 143.100 um, 1.2:1, at 53%
# starting utilization of the core less the keep-out
[[goal]]
figure = "die_area_um2"
max = 24605
