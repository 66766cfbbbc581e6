# useful skew, and the floor that keeps the top's registers within the clock
# skew limit of the latest partition. A leaf is clocked later by a buffer ahead
# of its driver, placed beside it, so that the extracted clock wires still hold
# and only the buffer's own short net goes untimed for wire; the delay is
# measured on the leaf's sinks and kept within the setup room of the registers'
# outputs and the hold room of their inputs
set skew_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set skew_hold_keep 4.0
set skew_hold_floor -10.0
set skew_hold_setup_room 60.0
set skew_step 8.0
set skew_cells {BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

# the floor and ceiling keep every register within the clock skew limit of the
# latest sink of either level, whose partitions' own insertion their views give
set skew_floor -1e9
set skew_ceiling 1e9
if {[info exists ::env(ECO_PARTITION_CLOCK)]} {
  set skew_ceiling [latest_clock_arrival $::env(ECO_PARTITION) $::env(ECO_PARTITION_CLOCK)]
  set skew_floor [expr {$skew_ceiling - $::env(ECO_SKEW_LIMIT)}]
  puts [format "eco: skew floor %.1f ps and ceiling %.1f ps for the top's registers" $skew_floor $skew_ceiling]
}

# port registers stay within the port skew limit of their mean arrival; the
# margin covers the mean's own move and the wire that the reroute adds
set port_pins [port_register_clock_pins clk]
set port_mean [mean_arrival $port_pins]
set port_ceiling [expr {$port_mean + $::env(ECO_PORT_SKEW_LIMIT) - $::env(ECO_PORT_SKEW_MARGIN)}]
puts [format "eco: %d port registers, mean clock %.1f ps, ceiling %.1f ps" [dict size $port_pins] $port_mean $port_ceiling]

# leaves: nets of buffers that clock only top registers on clk
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  set net [get_nets -of_objects $pin]
  dict lappend leaves [get_full_name $net] $pin
}
foreach name [dict keys $leaves] {
  set driver [get_pins -of_objects [get_nets $name] -filter "direction==output"]
  set clocks [lsort -unique [lmap clock [get_property [lindex [dict get $leaves $name] 0] clocks] {get_name $clock}]]
  if {[llength $driver] != 1 || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]] || $clocks ne "clk"} {
    dict unset leaves $name
  }
}
puts "eco: [dict size $leaves] clock leaves on buffers"

# hold at an input with setup room is mended afterwards by buffers ahead of it
proc skew_leaf_state {sinks} {
  set early 1e9
  set capture 1e9
  set launch 1e9
  set hold 1e9
  set hold_bufferable 1e9
  set port_late -1e9
  set late -1e9
  foreach sink $sinks {
    set arrival [get_property $sink arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
    if {[dict exists $::port_pins [get_full_name $sink]]} {
      set port_late [expr {max($port_late, $arrival)}]
    }
    set inst [get_cells -of_objects $sink]
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
      if {[get_property $pin is_clock]} continue
      set setup [get_property $pin slack_max]
      set min [get_property $pin slack_min]
      if {$setup eq "" || $setup > 1e6} continue
      set capture [expr {min($capture, $setup)}]
      if {$min eq "" || $min > 1e6} continue
      if {$setup < $::skew_hold_setup_room} {
        set hold [expr {min($hold, $min)}]
      } else {
        set hold_bufferable [expr {min($hold_bufferable, $min)}]
      }
    }
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup < 1e6} { set launch [expr {min($launch, $setup)}] }
    }
  }
  return [list $early $capture $launch $hold $hold_bufferable $port_late $late]
}

# edits go through the database, which leaves the extracted wires of the
# parent net in place; the repairer's own commands would drop them (EST-0027)
proc skew_insert {name cell parent driver_input location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set iterm [sta::sta_to_db_pin $driver_input]
  $iterm disconnect
  [$inst findITerm A] connect $parent
  [$inst findITerm Y] connect $net
  $iterm connect $net
}

set skew_buffers 0
foreach pass {1 2} {
  set changed 0
  dict for {name sinks} $leaves {
    lassign [skew_leaf_state $sinks] early capture launch hold hold_bufferable port_late late
    set need [expr {min(max($skew_setup_margin - $capture, $skew_floor - $early), $port_ceiling - $port_late,
      $skew_ceiling - $late)}]
    if {$need < $skew_step || $launch < $skew_setup_margin + $skew_step || $hold < $skew_hold_keep + $skew_step / 2} continue

    set driver [get_pins -of_objects [get_nets $name] -filter "direction==output"]
    set driver_inst [get_cells -of_objects $driver]
    set driver_input [get_pins -of_objects $driver_inst -filter "direction==input"]
    set parent [sta::sta_to_db_net [get_nets -of_objects $driver_input]]
    set location [[sta::sta_to_db_inst $driver_inst] getLocation]
    set buffer eco_skew_$skew_buffers
    skew_insert $buffer [lindex $skew_cells 0] $parent $driver_input $location
    set kept ""
    set kept_delay 0
    set fastest ""
    set fastest_delay 1e9
    foreach cell $skew_cells {
      [[ord::get_db_block] findInst $buffer] swapMaster [[ord::get_db] findMaster $cell]
      lassign [skew_leaf_state $sinks] after_early after_capture after_launch after_hold after_bufferable after_port \
        after_late
      set delay [expr {$after_early - $early}]
      if {$delay < $fastest_delay} {
        set fastest $cell
        set fastest_delay $delay
      }
      if {$delay > $kept_delay && $delay <= $need + 2.0 && $after_launch >= $skew_setup_margin &&
          $after_hold >= $skew_hold_keep && $after_bufferable >= $skew_hold_floor && $after_port <= $port_ceiling &&
          $after_late <= $skew_ceiling} {
        set kept $cell
        set kept_delay $delay
      }
    }
    if {$kept eq ""} {
      set kept $fastest
      set kept_delay $fastest_delay
    }
    [[ord::get_db_block] findInst $buffer] swapMaster [[ord::get_db] findMaster $kept]
    lassign [skew_leaf_state $sinks] after_early after_capture after_launch after_hold after_bufferable
    puts [format "eco: skew %s %s, %.1f ps later (need %.1f), capture %.1f -> %.1f, launch %.1f -> %.1f, hold %.1f -> %.1f" \
      $name $kept $kept_delay $need $capture $after_capture $launch $after_launch $hold $after_hold]
    incr skew_buffers
    incr changed
  }
  puts [format "eco: skew pass %d, %d leaves later, worst setup %.1f ps, worst hold %.1f ps" $pass $changed \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {!$changed} break
}

# a buffer once placed stays: taking it out again left the driver's pin
# without its extracted wire, 5 ps early, and one such pass read -906 ps
# (run 22, first try). The extraction is read again for the edits' parents
read_extraction $spef
puts [format "eco: skew done, %d buffers, worst setup %.1f ps, worst hold %.1f ps on the extraction" $skew_buffers \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
