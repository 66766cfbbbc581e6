# usage: CHECK_DB=LEVEL.odb CHECK_LIBS="..." CHECK_SDC=SDC CHECK_OUT=FILE [CHECK_SPEF=SPEF]
#   openroad -no_init -exit scripts/clock_arrivals.tcl
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::env(SIGNOFF_MODE) func
# an ideal edge at the clock port, so that a partition's arrivals add to the
# top's arrival at its pin without a driving cell counted twice; set_drive 0
# after the SDC left its driving cell in force (26.3 ps at the bank, run 24),
# so the SDC is read without drivers and loads
set ::env(ABSTRACT_VIEW) 1
read_sdc $::env(CHECK_SDC)
# propagated before the estimate, which leaves out the wires of ideal clocks
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set out [open $::env(CHECK_OUT) w]
puts $out "parasitics $parasitics"

# partitions by their clock pin, then every flop and SRAM on clk
set partitions 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ctu_bank"} {
    set pin [get_pins [$inst getName]/clk]
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      error "clk does not reach [$inst getName]/clk"
    }
    puts $out "partition [$inst getName] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    incr partitions
  }
}
set sinks 0
# a register that no clock reaches fails, rather than dropping out of the count
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "ctu_bank"} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    error "no clock reaches [get_full_name $pin]"
  }
  if {"clk" ni $clocks} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  puts $out "sink [get_full_name $pin] $late $early"
  incr sinks
}
close $out
puts "clock_arrivals: $sinks sinks, $partitions partitions, $parasitics parasitics"
if {$sinks == 0} {
  error "no register clock pin on clk"
}
