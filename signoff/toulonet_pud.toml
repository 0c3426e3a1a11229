include = "signoff/toulonet_pud.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/toulonet_pud/base/1_2_yosys.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n", "rst_rx*_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by a two-flop synchronizer in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n", "rst_rx*_n"]
modes = ["shift"]
reason = "asynchronous reset pins; in shift mode every synchronizer runs on clk_scan"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_receiver.write_pointer_gray*", "g_lane*.u_reader.read_pointer_gray*", "g_lane*.u_receiver.locked"]
reason = "Gray-coded buffer pointers and the lock level between each lane clock and clk_core"

[[coverage.exclude]]
module = "axi_config"
text = ["end else if (write_take) begin"]
reason = "The register file runs on its own gated clock, whose enable is a taken write or the cfg reset. With scan_en low the process never runs without one of them, so the implicit else of the write branch cannot be reached."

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

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
