include = "signoff/ctu_bank.limits.toml"
design = "designs/ctu_bank.json"

# the flow's synthesized netlist, routed database and GDS
[files]
synth = "build/flow/ctu_bank/results/1_2_yosys.v"
odb = "build/flow/ctu_bank/results/6_final.odb"
gds = "build/flow/ctu_bank/results/6_final.gds"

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
