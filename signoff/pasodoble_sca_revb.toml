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

# power sources: written by flow/scripts/power_sources.py, do not edit by hand
[power]
sources.VDD = [
  ["M9", 22.252, 19.6],
  ["M9", 22.252, 25.0],
  ["M9", 22.252, 30.4],
  ["M9", 33.052, 19.6],
  ["M9", 33.052, 25.0],
  ["M9", 33.052, 30.4],
  ["M9", 22.252, 69.6],
  ["M9", 22.252, 75.0],
  ["M9", 22.252, 80.4],
  ["M9", 33.052, 69.6],
  ["M9", 33.052, 75.0],
  ["M9", 33.052, 80.4],
  ["M9", 22.252, 119.6],
  ["M9", 22.252, 125.0],
  ["M9", 22.252, 130.4],
  ["M9", 33.052, 119.6],
  ["M9", 33.052, 125.0],
  ["M9", 33.052, 130.4],
  ["M9", 22.252, 169.6],
  ["M9", 22.252, 175.0],
  ["M9", 22.252, 180.4],
  ["M9", 33.052, 169.6],
  ["M9", 33.052, 175.0],
  ["M9", 33.052, 180.4],
  ["M9", 22.252, 219.6],
  ["M9", 22.252, 225.0],
  ["M9", 22.252, 230.4],
  ["M9", 33.052, 219.6],
  ["M9", 33.052, 225.0],
  ["M9", 33.052, 230.4],
  ["M9", 22.252, 269.6],
  ["M9", 22.252, 273.959],
  ["M9", 22.252, 273.959],
  ["M9", 33.052, 269.6],
  ["M9", 33.052, 273.959],
  ["M9", 33.052, 273.959],
  ["M9", 76.252, 19.6],
  ["M9", 76.252, 25.0],
  ["M9", 76.252, 30.4],
  ["M9", 76.252, 69.6],
  ["M9", 76.252, 75.0],
  ["M9", 76.252, 80.4],
  ["M9", 76.252, 119.6],
  ["M9", 76.252, 125.0],
  ["M9", 76.252, 130.4],
  ["M9", 76.252, 169.6],
  ["M9", 76.252, 175.0],
  ["M9", 76.252, 180.4],
  ["M9", 76.252, 219.6],
  ["M9", 76.252, 225.0],
  ["M9", 76.252, 230.4],
  ["M9", 76.252, 269.6],
  ["M9", 76.252, 273.959],
  ["M9", 76.252, 273.959],
  ["M9", 119.452, 19.6],
  ["M9", 119.452, 25.0],
  ["M9", 119.452, 30.4],
  ["M9", 130.252, 19.6],
  ["M9", 130.252, 25.0],
  ["M9", 130.252, 30.4],
  ["M9", 119.452, 69.6],
  ["M9", 119.452, 75.0],
  ["M9", 119.452, 80.4],
  ["M9", 130.252, 69.6],
  ["M9", 130.252, 75.0],
  ["M9", 130.252, 80.4],
  ["M9", 119.452, 119.6],
  ["M9", 119.452, 125.0],
  ["M9", 119.452, 130.4],
  ["M9", 130.252, 119.6],
  ["M9", 130.252, 125.0],
  ["M9", 130.252, 130.4],
  ["M9", 119.452, 169.6],
  ["M9", 119.452, 175.0],
  ["M9", 119.452, 180.4],
  ["M9", 130.252, 169.6],
  ["M9", 130.252, 175.0],
  ["M9", 130.252, 180.4],
  ["M9", 119.452, 219.6],
  ["M9", 119.452, 225.0],
  ["M9", 119.452, 230.4],
  ["M9", 130.252, 219.6],
  ["M9", 130.252, 225.0],
  ["M9", 130.252, 230.4],
  ["M9", 119.452, 269.6],
  ["M9", 119.452, 273.959],
  ["M9", 119.452, 273.959],
  ["M9", 130.252, 269.6],
  ["M9", 130.252, 273.959],
  ["M9", 130.252, 273.959],
  ["M9", 173.452, 19.6],
  ["M9", 173.452, 25.0],
  ["M9", 173.452, 30.4],
  ["M9", 173.452, 69.6],
  ["M9", 173.452, 75.0],
  ["M9", 173.452, 80.4],
  ["M9", 173.452, 119.6],
  ["M9", 173.452, 125.0],
  ["M9", 173.452, 130.4],
  ["M9", 173.452, 169.6],
  ["M9", 173.452, 175.0],
  ["M9", 173.452, 180.4],
  ["M9", 173.452, 219.6],
  ["M9", 173.452, 225.0],
  ["M9", 173.452, 230.4],
  ["M9", 173.452, 269.6],
  ["M9", 173.452, 273.959],
  ["M9", 173.452, 273.959],
  ["M9", 216.652, 19.6],
  ["M9", 216.652, 25.0],
  ["M9", 216.652, 30.4],
  ["M9", 227.452, 19.6],
  ["M9", 227.452, 25.0],
  ["M9", 227.452, 30.4],
  ["M9", 216.652, 69.6],
  ["M9", 216.652, 75.0],
  ["M9", 216.652, 80.4],
  ["M9", 227.452, 69.6],
  ["M9", 227.452, 75.0],
  ["M9", 227.452, 80.4],
  ["M9", 216.652, 119.6],
  ["M9", 216.652, 125.0],
  ["M9", 216.652, 130.4],
  ["M9", 227.452, 119.6],
  ["M9", 227.452, 125.0],
  ["M9", 227.452, 130.4],
  ["M9", 216.652, 169.6],
  ["M9", 216.652, 175.0],
  ["M9", 216.652, 180.4],
  ["M9", 227.452, 169.6],
  ["M9", 227.452, 175.0],
  ["M9", 227.452, 180.4],
  ["M9", 216.652, 219.6],
  ["M9", 216.652, 225.0],
  ["M9", 216.652, 230.4],
  ["M9", 227.452, 219.6],
  ["M9", 227.452, 225.0],
  ["M9", 227.452, 230.4],
  ["M9", 216.652, 269.6],
  ["M9", 216.652, 273.959],
  ["M9", 216.652, 273.959],
  ["M9", 227.452, 269.6],
  ["M9", 227.452, 273.959],
  ["M9", 227.452, 273.959],
  ["M9", 270.652, 19.6],
  ["M9", 270.652, 25.0],
  ["M9", 270.652, 30.4],
  ["M9", 281.452, 19.6],
  ["M9", 281.452, 25.0],
  ["M9", 281.452, 30.4],
  ["M9", 270.652, 69.6],
  ["M9", 270.652, 75.0],
  ["M9", 270.652, 80.4],
  ["M9", 281.452, 69.6],
  ["M9", 281.452, 75.0],
  ["M9", 281.452, 80.4],
  ["M9", 270.652, 119.6],
  ["M9", 270.652, 125.0],
  ["M9", 270.652, 130.4],
  ["M9", 281.452, 119.6],
  ["M9", 281.452, 125.0],
  ["M9", 281.452, 130.4],
  ["M9", 270.652, 169.6],
  ["M9", 270.652, 175.0],
  ["M9", 270.652, 180.4],
  ["M9", 281.452, 169.6],
  ["M9", 281.452, 175.0],
  ["M9", 281.452, 180.4],
  ["M9", 270.652, 219.6],
  ["M9", 270.652, 225.0],
  ["M9", 270.652, 230.4],
  ["M9", 281.452, 219.6],
  ["M9", 281.452, 225.0],
  ["M9", 281.452, 230.4],
  ["M9", 270.652, 269.6],
  ["M9", 270.652, 273.959],
  ["M9", 270.652, 273.959],
  ["M9", 281.452, 269.6],
  ["M9", 281.452, 273.959],
  ["M9", 281.452, 273.959],
  ["M9", 324.652, 19.6],
  ["M9", 324.652, 25.0],
  ["M9", 324.652, 30.4],
  ["M9", 324.652, 69.6],
  ["M9", 324.652, 75.0],
  ["M9", 324.652, 80.4],
  ["M9", 324.652, 119.6],
  ["M9", 324.652, 125.0],
  ["M9", 324.652, 130.4],
  ["M9", 324.652, 169.6],
  ["M9", 324.652, 175.0],
  ["M9", 324.652, 180.4],
  ["M9", 324.652, 219.6],
  ["M9", 324.652, 225.0],
  ["M9", 324.652, 230.4],
  ["M9", 324.652, 269.6],
  ["M9", 324.652, 273.959],
  ["M9", 324.652, 273.959],
  ["M9", 367.852, 19.6],
  ["M9", 367.852, 25.0],
  ["M9", 367.852, 30.4],
  ["M9", 378.652, 19.6],
  ["M9", 378.652, 25.0],
  ["M9", 378.652, 30.4],
  ["M9", 367.852, 69.6],
  ["M9", 367.852, 75.0],
  ["M9", 367.852, 80.4],
  ["M9", 378.652, 69.6],
  ["M9", 378.652, 75.0],
  ["M9", 378.652, 80.4],
  ["M9", 367.852, 119.6],
  ["M9", 367.852, 125.0],
  ["M9", 367.852, 130.4],
  ["M9", 378.652, 119.6],
  ["M9", 378.652, 125.0],
  ["M9", 378.652, 130.4],
  ["M9", 367.852, 169.6],
  ["M9", 367.852, 175.0],
  ["M9", 367.852, 180.4],
  ["M9", 378.652, 169.6],
  ["M9", 378.652, 175.0],
  ["M9", 378.652, 180.4],
  ["M9", 367.852, 219.6],
  ["M9", 367.852, 225.0],
  ["M9", 367.852, 230.4],
  ["M9", 378.652, 219.6],
  ["M9", 378.652, 225.0],
  ["M9", 378.652, 230.4],
  ["M9", 367.852, 269.6],
  ["M9", 367.852, 273.959],
  ["M9", 367.852, 273.959],
  ["M9", 378.652, 269.6],
  ["M9", 378.652, 273.959],
  ["M9", 378.652, 273.959],
  ["M9", 421.852, 19.6],
  ["M9", 421.852, 25.0],
  ["M9", 421.852, 30.4],
  ["M9", 432.652, 19.6],
  ["M9", 432.652, 25.0],
  ["M9", 432.652, 30.4],
  ["M9", 421.852, 69.6],
  ["M9", 421.852, 75.0],
  ["M9", 421.852, 80.4],
  ["M9", 432.652, 69.6],
  ["M9", 432.652, 75.0],
  ["M9", 432.652, 80.4],
  ["M9", 421.852, 119.6],
  ["M9", 421.852, 125.0],
  ["M9", 421.852, 130.4],
  ["M9", 432.652, 119.6],
  ["M9", 432.652, 125.0],
  ["M9", 432.652, 130.4],
  ["M9", 421.852, 169.6],
  ["M9", 421.852, 175.0],
  ["M9", 421.852, 180.4],
  ["M9", 432.652, 169.6],
  ["M9", 432.652, 175.0],
  ["M9", 432.652, 180.4],
  ["M9", 421.852, 219.6],
  ["M9", 421.852, 225.0],
  ["M9", 421.852, 230.4],
  ["M9", 432.652, 219.6],
  ["M9", 432.652, 225.0],
  ["M9", 432.652, 230.4],
  ["M9", 421.852, 269.6],
  ["M9", 421.852, 273.959],
  ["M9", 421.852, 273.959],
  ["M9", 432.652, 269.6],
  ["M9", 432.652, 273.959],
  ["M9", 432.652, 273.959],
]
sources.VSS = [
  ["M9", 49.252, 44.6],
  ["M9", 49.252, 50.0],
  ["M9", 49.252, 55.4],
  ["M9", 49.252, 94.6],
  ["M9", 49.252, 100.0],
  ["M9", 49.252, 105.4],
  ["M9", 49.252, 144.6],
  ["M9", 49.252, 150.0],
  ["M9", 49.252, 155.4],
  ["M9", 49.252, 194.6],
  ["M9", 49.252, 200.0],
  ["M9", 49.252, 205.4],
  ["M9", 49.252, 244.6],
  ["M9", 49.252, 250.0],
  ["M9", 49.252, 255.4],
  ["M9", 92.452, 44.6],
  ["M9", 92.452, 50.0],
  ["M9", 92.452, 55.4],
  ["M9", 103.252, 44.6],
  ["M9", 103.252, 50.0],
  ["M9", 103.252, 55.4],
  ["M9", 92.452, 94.6],
  ["M9", 92.452, 100.0],
  ["M9", 92.452, 105.4],
  ["M9", 103.252, 94.6],
  ["M9", 103.252, 100.0],
  ["M9", 103.252, 105.4],
  ["M9", 92.452, 144.6],
  ["M9", 92.452, 150.0],
  ["M9", 92.452, 155.4],
  ["M9", 103.252, 144.6],
  ["M9", 103.252, 150.0],
  ["M9", 103.252, 155.4],
  ["M9", 92.452, 194.6],
  ["M9", 92.452, 200.0],
  ["M9", 92.452, 205.4],
  ["M9", 103.252, 194.6],
  ["M9", 103.252, 200.0],
  ["M9", 103.252, 205.4],
  ["M9", 92.452, 244.6],
  ["M9", 92.452, 250.0],
  ["M9", 92.452, 255.4],
  ["M9", 103.252, 244.6],
  ["M9", 103.252, 250.0],
  ["M9", 103.252, 255.4],
  ["M9", 146.452, 44.6],
  ["M9", 146.452, 50.0],
  ["M9", 146.452, 55.4],
  ["M9", 157.252, 44.6],
  ["M9", 157.252, 50.0],
  ["M9", 157.252, 55.4],
  ["M9", 146.452, 94.6],
  ["M9", 146.452, 100.0],
  ["M9", 146.452, 105.4],
  ["M9", 157.252, 94.6],
  ["M9", 157.252, 100.0],
  ["M9", 157.252, 105.4],
  ["M9", 146.452, 144.6],
  ["M9", 146.452, 150.0],
  ["M9", 146.452, 155.4],
  ["M9", 157.252, 144.6],
  ["M9", 157.252, 150.0],
  ["M9", 157.252, 155.4],
  ["M9", 146.452, 194.6],
  ["M9", 146.452, 200.0],
  ["M9", 146.452, 205.4],
  ["M9", 157.252, 194.6],
  ["M9", 157.252, 200.0],
  ["M9", 157.252, 205.4],
  ["M9", 146.452, 244.6],
  ["M9", 146.452, 250.0],
  ["M9", 146.452, 255.4],
  ["M9", 157.252, 244.6],
  ["M9", 157.252, 250.0],
  ["M9", 157.252, 255.4],
  ["M9", 200.452, 44.6],
  ["M9", 200.452, 50.0],
  ["M9", 200.452, 55.4],
  ["M9", 200.452, 94.6],
  ["M9", 200.452, 100.0],
  ["M9", 200.452, 105.4],
  ["M9", 200.452, 144.6],
  ["M9", 200.452, 150.0],
  ["M9", 200.452, 155.4],
  ["M9", 200.452, 194.6],
  ["M9", 200.452, 200.0],
  ["M9", 200.452, 205.4],
  ["M9", 200.452, 244.6],
  ["M9", 200.452, 250.0],
  ["M9", 200.452, 255.4],
  ["M9", 243.652, 44.6],
  ["M9", 243.652, 50.0],
  ["M9", 243.652, 55.4],
  ["M9", 254.452, 44.6],
  ["M9", 254.452, 50.0],
  ["M9", 254.452, 55.4],
  ["M9", 243.652, 94.6],
  ["M9", 243.652, 100.0],
  ["M9", 243.652, 105.4],
  ["M9", 254.452, 94.6],
  ["M9", 254.452, 100.0],
  ["M9", 254.452, 105.4],
  ["M9", 243.652, 144.6],
  ["M9", 243.652, 150.0],
  ["M9", 243.652, 155.4],
  ["M9", 254.452, 144.6],
  ["M9", 254.452, 150.0],
  ["M9", 254.452, 155.4],
  ["M9", 243.652, 194.6],
  ["M9", 243.652, 200.0],
  ["M9", 243.652, 205.4],
  ["M9", 254.452, 194.6],
  ["M9", 254.452, 200.0],
  ["M9", 254.452, 205.4],
  ["M9", 243.652, 244.6],
  ["M9", 243.652, 250.0],
  ["M9", 243.652, 255.4],
  ["M9", 254.452, 244.6],
  ["M9", 254.452, 250.0],
  ["M9", 254.452, 255.4],
  ["M9", 297.652, 44.6],
  ["M9", 297.652, 50.0],
  ["M9", 297.652, 55.4],
  ["M9", 308.452, 44.6],
  ["M9", 308.452, 50.0],
  ["M9", 308.452, 55.4],
  ["M9", 297.652, 94.6],
  ["M9", 297.652, 100.0],
  ["M9", 297.652, 105.4],
  ["M9", 308.452, 94.6],
  ["M9", 308.452, 100.0],
  ["M9", 308.452, 105.4],
  ["M9", 297.652, 144.6],
  ["M9", 297.652, 150.0],
  ["M9", 297.652, 155.4],
  ["M9", 308.452, 144.6],
  ["M9", 308.452, 150.0],
  ["M9", 308.452, 155.4],
  ["M9", 297.652, 194.6],
  ["M9", 297.652, 200.0],
  ["M9", 297.652, 205.4],
  ["M9", 308.452, 194.6],
  ["M9", 308.452, 200.0],
  ["M9", 308.452, 205.4],
  ["M9", 297.652, 244.6],
  ["M9", 297.652, 250.0],
  ["M9", 297.652, 255.4],
  ["M9", 308.452, 244.6],
  ["M9", 308.452, 250.0],
  ["M9", 308.452, 255.4],
  ["M9", 351.652, 44.6],
  ["M9", 351.652, 50.0],
  ["M9", 351.652, 55.4],
  ["M9", 351.652, 94.6],
  ["M9", 351.652, 100.0],
  ["M9", 351.652, 105.4],
  ["M9", 351.652, 144.6],
  ["M9", 351.652, 150.0],
  ["M9", 351.652, 155.4],
  ["M9", 351.652, 194.6],
  ["M9", 351.652, 200.0],
  ["M9", 351.652, 205.4],
  ["M9", 351.652, 244.6],
  ["M9", 351.652, 250.0],
  ["M9", 351.652, 255.4],
  ["M9", 394.852, 44.6],
  ["M9", 394.852, 50.0],
  ["M9", 394.852, 55.4],
  ["M9", 405.652, 44.6],
  ["M9", 405.652, 50.0],
  ["M9", 405.652, 55.4],
  ["M9", 394.852, 94.6],
  ["M9", 394.852, 100.0],
  ["M9", 394.852, 105.4],
  ["M9", 405.652, 94.6],
  ["M9", 405.652, 100.0],
  ["M9", 405.652, 105.4],
  ["M9", 394.852, 144.6],
  ["M9", 394.852, 150.0],
  ["M9", 394.852, 155.4],
  ["M9", 405.652, 144.6],
  ["M9", 405.652, 150.0],
  ["M9", 405.652, 155.4],
  ["M9", 394.852, 194.6],
  ["M9", 394.852, 200.0],
  ["M9", 394.852, 205.4],
  ["M9", 405.652, 194.6],
  ["M9", 405.652, 200.0],
  ["M9", 405.652, 205.4],
  ["M9", 394.852, 244.6],
  ["M9", 394.852, 250.0],
  ["M9", 394.852, 255.4],
  ["M9", 405.652, 244.6],
  ["M9", 405.652, 250.0],
  ["M9", 405.652, 255.4],
]
# power sources: end
