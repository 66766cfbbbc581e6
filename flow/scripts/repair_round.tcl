source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPAIR_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set round $::env(REPAIR_ROUND)

source [file join [file dirname [info script]] eco_common.tcl]
set spef $::env(RESULTS_DIR)/5_5_repair.spef
extract $::env(REPAIR_INPUT) $spef
set ::clock_tree_built 1
read_sdc $::env(CTU_SDC_FILE)

# misses on the routed wires; the port window and the partition inputs are the
# top's alone
set port_misses {}
set port_pins [dict create]
set port_floor 0.0
set port_ceiling 0.0
if {[info exists ::env(ECO_PORT_SKEW_LIMIT)]} {
  set port_pins [port_register_clock_pins clk]
  set port_mean [mean_arrival $port_pins]
  set port_ceiling [expr {$port_mean + $::env(ECO_PORT_SKEW_LIMIT) - $::env(ECO_PORT_SKEW_MARGIN)}]
  set port_floor [expr {2 * $port_mean - $port_ceiling}]
}
dict for {name -} $port_pins {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival > $port_ceiling || $arrival < $port_floor} {
    lappend port_misses [get_name [get_cells -of_objects [get_pins $name]]]
  }
}

set slew_limit [sta::max_slew_check_limit]
set slew_report $::env(REPORTS_DIR)/5_5_repair_slew_$round.rpt
report_check_types -max_slew -violators > $slew_report
set slew_nets [dict create]
set file [open $slew_report]
set lines [split [read $file] \n]
close $file
foreach line $lines {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
    dict lappend slew_nets [get_full_name [get_nets -of_objects [get_pins $name]]] $name
  } elseif {[regexp {VIOLATED} $line]} {
    error "repair: unparsed line in $slew_report: $line"
  }
}

set partition_misses 0
set partition_margin [expr {[info exists ::env(ECO_PARTITION_HOLD_MARGIN)] ? $::env(ECO_PARTITION_HOLD_MARGIN) : 0}]
foreach inst [$block getInsts] {
  if {![info exists ::env(ECO_PARTITION)] || [[$inst getMaster] getName] ne $::env(ECO_PARTITION)} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {$slack ne "" && $slack < $partition_margin} {
      incr partition_misses
    }
  }
}
set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1]]
set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1]]
puts [format "repair: round %d, setup %.1f ps at %d endpoints, hold %.1f ps at %d endpoints, %d partition inputs under %s ps of hold,\
  %d pins over %.0f ps of slew, %d of %d port registers outside %.1f to %.1f ps" $round \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] $setup_misses [sta::time_sta_ui [sta::worst_slack_cmd min]] $hold_misses \
  $partition_misses $partition_margin [llength [concat {*}[dict values $slew_nets]]] $slew_limit \
  [llength $port_misses] [dict size $port_pins] $port_floor $port_ceiling]
if {!$::env(REPAIR_EDIT) || $setup_misses + $hold_misses + $partition_misses + [dict size $slew_nets] + [llength $port_misses] == 0} {
  exit
}

# fillers go until the last round is routed
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "repair: $fillers fillers taken out"

set before [placement_snapshot]
set clock_before [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_before [get_full_name $pin] [[sta::sta_to_db_pin $pin] getNet]
}
global_route -start_incremental

# slew: the driver is upsized on its routed wire, which the database edit
# keeps; where no size is enough, the wire itself is too long (the 0.95 limit
# fell only to 313 ps with BUFx24 on run 22's 62-load net), and the slow loads
# go behind a buffer at their centre
proc worst_load_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc repair_resize {inst cell} {
  [sta::sta_to_db_inst $inst] swapMaster [[ord::get_db] findMaster $cell]
}

proc larger_sizes {inst} {
  set cell [get_name [get_lib_cells -of_objects $inst]]
  if {![regexp {^(.+?x)[0-9]+(p[0-9]+)?f?(_ASAP7_75t_[A-Z]+)$} $cell -> family - flavor]} {
    return {}
  }
  set area [get_property [get_lib_cells -of_objects $inst] area]
  set sizes [dict create]
  foreach candidate [get_lib_cells ${family}*${flavor}] {
    if {[get_property $candidate dont_use] || [get_property $candidate area] <= $area} continue
    dict set sizes [get_name $candidate] [get_property $candidate area]
  }
  return [dict keys [lsort -real -stride 2 -index 1 $sizes]]
}

set slew_target [expr {0.95 * $slew_limit}]
set units [$block getDbUnitsPerMicron]
set slew_buffers 0
dict for {name pins} $slew_nets {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "repair: slew on $name left, [llength $driver] drivers"
    continue
  }
  set inst [get_cells -of_objects $driver]
  set cell [get_name [get_lib_cells -of_objects $inst]]
  set slew [worst_load_slew $net]
  foreach size [larger_sizes $inst] {
    repair_resize $inst $size
    if {[worst_load_slew $net] <= $slew_target} break
  }
  if {[worst_load_slew $net] <= $slew_target} {
    puts [format "repair: slew on %s %.1f ps, driver %s -> %s, %.1f ps" $name $slew $cell \
      [get_name [get_lib_cells -of_objects $inst]] [worst_load_slew $net]]
    continue
  }
  repair_resize $inst $cell
  set slow {}
  set x 0
  set y 0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {[get_property $pin slew_max] < 0.85 * $slew_limit} continue
    lappend slow [get_full_name $pin]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set location [list [expr {double($x) / [llength $slow] / $units}] [expr {double($y) / [llength $slow] / $units}]]
  set buffer repair_slew_${round}_$slew_buffers
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net -load_pins $slow -location $location \
    -buffer_name $buffer -net_name ${buffer}_net
  incr slew_buffers
  puts [format "repair: slew on %s %.1f ps, %d of its loads behind %s at %.1f %.1f" $name $slew [llength $slow] $buffer {*}$location]
}

