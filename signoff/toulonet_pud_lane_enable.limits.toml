# Toulonet-PUD limits, lane enable ECO level (the same limits as toulonet_pud)
kind = "block"
kit = "asap7"

# twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_32x46 = 1.2
macro_mw.fakeram_256x128 = 3.5

[timing]
# Gray pointer bits, source flop to first synchronizer flop
max_delay_ns = 0.6

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0396
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.0792
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_rx*"
modes = ["func"]
period_ns = 3.1191
uncertainty_ns = [0.008, 0.090]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.090]

# lane data, counted from its own lane clock at the pin
[[timing.port]]
name = "rx*_data*"
modes = ["func"]
input_ns = [0.2, 1.4]
against = "pin"

# tracker bus
[[timing.port]]
name = "tracker_in*"
modes = ["func"]
input_ns = [0.0, 0.52]

[[timing.port]]
name = "tracker_out*"
modes = ["func"]
output_ns = [0.0, 0.47]

# trigger and readout outputs, far neighbour
[[timing.port]]
name = "trigger_*"
modes = ["func"]
output_ns = [0.0, 0.57]

[[timing.port]]
name = "readout_data*"
modes = ["func"]
output_ns = [0.0, 0.57]

[[timing.port]]
name = "readout_valid"
modes = ["func"]
output_ns = [0.0, 0.57]

[[timing.port]]
name = "readout_last"
modes = ["func"]
output_ns = [0.0, 0.57]

# AXI4-Lite on clk_cfg
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.83]
output_ns = [0.0, 0.83]

# one crossing every 24 core cycles, sustained
[[goal]]
figure = "bench_cycles_per_crossing"
max = 24

# outline frozen at RTL freeze: 259.2 x 162.0 um, 1.6:1, 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 41991
