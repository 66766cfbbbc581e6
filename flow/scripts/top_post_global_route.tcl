set resistance_aware [expr {[env_var_equals ENABLE_RESISTANCE_AWARE 1] ? "-resistance_aware" : ""}]

proc route_incremental {resistance_aware} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$resistance_aware
  estimate_parasitics -global_routing
}

# setup
estimate_parasitics -global_routing
set hold_slack_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) -1000
repair_timing_helper -setup
set ::env(HOLD_SLACK_MARGIN) $hold_slack_margin
route_incremental $resistance_aware

# hold with the delay cells HB1xp67 to HB4xp67, which the platform's dont-use
# list bars with every xp cell. HB4xp67 gives 69 ps at SS and 35 ps at FF for
# 1.4 times the area of BUFx2, the repair's choice without them. The top's
# 3,808 hold endpoints took 10,315 BUFx2 and two hours (run 24); the worst are
# the stream input registers, whose minimum input delay is zero at the mean
# clock arrival and which miss by up to 67 ps at SS on the derated clock paths
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set delay_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    incr delay_cells
  }
}
utl::info FLW 972 "$delay_cells delay cells after hold repair"
route_incremental $resistance_aware

# setup repair again after hold repair: the top's 4,117 hold endpoints took
# about 2,000 buffers, whose legalization moved the wire length by 4% and left
# setup at -43 ps in the flow's mode (run 17). The routed extraction read setup
# 31.7 ps worse than these parasitics (run 32, +0.5 against -31.7 ps), so this
# pass keeps 20 ps of margin, as the bank's repairs do
report_worst_slack -max
set ::env(SETUP_SLACK_MARGIN) 20
repair_timing_helper -setup
route_incremental $resistance_aware

# slew and capacitance last, over the buffers of all three repairs
repair_design_helper
route_incremental $resistance_aware
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] supply_connect.tcl]