# setup by sizing and single register moves, hold by buffers, as in the ECO
# stage; the register moves keep the skew window across levels
if {[info exists ::env(ECO_SKEW_LIMIT)]} {
  set skew_ceiling [latest_clock_arrival $::env(ECO_PARTITION) $::env(ECO_PARTITION_CLOCK)]
  set skew_floor [expr {$skew_ceiling - $::env(ECO_SKEW_LIMIT)}]
}
source [file join [file dirname [info script]] eco_timing.tcl]

# port registers outside the port skew window move their clock pin to a
# nearby net of the same gate inside it, on the setup it leaves
set port_moves 0
foreach name $port_misses {
  set inst [get_cells $name]
  set clock [get_pins -of_objects $inst -filter "lib_pin_name==CLK"]
  set iterm [sta::sta_to_db_pin $clock]
  set home [$iterm getNet]
  set root [register_clock_root $home]
  lassign [[$iterm getInst] getLocation] x y
  lassign [register_state $inst] setup hold
  set arrival [get_property $clock arrival_max_rise]
  if {$arrival <= $port_ceiling && $arrival >= $port_floor} continue
  set best ""
  set best_setup -1e9
  dict for {candidate entry} $clock_nets {
    lassign $entry net net_x net_y net_root
    if {$net eq $home || $net_root ne $root} continue
    if {abs($net_x - $x) + abs($net_y - $y) > $register_radius * $units} continue
    $iterm disconnect
    $iterm connect $net
    lassign [register_state $inst] new_setup new_hold
    set new_arrival [get_property $clock arrival_max_rise]
    if {$new_arrival <= $port_ceiling && $new_arrival >= $port_floor && $new_hold >= min($hold, $eco_hold_margin) &&
        $new_setup >= min($setup, $eco_setup_margin) && $new_setup > $best_setup} {
      set best $net
      set best_setup $new_setup
    }
    $iterm disconnect
    $iterm connect $home
  }
  if {$best eq ""} {
    puts [format "repair: port register %s at %.1f ps left, no clock net nearby in the window" $name $arrival]
    continue
  }
  $iterm disconnect
  $iterm connect $best
  dict set register_moved $name 1
  incr port_moves
  lassign [register_state $inst] new_setup new_hold
  puts [format "repair: port register %s from %s to %s, clock %.1f -> %.1f ps, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
    $name [$home getName] [$best getName] $arrival [get_property $clock arrival_max_rise] $setup $new_setup $hold $new_hold]
}

# hold left where the endpoint's setup room is under the ECO stage's 40 ps but
# holds one buffer at the slow corner
set hold_room 20.0
set hold_left [dict create]
foreach name [eco_endpoints min $eco_hold_margin] {
  dict set hold_left $name $eco_hold_margin
}
foreach name [dict keys $register_moved] {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $register_hold_margin} {
      dict set hold_left [get_full_name $pin] $register_hold_margin
    }
  }
}
set hold_buffers 0
dict for {name margin} $hold_left {
  set endpoint [get_pins $name]
  set slack [eco_endpoint_slack $endpoint min]
  set depth 0
  while {$slack < $margin && $depth < 3 && [eco_endpoint_slack $endpoint max] >= $hold_room} {
    set location [[[sta::sta_to_db_pin $endpoint] getInst] getLocation]
    set buffer repair_hold_${round}_$hold_buffers
    insert_buffer -buffer_cell $eco_hold_buffer -net [get_nets -of_objects $endpoint] -load_pins [list $name] \
      -location [list [expr {double([lindex $location 0]) / $units}] [expr {double([lindex $location 1]) / $units}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    incr hold_buffers
    incr depth
    set slack [eco_endpoint_slack $endpoint min]
  }
  puts [format "repair: hold %s %.1f ps after %d buffers" $name $slack $depth]
}
puts "repair: $slew_buffers slew buffers, $port_moves port register moves, $hold_buffers hold buffers after the ECO stage's steps"

legalize_new_cells $before

# the nets of every new, resized or moved cell lose their wires and are
# routed again; the rest keep theirs
lassign [changed_cell_nets $before] changed changed_nets
# a moved clock pin leaves its old net's wire on the pin, which would short
# the two nets
set clock_moves 0
dict for {name net} $clock_before {
  set now [[sta::sta_to_db_pin [get_pins $name]] getNet]
  if {$now eq $net} continue
  dict set changed_nets [$net getName] $net
  dict set changed_nets [$now getName] $now
  incr clock_moves
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repair: $changed cells new, resized or moved, $clock_moves clock pins moved, wires of [dict size $changed_nets] nets taken out"
if {!$changed && !$clock_moves} {
  puts "repair: no edit found"
  exit
}
global_route -end_incremental
orfs_write_db $::env(REPAIR_PLACED)
