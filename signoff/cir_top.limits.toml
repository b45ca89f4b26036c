# Phalaborwa-CIR limits, from the statement of work
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = "corr_clk"
modes = ["func"]
period_ns = 8.012
uncertainty_ns = [0.05, 0.241]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Correlator input, north
[[timing.port]]
name = ["corr_valid", "corr_data"]
modes = ["func"]
input_ns = [0.0, 3.6]

# Pass-through bus, west in and east out
[[timing.port]]
name = ["pass_in"]
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["pass_out"]
modes = ["func"]
output_ns = [0.0, 4.4]

# Report port to the timestamp unit, south
[[timing.port]]
name = ["report_valid", "report_data"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["report_ready"]
modes = ["func"]
input_ns = [0.0, 2.9]

# APB and interrupt, south
[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput at the full input rate, while armed
[[goal]]
figure = "bench_input_msps"
min = 499.2

[[goal]]
figure = "bench_dropped_beats"
max = 0

# First path and 16 components after the last symbol, 256-tap window
[[goal]]
figure = "bench_report_cycles"
max = 1100

# Outline fixed at RTL freeze: die 2,276 x 1,138 um, 2:1, long side east-west
[[goal]]
figure = "die_area_um2"
max = 2590088

# Workload power from release 1.2, a fifth below release 1.1's 36.18 mW
[[goal]]
figure = "power_mw"
max = 28.9

# Cell area from release 1.3, a tenth below release 1.2's 1,059,730 um2
[[goal]]
figure = "cell_area_um2"
max = 953700
