include = "signoff/cas_sequencer.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/cas_sequencer/synth.v"
def = "build/cas_sequencer/final.def"
gds = "build/cas_sequencer/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# a fault that the testbench must catch: the return queue's room count as it stood before commit fec9d21
[[fault]]
patch = "tests/cases/faults/return_space_cast.patch"
fails = "bench"

[[mode]]
name = "func"
sdc = ["sdc/cas_sequencer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/cas_sequencer.shift.sdc"]

[[macro]]
name = "cas_slice"
lef = "build/cas_slice/views/cas_slice.lef"
gds = "build/cas_slice/final.gds"
report = "build/signoff/cas_slice/report.json"
lib = { slow = "build/cas_slice/views/cas_slice.ss.lib", typical = "build/cas_slice/views/cas_slice.tt.lib", fast = "build/cas_slice/views/cas_slice.ff.lib" }

# scan ports in the functional mode, and the functional ports in the shift mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.6]
load_ff = 5

# scan_en is held at 0 in the functional mode; in the shift mode it is timed as data under scan_*
[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axil_phase"
modes = ["shift"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cl*"
modes = ["shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bank*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "unread_input"
names = ["axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "every writable register field lies in the low byte"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, never EXOKAY or DECERR, so bit 0 of each response is 0"

# feed points: the bump sites of the specification, each moved onto the nearest M9 strap of its net
[power]
sources.VDD = [
    ["M9", 21.34, 20.0], ["M9", 21.34, 60.0], ["M9", 21.34, 100.0], ["M9", 21.34, 140.0], ["M9", 21.34, 180.0], ["M9", 21.34, 220.0], ["M9", 21.34, 260.0],
    ["M9", 64.54, 20.0], ["M9", 64.54, 60.0], ["M9", 64.54, 100.0], ["M9", 64.54, 140.0], ["M9", 64.54, 180.0], ["M9", 64.54, 220.0], ["M9", 64.54, 260.0],
    ["M9", 107.74, 20.0], ["M9", 107.74, 60.0], ["M9", 107.74, 100.0], ["M9", 107.74, 140.0], ["M9", 107.74, 180.0], ["M9", 107.74, 220.0], ["M9", 107.74, 260.0],
    ["M9", 129.34, 20.0], ["M9", 129.34, 60.0], ["M9", 129.34, 100.0], ["M9", 129.34, 140.0], ["M9", 129.34, 180.0], ["M9", 129.34, 220.0], ["M9", 129.34, 260.0],
    ["M9", 172.54, 20.0], ["M9", 172.54, 60.0], ["M9", 172.54, 100.0], ["M9", 172.54, 140.0], ["M9", 172.54, 180.0], ["M9", 172.54, 220.0], ["M9", 172.54, 260.0],
    ["M9", 215.74, 20.0], ["M9", 215.74, 60.0], ["M9", 215.74, 100.0], ["M9", 215.74, 140.0], ["M9", 215.74, 180.0], ["M9", 215.74, 220.0], ["M9", 215.74, 260.0],
    ["M9", 258.94, 20.0], ["M9", 258.94, 60.0], ["M9", 258.94, 100.0], ["M9", 258.94, 140.0], ["M9", 258.94, 180.0], ["M9", 258.94, 220.0], ["M9", 258.94, 260.0],
    ["M9", 302.14, 20.0], ["M9", 302.14, 60.0], ["M9", 302.14, 100.0], ["M9", 302.14, 140.0], ["M9", 302.14, 180.0], ["M9", 302.14, 220.0], ["M9", 302.14, 260.0],
    ["M9", 345.34, 20.0], ["M9", 345.34, 60.0], ["M9", 345.34, 100.0], ["M9", 345.34, 140.0], ["M9", 345.34, 180.0], ["M9", 345.34, 220.0], ["M9", 345.34, 260.0],
    ["M9", 388.54, 20.0], ["M9", 388.54, 60.0], ["M9", 388.54, 100.0], ["M9", 388.54, 140.0], ["M9", 388.54, 180.0], ["M9", 388.54, 220.0], ["M9", 388.54, 260.0],
    ["M9", 410.14, 20.0], ["M9", 410.14, 60.0], ["M9", 410.14, 100.0], ["M9", 410.14, 140.0], ["M9", 410.14, 180.0], ["M9", 410.14, 220.0], ["M9", 410.14, 260.0],
    ["M9", 453.34, 20.0], ["M9", 453.34, 60.0], ["M9", 453.34, 100.0], ["M9", 453.34, 140.0], ["M9", 453.34, 180.0], ["M9", 453.34, 220.0], ["M9", 453.34, 260.0],
    ["M9", 496.54, 20.0], ["M9", 496.54, 60.0], ["M9", 496.54, 100.0], ["M9", 496.54, 140.0], ["M9", 496.54, 180.0], ["M9", 496.54, 220.0], ["M9", 496.54, 260.0],
]
sources.VSS = [
    ["M9", 32.14, 20.0], ["M9", 32.14, 60.0], ["M9", 32.14, 100.0], ["M9", 32.14, 140.0], ["M9", 32.14, 180.0], ["M9", 32.14, 220.0], ["M9", 32.14, 260.0],
    ["M9", 75.34, 20.0], ["M9", 75.34, 60.0], ["M9", 75.34, 100.0], ["M9", 75.34, 140.0], ["M9", 75.34, 180.0], ["M9", 75.34, 220.0], ["M9", 75.34, 260.0],
    ["M9", 118.54, 20.0], ["M9", 118.54, 60.0], ["M9", 118.54, 100.0], ["M9", 118.54, 140.0], ["M9", 118.54, 180.0], ["M9", 118.54, 220.0], ["M9", 118.54, 260.0],
    ["M9", 161.74, 20.0], ["M9", 161.74, 60.0], ["M9", 161.74, 100.0], ["M9", 161.74, 140.0], ["M9", 161.74, 180.0], ["M9", 161.74, 220.0], ["M9", 161.74, 260.0],
    ["M9", 204.94, 20.0], ["M9", 204.94, 60.0], ["M9", 204.94, 100.0], ["M9", 204.94, 140.0], ["M9", 204.94, 180.0], ["M9", 204.94, 220.0], ["M9", 204.94, 260.0],
    ["M9", 248.14, 20.0], ["M9", 248.14, 60.0], ["M9", 248.14, 100.0], ["M9", 248.14, 140.0], ["M9", 248.14, 180.0], ["M9", 248.14, 220.0], ["M9", 248.14, 260.0],
    ["M9", 269.74, 20.0], ["M9", 269.74, 60.0], ["M9", 269.74, 100.0], ["M9", 269.74, 140.0], ["M9", 269.74, 180.0], ["M9", 269.74, 220.0], ["M9", 269.74, 260.0],
    ["M9", 312.94, 20.0], ["M9", 312.94, 60.0], ["M9", 312.94, 100.0], ["M9", 312.94, 140.0], ["M9", 312.94, 180.0], ["M9", 312.94, 220.0], ["M9", 312.94, 260.0],
    ["M9", 356.14, 20.0], ["M9", 356.14, 60.0], ["M9", 356.14, 100.0], ["M9", 356.14, 140.0], ["M9", 356.14, 180.0], ["M9", 356.14, 220.0], ["M9", 356.14, 260.0],
    ["M9", 399.34, 20.0], ["M9", 399.34, 60.0], ["M9", 399.34, 100.0], ["M9", 399.34, 140.0], ["M9", 399.34, 180.0], ["M9", 399.34, 220.0], ["M9", 399.34, 260.0],
    ["M9", 442.54, 20.0], ["M9", 442.54, 60.0], ["M9", 442.54, 100.0], ["M9", 442.54, 140.0], ["M9", 442.54, 180.0], ["M9", 442.54, 220.0], ["M9", 442.54, 260.0],
    ["M9", 485.74, 20.0], ["M9", 485.74, 60.0], ["M9", 485.74, 100.0], ["M9", 485.74, 140.0], ["M9", 485.74, 180.0], ["M9", 485.74, 220.0], ["M9", 485.74, 260.0],
    ["M9", 507.34, 20.0], ["M9", 507.34, 60.0], ["M9", 507.34, 100.0], ["M9", 507.34, 140.0], ["M9", 507.34, 180.0], ["M9", 507.34, 220.0], ["M9", 507.34, 260.0],
]
