# Batangas-SIC: the specification's limits for the power-recovered base,
# batangas_sic_lp (the base revision's limits with a power goal)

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
period_ns      = 8.333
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

# Power over the workload's advance window at the typical corner in func
# mode, as the base revision measures it

[power]
workload = "test=workload"
from_ns  = "advance_start_ns"
to_ns    = "advance_end_ns"
mode     = "func"
corner   = "typ_1p20V_25C"

# Workload power at least 10% below the base revision's 108.786 mW

[[goal]]
figure = "power_mw"
max    = 97.9
