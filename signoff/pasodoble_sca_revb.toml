# Pasodoble-SCA revision B sign-off configuration
include = "signoff/pasodoble_sca.limits.toml"
design = "$revb/design.json"
patience = 3

# Revision B's own build folder, and revision A's final layout that it starts from
[vars]
revb = "build/revb"
base = "build/flow/results/asap7/pasodoble_sca/base"

# The netlist is the patched RTL synthesized with the project's settings
[files]
synth = "$revb/synth/results/asap7/pasodoble_sca/base/1_2_yosys.v"
odb = "$revb/flow/results/asap7/pasodoble_sca/revb/6_final.odb"
gds = "$revb/flow/results/asap7/pasodoble_sca/revb/6_final.gds"

# metal-only change
[frozen]
start = "$base/6_final.odb"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline", "ports"]
reason = "Revision B rewires spare cells and routes only metal and vias, so every cell, base layer, pin and the outline stay as in revision A."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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

# APB bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_q", "u_apb_bridge.acknowledge_q", "u_apb_bridge.ready_q"]
reason = "The bridge's four-phase request and acknowledge, and the core side's ready flag, each pass through a two-flop synchronizer (u_core_sync, u_apb_sync)."

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.address_q", "u_apb_bridge.write_q", "u_apb_bridge.write_data_q"]
reason = "The APB side loads the request fields only as it raises the request and holds them until the acknowledge returns, and the core side captures them when the synchronized request is seen."

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_data_q", "u_apb_bridge.response_error_q"]
reason = "The core side loads the response before it raises the acknowledge and holds it until the next request, and the APB side takes it only when the synchronized acknowledge is seen."

# Reset synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "apb_rst_n"]
reason = "Each reset pin enters its own domain through sca_reset_sync, which synchronizes both assertion and release."

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_n", "apb_rst_n"]
reason = "The reset synchronizers are kept out of the scan chains, so shift sees the same plain chains as the functional mode."

# Register map gaps
[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]",
  "apb_paddr[1]",
  "apb_pwdata[4]",
  "apb_pwdata[5]",
  "apb_pwdata[6]",
  "apb_pwdata[7]",
  "apb_pwdata[16]",
  "apb_pwdata[17]",
  "apb_pwdata[18]",
  "apb_pwdata[19]",
  "apb_pwdata[20]",
  "apb_pwdata[21]",
  "apb_pwdata[22]",
  "apb_pwdata[23]",
  "apb_pwdata[24]",
  "apb_pwdata[25]",
  "apb_pwdata[26]",
  "apb_pwdata[27]",
  "apb_pwdata[28]",
  "apb_pwdata[29]",
  "apb_pwdata[30]",
  "apb_pwdata[31]",
]
reason = "The bridge ignores address bits 1:0, and no register field uses write data bits 7:4 or 31:16, so the flow removes their holding flops."
