# Pasodoble-SCA sign-off configuration
include = "signoff/pasodoble_sca.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/pasodoble_sca/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pasodoble_sca/base/6_final.odb"
gds = "build/flow/results/asap7/pasodoble_sca/base/6_final.gds"

# functional and scan shift modes; the SDC picks its mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/func.sdc"]

# macros
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis; scan_en only reaches the clock gates' test pins in RTL"

# Scan ports: 30% of the period of the chain's clock, at either mode's period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2667]
output_ns = [0.0, 0.2667]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# Functional ports in scan shift keep their functional budgets
[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "slot_strobe"
modes = ["shift"]
input_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "cov_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# Clocks and resets: drivers only, the resets bounded by set_max_delay
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "apb_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
