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
