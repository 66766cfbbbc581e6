source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPAIR_PLACED)

# the kept wires stay, and only the nets that the round touched lack one; a
# full route takes out every signal wire first
if {$::env(REPAIR_FULL)} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_repair_drc_$::env(REPAIR_ROUND).rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_repair_antennas_$::env(REPAIR_ROUND).log
if {![design_is_routed]} {
  error "repair: unrouted nets after round $::env(REPAIR_ROUND)"
}
orfs_write_db $::env(REPAIR_ROUTED)
