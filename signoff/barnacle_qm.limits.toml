kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the planned 32,000 cells
cells = 64000

# 2% per rail at 1.25 times the power of BIST on all macros; drop scales with current, so 1.6% at BIST power
[limits]
ir_drop_pct = 1.6

[power]
workload = "test=workload"
mode = "bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# test modes: the tester drives clk and rx_clk in phase at 25 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["rx_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

# core clock, line clock and TCK
[[timing.clock]]
name = ["clk"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["rx_clk"]
period_ns = 12.86
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["tck"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]

# forwarded bus clocks
[[timing.clock]]
name = ["fb_clk", "cb_clk"]
uncertainty_ns = [0.05, 0.3]

# line receive, against rx_clk
[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_parity"]
modes = ["func"]
input_ns = [1.0, 5.5]

# frame and cell buses, against their forwarded clocks
[[timing.port]]
name = ["fb_data*", "fb_sop", "fb_eop", "fb_err", "fb_valid", "cb_data*", "cb_soc", "cb_valid", "cb_parity"]
modes = ["func"]
output_ns = [-1.0, 4.5]

# jtag, 40% of the TCK period
[[timing.port]]
name = ["tdi", "tms"]
modes = ["func", "bist", "jtag"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["tdo"]
modes = ["func", "bist", "jtag"]
output_ns = [0.0, 40.0]

# board load of the cell and frame buses with their forwarded clocks, in every mode
[[timing.port]]
name = ["fb_data*", "fb_sop", "fb_eop", "fb_err", "fb_valid", "fb_clk", "cb_data*", "cb_soc", "cb_valid", "cb_parity", "cb_clk"]
load_ff = 10000.0

# every other output (tdo, lcd_alarm) drives one board input and its trace; the requirements give 10 pF
# for the buses alone, and the kit's tristate pads are characterized only up to 10 pF at their pad pin
[[timing.port]]
name = ["*"]
load_ff = 5000.0

# queue manager capacity
[[goal]]
figure = "bench_enqueue_cycles"
max = 24.0

[[goal]]
figure = "bench_dequeue_cycles"
max = 24.0

# outline at RTL freeze: 4,006 um wide from the south pad row, core height for 53% utilization
[[goal]]
figure = "die_area_um2"
max = 11850000.0
