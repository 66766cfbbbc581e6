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

# reserved bits of the stream headers and APB words
[[allow]]
what = "constant_output"
names = [
  "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]",
  "apb_prdata[30]", "apb_prdata[31]", "egr0_hdr[131]", "egr0_hdr[132]", "egr0_hdr[133]", "egr0_hdr[134]",
  "egr0_hdr[135]", "egr0_hdr[136]", "egr0_hdr[137]", "egr0_hdr[138]", "egr0_hdr[139]", "egr0_hdr[140]",
  "egr0_hdr[141]", "egr0_hdr[142]", "egr0_hdr[143]", "egr1_hdr[131]", "egr1_hdr[132]", "egr1_hdr[133]",
  "egr1_hdr[134]", "egr1_hdr[135]", "egr1_hdr[136]", "egr1_hdr[137]", "egr1_hdr[138]", "egr1_hdr[139]",
  "egr1_hdr[140]", "egr1_hdr[141]", "egr1_hdr[142]", "egr1_hdr[143]", "egr2_hdr[131]", "egr2_hdr[132]",
  "egr2_hdr[133]", "egr2_hdr[134]", "egr2_hdr[135]", "egr2_hdr[136]", "egr2_hdr[137]", "egr2_hdr[138]",
  "egr2_hdr[139]", "egr2_hdr[140]", "egr2_hdr[141]", "egr2_hdr[142]", "egr2_hdr[143]", "egr3_hdr[131]",
  "egr3_hdr[132]", "egr3_hdr[133]", "egr3_hdr[134]", "egr3_hdr[135]", "egr3_hdr[136]", "egr3_hdr[137]",
  "egr3_hdr[138]", "egr3_hdr[139]", "egr3_hdr[140]", "egr3_hdr[141]", "egr3_hdr[142]", "egr3_hdr[143]",
]
reason = "reserved: APB read data above bit 23 and egress header bits 131 to 143 read as zero"

[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
  "apb_pwdata[30]", "apb_pwdata[31]", "req0_hdr[131]", "req0_hdr[132]", "req0_hdr[133]", "req0_hdr[134]",
  "req0_hdr[135]", "req0_hdr[136]", "req0_hdr[137]", "req0_hdr[138]", "req0_hdr[139]", "req0_hdr[140]",
  "req0_hdr[141]", "req0_hdr[142]", "req0_hdr[143]", "cpl0_hdr[128]", "cpl0_hdr[129]", "cpl0_hdr[130]",
  "cpl0_hdr[131]", "cpl0_hdr[132]", "cpl0_hdr[133]", "cpl0_hdr[134]", "cpl0_hdr[135]", "cpl0_hdr[136]",
  "cpl0_hdr[137]", "cpl0_hdr[138]", "cpl0_hdr[139]", "cpl0_hdr[140]", "cpl0_hdr[141]", "cpl0_hdr[142]",
  "cpl0_hdr[143]", "req1_hdr[131]", "req1_hdr[132]", "req1_hdr[133]", "req1_hdr[134]", "req1_hdr[135]",
  "req1_hdr[136]", "req1_hdr[137]", "req1_hdr[138]", "req1_hdr[139]", "req1_hdr[140]", "req1_hdr[141]",
  "req1_hdr[142]", "req1_hdr[143]", "cpl1_hdr[128]", "cpl1_hdr[129]", "cpl1_hdr[130]", "cpl1_hdr[131]",
  "cpl1_hdr[132]", "cpl1_hdr[133]", "cpl1_hdr[134]", "cpl1_hdr[135]", "cpl1_hdr[136]", "cpl1_hdr[137]",
  "cpl1_hdr[138]", "cpl1_hdr[139]", "cpl1_hdr[140]", "cpl1_hdr[141]", "cpl1_hdr[142]", "cpl1_hdr[143]",
  "req2_hdr[131]", "req2_hdr[132]", "req2_hdr[133]", "req2_hdr[134]", "req2_hdr[135]", "req2_hdr[136]",
  "req2_hdr[137]", "req2_hdr[138]", "req2_hdr[139]", "req2_hdr[140]", "req2_hdr[141]", "req2_hdr[142]",
  "req2_hdr[143]", "cpl2_hdr[128]", "cpl2_hdr[129]", "cpl2_hdr[130]", "cpl2_hdr[131]", "cpl2_hdr[132]",
  "cpl2_hdr[133]", "cpl2_hdr[134]", "cpl2_hdr[135]", "cpl2_hdr[136]", "cpl2_hdr[137]", "cpl2_hdr[138]",
  "cpl2_hdr[139]", "cpl2_hdr[140]", "cpl2_hdr[141]", "cpl2_hdr[142]", "cpl2_hdr[143]", "req3_hdr[131]",
  "req3_hdr[132]", "req3_hdr[133]", "req3_hdr[134]", "req3_hdr[135]", "req3_hdr[136]", "req3_hdr[137]",
  "req3_hdr[138]", "req3_hdr[139]", "req3_hdr[140]", "req3_hdr[141]", "req3_hdr[142]", "req3_hdr[143]",
  "cpl3_hdr[128]", "cpl3_hdr[129]", "cpl3_hdr[130]", "cpl3_hdr[131]", "cpl3_hdr[132]", "cpl3_hdr[133]",
  "cpl3_hdr[134]", "cpl3_hdr[135]", "cpl3_hdr[136]", "cpl3_hdr[137]", "cpl3_hdr[138]", "cpl3_hdr[139]",
  "cpl3_hdr[140]", "cpl3_hdr[141]", "cpl3_hdr[142]", "cpl3_hdr[143]",
]
reason = "reserved: APB write data above bit 23, request header bits 131 to 143 and completion header bits 128 to 143 are ignored"

# clk and pclk, by the toggle handshake of the control block
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb.config_request", "u_control.u_apb.snapshot_ack", "u_control.u_core.config_ack", "u_control.u_core.snapshot_request"]
reason = "toggle handshake, two-flop ctu_sync on each side"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_control.u_core_reset_sync.first_stage", "u_control.u_core_reset_sync.sync_rst_n", "u_port_reset_sync.first_stage", "u_port_reset_sync.sync_rst_n"]
reason = "asynchronous assertion, release through the core's reset synchronizer and the one that gates the stream readys and egress valids"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_control.u_apb_reset_sync.first_stage", "u_control.u_apb_reset_sync.sync_rst_n"]
reason = "asynchronous assertion, release through the APB reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_control.u_apb_reset_sync.sync_rst_n", "u_control.u_core_reset_sync.sync_rst_n"]
reason = "each side's reset reaches the other only through its active-flag synchronizer, so a handshake that loses one side returns to idle on both"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb.config_timeout", "u_control.u_apb.config_port_enable", "u_control.u_apb.config_inject_count", "u_control.u_apb.config_inject_kind", "u_control.u_apb.config_inject_bank", "u_control.u_apb.config_epoch"]
reason = "held in pclk from the config_request toggle until its acknowledge, and loaded in clk on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_core.snapshot_link_wait", "u_control.u_core.snapshot_fence", "u_control.u_core.snapshot_count", "u_control.u_core.snapshot_configured", "u_control.u_core.snapshot_epoch"]
reason = "held in clk from the snapshot_request toggle until its acknowledge, and loaded in pclk on the synchronized toggle"
