source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] eco_common.tcl]

if {$::env(ECO_ROUTE)} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  error "eco: unrouted nets"
}
set result $::env(RESULTS_DIR)/[expr {[info exists ::env(ECO_RESULT)] ? $::env(ECO_RESULT) : "5_route.odb"}]
orfs_write_db $result

# extracted again
set spef $::env(ECO_SPEF)
extract $result $spef
set ::clock_tree_built 1
read_sdc $::env(CTU_SDC_FILE)
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
