include = "signoff/toulonet_pud_lane_enable.limits.toml"
design = "eco/lane_enable/design.json"
patience = 4

[files]
synth = "build/eco/lane_enable/flow/results/asap7/toulonet_pud/base/1_2_yosys.v"
odb = "build/eco/lane_enable/flow/final.odb"
gds = "build/eco/lane_enable/flow/final.gds"

# The ECO starts from release 1.0's routed database before fill. Its logic, netlist and clock
# trees change by design: the patch adds registers and gates, and the new flops are sinks of the
# cfg and core trees. The base layers change where the new cells stand.
[frozen]
start = "build/flow/5_2_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the functional patch adds registers, gates and clock sinks, so logic, netlist, clock_tree and base_layers are not kept"

# ECO size, set from the patch's synthesis
# Synthesized alone with Yosys and ABC on the RVT libraries at SS (scripts/unit_cells.sh on the
# frozen RTL and on the patched copy), the patched axi_config gains 48 cells (8 flops) and the
# patched deskew with its eight readers 226 (35 flops), 274 in all. The
# ECO adds a gate on each net of a lock, mark or lane reset buffer tree that has gated loads rather
# than one a lane, repeaters every 55 um on the enable wires of up to 200 um, and hold pads on the
# AXI inputs into the new register, so twice the synthesized count is allowed. The goal was 150
# for the lane enable alone, 378 for the first deskew mend, from a count of 189, 422 for release
# 1.1, from 211, and 536 for release 1.2, from 268.
[[goal]]
figure = "cells_added"
max = 548

# No cell of the release database is removed or moved.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Every net of a new cell, and each start net whose pins change, is routed again: about 1.6 nets
# for each added cell, 877 for 548. So is each start net whose M1 or M2 wire runs where a new
# cell now stands, about 2.5 for each added cell at this design's wiring density, 1,370 for 548.
[[goal]]
figure = "nets_rerouted"
max = 2247

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/scan_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco/lane_enable/src/rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/lane_enable/src/rtl/models/fakeram_256x128.v"]

# Bench runs beyond the twelve of design.json. The runs with +verilator+rand+reset+2 start every
# register at a random value. The scan_clock run toggles clk_scan, which design.json gives no period,
# so it cannot stand in the design's own list.
[[extra_bench]]
top = "toulonet_tb"
files = ["build/eco/lane_enable/src/tb/toulonet_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=reset_all +seed=7 +verilator+rand+reset+2 +verilator+seed+1",
  "+test=reset_all +seed=11 +verilator+rand+reset+2 +verilator+seed+4",
  "+test=reset_core +verilator+rand+reset+2 +verilator+seed+5",
  "+test=reset_cfg +verilator+rand+reset+2 +verilator+seed+7",
  "+test=reset_lane +seed=3 +verilator+rand+reset+2 +verilator+seed+4",
  "+test=skew +verilator+rand+reset+2 +verilator+seed+6",
  "+test=scan_clock",
  # deskew and lane reader cases of release 1.2 (make deskew_runs)
  "+test=deskew_reload",
  "+test=deskew_pause",
  "+test=deskew_wait",
  "+test=deskew_blocked",
  "+test=deskew_restart",
  "+test=deskew_lane_reset",
  "+test=deskew_relock",
  "+test=deskew_parity_lane",
  "+test=deskew_enable_late",
  "+test=deskew_lock_late",
  "+test=deskew_unread_lane",
  "+test=deskew_pause_wander",
  "+test=deskew_enable_forget",
]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n", "rst_rx*_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by a two-flop synchronizer in every domain that it resets"

# The reader's synchronizers are cleared by the lane reset, which the deskew holds while the
# reader is in its read state (specification, Resets).
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_receiver.write_pointer_gray[*]_reg", "u_deskew.g_reader[*].u_reader.read_pointer_gray[*]_reg", "g_lane[*].u_receiver.locked_reg"]
gated_by = ["u_deskew.g_reader[*].u_reader.state_q[1]_reg"]
reason = "Gray-coded buffer pointers and the lock level between each lane clock and clk_core; the reader's clear waits for its read state"

# netlist structure
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "trigger_word[80]", "trigger_word[81]"]
reason = "the slave answers only OKAY and SLVERR, whose low bits are 0, and trigger word bits 81 and 80 are specified as 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wstrb[2]", "axi_wstrb[3]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "address bits 1 and 0 are ignored, and no register has a field above bit 11, so the upper write data bits and their byte strobes are never stored"

[[coverage.exclude]]
module = "axi_config"
text = ["end else if (write_take) begin"]
reason = "The register file runs on its own gated clock, whose enable is a taken write or the cfg reset. With scan_en low the process never runs without one of them, so the implicit else of the write branch cannot be reached."

# Synthesis merges each pair of equal tag registers in stage 3 of the two arms' sorts. Which copy
# stays depends on the whole design: release 1.0's netlist, which the ECO keeps, holds arm 1's,
# and the synthesis of the patched RTL with the deskew mend arm 0's. The registers are not reset,
# so the two copies are equal only once a crossing has passed through both, and the proof cannot
# pair them. What they feed, the clusterers' next candidate, rests on the random runs.
[[retimed]]
registers = ["g_arm[0].u_sort.tag_q", "g_arm[1].u_sort.tag_q"]
reason = "synthesis merges the two arms' equal stage 3 tag registers, and the ECO's start netlist keeps the other copy than the resynthesis of the patched RTL"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# port budgets that the specification adds to the locked ones
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "accept_*"
modes = ["func"]
input_ns = [0.0, 0.83]
output_ns = [0.0, 0.83]

[[timing.port]]
name = "readout_ready"
modes = ["func"]
input_ns = [0.0, 0.57]

[[timing.port]]
name = "cfg_phase"
modes = ["func"]
output_ns = [0.0, 0.57]

# With scan_en at 0 the scan ports carry a short outside delay.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
