kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_slew_ns = 0.100

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.port]]
name = "axil_phase"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cl*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bank*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_port_accept_pct"
min = 98

[[goal]]
figure = "bench_slice_issue_pct"
min = 99

[[goal]]
figure = "bench_fresh_latency_cycles"
max = 8

# outline at RTL freeze: eight slices at 54% in one row, channels within 12 um, 2:1
[[goal]]
figure = "die_area_um2"
max = 140000
