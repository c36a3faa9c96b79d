# ------------------------------------------------------------------------------
# mullion_fde.limits.toml : specification limits for the Mullion-FDE macro
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Planned size: about 150,000 synthesized cells at LANES = 128, as the
# frozen RTL measured (the statement of work expected about 50,000 placed).
# Sign-off allows 1.5 times the setting.
cells = 150000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 3.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Test ports, and every port in shift mode
[[timing.port]]
name       = "*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_pixels_per_kcycle"
min    = 492

# A 1280x800 frame at the steady-state rate plus its drain must fit the
# 2,083,333 cycles that four cameras at 120 fps leave at 1.0 GHz.
[[goal]]
figure = "frame_cycles"
value  = "1024000000 / bench_pixels_per_kcycle + bench_drain_cycles"
max    = 2083333

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Fixed at RTL freeze: 54% of a 4:1 core (626.40 x 156.60 um) taken by the
# cells, taps and macros of the frozen design, die 630.72 x 160.92 um.
[[goal]]
figure = "die_area_um2"
max    = 101496
