# setup and hold on the extracted wires, which the flow's repair judged only on
# estimated ones; setup is mended by the repairer, hold by buffers at the endpoint
set eco_hold_margin 2.0
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set eco_hold_buffer BUFx2_ASAP7_75t_R

proc eco_endpoint_slack {pin side} {
  set paths [find_timing_paths -path_delay $side -to $pin -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# path objects do not outlive a netlist edit, so endpoints are kept by name
proc eco_endpoints {side margin} {
  set names {}
  foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  return $names
}

# setup: sizing and threshold swaps in two rounds, each judged on the extraction.
# The repairer gives the nets of a cell it changes wire-load parasitics
# (EST-0027), which have no wire here: with all its moves it read +5.7 ps and
# the rerouted top -28.5 ps (run 21). A cell's size leaves its nets' wires
# as they were, so reading the extraction again after a round times them
# right, and the next round goes on from there
set setup_endpoints [eco_endpoints max $eco_setup_margin]
puts "eco: [llength $setup_endpoints] endpoints under the setup margin"
set round 0
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
while {[llength $setup_endpoints] && $round < 2} {
  incr round
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence "sizeup,vt_swap" -skip_pin_swap
  set estimated [sta::time_sta_ui [sta::worst_slack_cmd max]]
  read_extraction $spef
  set setup_endpoints [eco_endpoints max $eco_setup_margin]
  set previous $worst
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "eco: setup round %d, worst slack %.1f ps on the repairer's wires, %.1f ps extracted, %d endpoints under the margin" \
    $round $estimated $worst [llength $setup_endpoints]]
  if {$worst < $previous + 0.5} break
}
puts "eco: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps after repair"
source [file join [file dirname [info script]] eco_register_skew.tcl]

# hold: a buffer before each failing endpoint, up to three deep, where the
# endpoint's setup has room for one at the slow corner
set eco_hold_setup_room 40.0
set hold_endpoints [dict create]
foreach name [eco_endpoints min $eco_hold_margin] {
  dict set hold_endpoints $name $eco_hold_margin
}

# a partition's input keeps a wider margin: its timing view read hold 14 ps
# better than flat timing with both netlists at the fast corner (run 20,
# u_bank3 xin_index[4]: +6.5 ps with the view, -7.7 ps flat)
if {[info exists ::env(ECO_PARTITION)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(ECO_PARTITION)} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {[eco_endpoint_slack [get_pins $name] min] < $::env(ECO_PARTITION_HOLD_MARGIN)} {
        dict set hold_endpoints $name $::env(ECO_PARTITION_HOLD_MARGIN)
      }
    }
  }
}
# a moved register's new clock wire reaches its pin only in the reroute, which
# took 10 to 16 ps of hold at its inputs (run 22)
set register_hold_margin [expr {$eco_hold_margin + 16.0}]
foreach name [dict keys $register_moved] {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $register_hold_margin} {
      dict set hold_endpoints [get_full_name $pin] $register_hold_margin
    }
  }
}
puts "eco: [dict size $hold_endpoints] endpoints under the hold margin"
set units [[ord::get_db_block] getDbUnitsPerMicron]
set buffered 0
dict for {name margin} $hold_endpoints {
  set endpoint [get_pins $name]
  set slack [eco_endpoint_slack $endpoint min]
  set depth 0
  while {$slack < $margin && $depth < 3} {
    if {[eco_endpoint_slack $endpoint max] < $eco_hold_setup_room} {
      puts "eco: hold at $name left, no setup room for a buffer"
      break
    }
    set iterm [sta::sta_to_db_pin $endpoint]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set location [lrange [$iterm getAvgXY] 1 2]
    } else {
      set location [[$iterm getInst] getLocation]
    }
    set buffer_name eco_hold_$buffered
    insert_buffer -buffer_cell $eco_hold_buffer -net [get_nets -of_objects $endpoint] -load_pins [list $name] \
      -location [list [expr {double([lindex $location 0]) / $units}] [expr {double([lindex $location 1]) / $units}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    incr buffered
    incr depth
    set slack [eco_endpoint_slack $endpoint min]
  }
  puts [format "eco: hold %s %.1f ps after %d buffers" $name $slack $depth]
}
puts "eco: $buffered hold buffers"
