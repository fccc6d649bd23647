# Pasodoble-SCA block limits, from its specification
kind = "block"
kit = "asap7"

# planned 50,000 placed cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis
[power]
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeram7_64x256 = 2.0

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# estimate stream and slot strobe, west edge
[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "slot_strobe"
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"

# export stream, east edge
[[timing.port]]
name = "cov_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# APB, south edge
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# sustained throughput and export latency, from the workload run
[[goal]]
figure = "bench_vector_cycles"
max = 264

[[goal]]
figure = "bench_export_latency"
max = 9

# outline fixed at RTL freeze: 1.6:1, long side east-west, 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 121400
