# views of a hardened level for the level above, written in a session of their
# own for each corner, because a view written with several corners loaded takes
# the slow corner's clock-to-output at the fast one too
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(ABSTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# the SDC is read without drivers and loads, which write_timing_model would fold
# into every arc
set ::env(ABSTRACT_VIEW) 1
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
set spef $::env(RESULTS_DIR)/[string index $stage 0]_final.spef
if {[file exists $spef]} {
  read_spef $spef
  read_sdc $::env(CTU_SDC_FILE)
} else {
  estimate_parasitics -placement
  read_sdc $::env(CTU_SDC_FILE)
  estimate_parasitics -placement
}

set corner [lindex $::env(CORNERS) 0]
set name $::env(DESIGN_NAME)
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name ${name}_$corner $::env(ABSTRACT_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef

  # the level's own clock arrival at its registers and SRAMs, from an ideal
  # edge at its clock pin, which the top's tree and ECO stage aim by
  set_drive 0 [get_ports clk]
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      error "abstract: no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} {
    error "abstract: no register on clk"
  }
  set arrivals [lsort -real $arrivals]
  set file [open $::env(ABSTRACT_DIR)/${name}_clock.txt w]
  puts $file "sinks [llength $arrivals]"
  puts $file [format "min %.1f" [lindex $arrivals 0]]
  puts $file [format "mean %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  puts $file [format "max %.1f" [lindex $arrivals end]]
  close $file
}
puts "abstract: $name $corner from $stage"
