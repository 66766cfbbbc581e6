include = "signoff/ctu_bank.limits.toml"
design = "designs/ctu_bank.json"

# the flow's synthesized netlist, routed database and GDS
[files]
synth = "build/flow/ctu_bank/results/asap7/ctu_bank/base/1_2_yosys.v"
odb = "build/flow/ctu_bank/results/asap7/ctu_bank/base/6_final.odb"
gds = "build/flow/ctu_bank/results/asap7/ctu_bank/base/6_final.gds"

# one SDC for both modes; signoff sets SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/ctu_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctu_bank.sdc"]

[[macro]]
name = "fakeram_256x64"

# instantiated by the rest of the top's RTL that the bench runs around the bank
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, and the RTL ties the scan outputs low"

# bank pin budgets, derived in the specification from the top's stage-2 and stage-7 registers
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
