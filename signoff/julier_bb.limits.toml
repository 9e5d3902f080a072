# Julier-BB block limits, from the specification

kind = "block"
kit  = "asap7"

# Ceiling: twice the planned size. The first synthesis at the shortest
# accepted correlator (32 taps) gave about 107,000 cells, and the plan's
# size was corrected to that count.
cells = 214000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power at full rate, per instance
[power.macro_mw]
fakeram_256x128 = 5.0
fakeram_256x64  = 3.0
fakeram7_256x32 = 2.0

# Clocks
# Every clock is listed in all three modes, because the controllers and the
# ports keep running in test modes. Scan shift moves every domain onto
# scan_clk, which has its own entry.

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "shift", "capture"]
period_ns      = 0.8888
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = ["smp_clk"]
modes          = ["func", "shift", "capture"]
period_ns      = 1.3563
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["func", "shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func", "shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# Port budgets
# Converter, AXI4-Stream and ring budgets hold in functional and at-speed
# capture modes. In scan shift every other port is held to half of the
# period of the clock that times it.

[[timing.port]]
name      = ["cnv_*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.540]
output_ns = [0.0, 0.610]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["s_axis_*", "m_axis_*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["ring_*"]
modes     = ["func", "shift", "capture"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# Throughput
# The FFT engine finishes a 1024-sample symbol within 1,400 core cycles.
[[goal]]
figure = "bench_max_fft_cycles"
max    = 1400

# From the last sample of a search window to the updated FFT window offset
[[goal]]
figure = "bench_max_window_update_cycles"
max    = 16

# Outline, fixed at RTL freeze: the bounding box of the notched 1.6:1 die
# that 54% starting utilization gives, 291.168 x 181.980 um
[[goal]]
figure = "die_area_um2"
max    = 52987
