include = "signoff/ctu_top.limits.toml"
design = "designs/ctu_top.json"

# the flow's synthesized netlist, routed database and GDS
[files]
synth = "build/flow/ctu_top/results/asap7/ctu_top/base/1_2_yosys.v"
odb = "build/flow/ctu_top/results/asap7/ctu_top/base/6_final.odb"
gds = "build/flow/ctu_top/results/asap7/ctu_top/base/6_final.gds"

# one SDC for both modes; signoff sets SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/ctu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctu_top.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, and the RTL ties the scan outputs low"

# the hardened bank, by the views written from its own database one corner a session
[[macro]]
name = "ctu_bank"
lef = "build/flow/ctu_bank/views/ctu_bank.lef"
gds = "build/flow/ctu_bank/results/asap7/ctu_bank/base/6_final.gds"
lib = { slow = "build/flow/ctu_bank/views/ctu_bank_slow.lib", typical = "build/flow/ctu_bank/views/ctu_bank_typical.lib", fast = "build/flow/ctu_bank/views/ctu_bank_fast.lib" }

# scan ports, held to the stream budgets in every mode
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]

# shift mode keeps the functional budgets on the streams and APB
[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "link_up*"
modes = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]

# drivers and loads of the switch core's port slices
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
