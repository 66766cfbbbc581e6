# a tree buffer is on the free tree of a clock when only buffers lie between
# it and the clock's port; gated nets must not clock the SRAMs or the banks
proc free_tree_buffer {inst root} {
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[$net getName] eq $root}]
    }
    set inst [$driver getInst]
  }
  return 0
}

proc arrival_summary {label pins} {
  set arrivals {}
  foreach pin $pins {
    if {[llength [get_property $pin clocks]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    utl::warn FLW 971 [format "clock arrival %-12s %5d pins, none clocked" $label [llength $pins]]
    return
  }
  set sorted [lsort -real $arrivals]
  utl::info FLW 970 [format "clock arrival %-12s %5d pins  min %6.1f  mean %6.1f  max %6.1f ps" $label \
    [llength $arrivals] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [lindex $sorted end]]
}

# clock arrival, late at the slowest corner loaded, at the top's free and
# gated flops, its clock gates, the queue SRAMs and the bank pins; the banks'
# own flops follow their pins by the insertion that the bank's views give
proc report_top_clock_arrival {} {
  set free_flops {}
  set gated_flops {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in {ctu_bank fakeregfile_128x64} || [string match ICG* $master]} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || [free_tree_buffer [$driver getInst] clk]} {
      lappend free_flops $pin
    } else {
      lappend gated_flops $pin
    }
  }
  arrival_summary "free flops" $free_flops
  arrival_summary "gated flops" $gated_flops
  arrival_summary "clock gates" [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]
  arrival_summary "srams" [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "name =~ *clk"]
  arrival_summary "bank pins" [get_pins -of_objects [get_cells -filter "ref_name == ctu_bank" *] -filter "name == clk"]
}
