# Batangas-SIC 133 MHz speed grade: the specification's limits for the block
# batangas_sic built at a 7.5 ns core clock, from the same RTL, in the base
# revision's outline, pins and ports

kind = "block"
kit  = "ihp-sg13g2"

# Planned size: the four-lane count of the first synthesis; the size check
# allows 1.5 times this
cells = 68000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets in func, by interface

[[timing.port]]
name     = ["smp_*"]
modes    = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name      = ["det_*"]
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name      = ["desc_*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = ["done_*"]
modes     = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Port budgets in the test modes, on the 40 ns scan clock

[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Drivers and loads of every port in every mode

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_2"
load_ff = 20.0

# Throughput: three passes over 32 bursts in one 2,048-sample advance

[[goal]]
figure = "bench_advance_cycles"
max    = 64000

# Outline at RTL freeze: 50% utilization and 1.6 : 1 give 2,824.80 x 1,765.26 um

[[goal]]
figure = "die_area_um2"
max    = 4987000
