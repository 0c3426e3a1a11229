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
