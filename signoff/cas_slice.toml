include = "signoff/cas_slice.limits.toml"
design = "designs/cas_slice.json"

[files]
synth = "build/cas_slice/synth.v"
def = "build/cas_slice/final.def"
gds = "build/cas_slice/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

[[mode]]
name = "func"
sdc = ["sdc/cas_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/cas_slice.shift.sdc"]

# port budgets of the slice, derived from the registers on both sides of each pin
[[timing.port]]
name = "req*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp*"
input_ns = [0.0, 0.95]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "stat_*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bank_*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.65]
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.55]
load_ff = 5

# scan_en is held at 0 in the functional mode, and timed as data in the shift mode
[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
