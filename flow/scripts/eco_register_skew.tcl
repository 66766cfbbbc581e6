# useful skew for single registers: a register on a setup miss moves its
# clock pin to a nearby clock net of the same gate that arrives later (if it
# captures the miss) or earlier (if it launches it), including the parent of its
# own leaf. The new net's extracted wire does not yet reach the pin, which the
# setup margin covers; a move that costs hold or the skew floor is taken back
set register_radius 25.0
set register_gain 2.0
set register_floor [expr {[info exists ::skew_floor] ? $::skew_floor : -1e9}]
set register_ceiling [expr {[info exists ::skew_ceiling] ? $::skew_ceiling : 1e9}]
set register_moved [dict create]

proc register_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock gate above a clock net, through buffers, or the port's net
proc register_clock_root {net} {
  while {1} {
    set driver [register_net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc register_state {inst} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} continue
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {$max ne "" && $max < 1e6} { set setup [expr {min($setup, $max)}] }
    if {$min ne "" && $min < 1e6} { set hold [expr {min($hold, $min)}] }
  }
  return [list $setup $hold]
}

# candidate nets: the clock leaves and their parents, with their driver's place
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_nets [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set leaf [$iterm getNet]
  set candidates [list $leaf]
  set driver [register_net_driver $leaf]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend candidates [[[$driver getInst] findITerm A] getNet]
  }
  foreach net $candidates {
    if {[dict exists $clock_nets [$net getName]]} continue
    set driver [register_net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] x y
    dict set clock_nets [$net getName] [list $net $x $y [register_clock_root $net]]
  }
}
puts "eco: [dict size $clock_nets] clock nets for single registers"

set register_moves 0
foreach round {1 2 3} {
  set registers [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 500 -endpoint_path_count 1] {
    foreach point [list [get_property $path endpoint] [get_property $path startpoint]] {
      set inst [get_cells -quiet -of_objects $point]
      if {$inst eq "" || [get_pins -quiet -of_objects $inst -filter "lib_pin_name==CLK"] eq ""} continue
      dict set registers [get_full_name $inst] 1
    }
  }
  set moved 0
  foreach name [dict keys $registers] {
    set inst [get_cells $name]
    set clock [get_pins -of_objects $inst -filter "lib_pin_name==CLK"]
    set iterm [sta::sta_to_db_pin $clock]
    set home [$iterm getNet]
    set root [register_clock_root $home]
    lassign [[$iterm getInst] getLocation] x y
    lassign [register_state $inst] setup hold
    set arrival [get_property $clock arrival_max_rise]
    set port [expr {[info exists ::port_pins] && [dict exists $::port_pins [get_full_name $clock]]}]
    set best $home
    set best_setup $setup
    dict for {candidate entry} $clock_nets {
      lassign $entry net net_x net_y net_root
      if {$net eq $home || $net_root ne $root} continue
      if {abs($net_x - $x) + abs($net_y - $y) > $register_radius * $units} continue
      $iterm disconnect
      $iterm connect $net
      lassign [register_state $inst] new_setup new_hold
      set new_arrival [get_property $clock arrival_max_rise]
      if {$new_setup > $best_setup + $register_gain && $new_hold >= min($hold, $eco_hold_margin + 2.0) &&
          $new_arrival >= min($arrival, $register_floor) && $new_arrival <= max($arrival, $register_ceiling) &&
          (!$port || ($new_arrival <= $::port_ceiling && $new_arrival >= 2 * $::port_mean - $::port_ceiling))} {
        set best $net
        set best_setup $new_setup
      }
      $iterm disconnect
      $iterm connect $home
    }
    if {$best ne $home} {
      $iterm disconnect
      $iterm connect $best
      lassign [register_state $inst] new_setup new_hold
      puts [format "eco: register %s from %s to %s, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, clock %.1f -> %.1f ps" \
        $name [$home getName] [$best getName] $setup $new_setup $hold $new_hold $arrival [get_property $clock arrival_max_rise]]
      dict set register_moved $name 1
      incr moved
      incr register_moves
    }
  }
  puts [format "eco: register round %d, %d moved, worst setup %.1f ps" $round $moved [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {!$moved} break
}
read_extraction $spef
puts [format "eco: %d register clock moves, worst setup %.1f ps, worst hold %.1f ps on the extraction" $register_moves \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
