# Sourwood-XSE sign-off limits, from the specification

kind = "block"
kit  = "asap7"

# Planned size, about 50,000 cells; sign-off allows 1.5 times it
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 3.0 }

# Clocks, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name           = "axil_clk"
modes          = ["func"]
period_ns      = 2.222
uncertainty_ns = [0.010, 0.067]

# Clocks, scan shift
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name           = "axil_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.067]

# Port budgets, functional mode
[[timing.port]]
name      = "coef_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 1.1]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.61]
output_ns = [0.0, 0.61]

# Port budgets, scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads, every mode
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained throughput: two 8Kp60 4:4:4 streams at 900 MHz
[[goal]]
figure = "bench_coef_per_kcycle"
min    = 13271

# Outline fixed at RTL freeze: 3:2 core at 56% utilization of the frozen
# cell area (9,079.3 um2) and 20,365 um2 of macros, 191.59 x 285.39 um die
[[goal]]
figure = "die_area_um2"
max    = 54680
