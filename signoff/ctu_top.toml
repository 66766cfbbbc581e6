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
