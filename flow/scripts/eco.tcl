source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_common.tcl]
set spef $::env(RESULTS_DIR)/5_4_eco.spef
extract $::env(RESULTS_DIR)/5_2_route.odb $spef

# the SDC is read after the parasitics, since its port budgets count from the
# mean clock arrival on these wires, as sign-off measures it
set ::clock_tree_built 1
read_sdc $::env(CTU_SDC_FILE)
report_check_types -max_slew -max_capacitance -violators

# the flow's repair judges slew on estimated wires, and the extracted wire of a
# long net can end a few ps over the limit; the driver of each net over it is
# upsized on the routed wire until every load is 5% inside the limit
set slew_limit [sta::max_slew_check_limit]
set slew_target [expr {0.95 * $slew_limit}]
set report $::env(REPORTS_DIR)/5_4_eco_slew.rpt
report_check_types -max_slew -violators > $report
set_max_transition $slew_target [current_design]

set nets [dict create]
set lines [split [read [set file [open $report]]] \n]
close $file
foreach line $lines {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
    set net [get_nets -of_objects [get_pins $name]]
    dict set nets [get_full_name $net] $net
  } elseif {[regexp {VIOLATED} $line]} {
    error "eco: unparsed line in $report: $line"
  }
}
puts "eco: [dict size $nets] nets over $slew_limit ps"

proc worst_load_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# sizes change through the database, which keeps the net's extracted wire;
# the repairer's replace_cell dropped it, and the upsized clock leaves then
# read 8 ps early (worst setup -44.3 ps against -36.1 ps, run 21)
proc eco_resize {inst cell} {
  [sta::sta_to_db_inst $inst] swapMaster [[ord::get_db] findMaster $cell]
}

# usable sizes of a cell's family and flavor above its own, smallest first
proc larger_sizes {inst} {
  set cell [get_name [get_lib_cells -of_objects $inst]]
  if {![regexp {^(.+?x)[0-9]+(p[0-9]+)?f?(_ASAP7_75t_[A-Z]+)$} $cell -> family - flavor]} {
    error "eco: no drive strengths known for $cell"
  }
  set area [get_property [get_lib_cells -of_objects $inst] area]
  set sizes [dict create]
  foreach candidate [get_lib_cells ${family}*${flavor}] {
    if {[get_property $candidate dont_use] || [get_property $candidate area] <= $area} continue
    dict set sizes [get_name $candidate] [get_property $candidate area]
  }
  return [dict keys [lsort -real -stride 2 -index 1 $sizes]]
}

global_route -start_incremental

set before [placement_snapshot]

# a net driven by an input port gets a buffer halfway to its lone load
set port_buffers 0
proc port_net_buffer {name net} {
  set block [ord::get_db_block]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set bterms [[sta::sta_to_db_net $net] getBTerms]
  if {[llength $loads] != 1 || [llength $bterms] != 1} {
    error "eco: port net $name has [llength $loads] cell loads and [llength $bterms] ports"
  }
  set box [[lindex $bterms 0] getBBox]
  set load [[sta::sta_to_db_inst [get_cells -of_objects $loads]] getLocation]
  set units [$block getDbUnitsPerMicron]
  set location [list [expr {(([$box xMin] + [$box xMax]) / 2.0 + [lindex $load 0]) / 2.0 / $units}] \
    [expr {(([$box yMin] + [$box yMax]) / 2.0 + [lindex $load 1]) / 2.0 / $units}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins [list [get_full_name $loads]] \
    -location $location -buffer_name eco_port_$::port_buffers -net_name eco_port_net_$::port_buffers
  puts "eco: $name from its port behind eco_port_$::port_buffers at $location"
  incr ::port_buffers
}

dict for {name net} $nets {
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] == 0 && [llength [get_ports -quiet -of_objects $net]] == 1} {
    port_net_buffer $name $net
    continue
  }
  if {[llength $driver] != 1} {
    error "eco: net $name has [llength $driver] drivers"
  }
  set inst [get_cells -of_objects $driver]
  set cell [get_name [get_lib_cells -of_objects $inst]]
  set fixed 0
  foreach size [larger_sizes $inst] {
    eco_resize $inst $size
    if {[worst_load_slew $net] <= $slew_target} {
      set fixed 1
      break
    }
  }
  puts "eco: $name driver [get_full_name $inst] $cell -> [get_name [get_lib_cells -of_objects $inst]], worst load [format %.1f [worst_load_slew $net]] ps"
  if {$fixed} continue

  # a wire too long for any driver: the far half of the loads gets a buffer at
  # its centre, or a lone load one halfway along, judged by the extraction at
  # the end; a buffer's own size stands in for a gate's
  eco_resize $inst $cell
  set buffer_cell [expr {[string match BUF* $cell] ? $cell : "BUFx4_ASAP7_75t_L"}]
  set origin [[sta::sta_to_db_inst $inst] getLocation]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set distance [expr {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1])}]
    lappend loads [list $distance $pin {*}$location]
  }
  if {![llength $loads]} {
    error "eco: net $name has no cell loads"
  }
  set units [$block getDbUnitsPerMicron]
  if {[llength $loads] == 1} {
    set far $loads
    set location [list [expr {([lindex $origin 0] + [lindex $loads 0 2]) / 2.0 / $units}] \
      [expr {([lindex $origin 1] + [lindex $loads 0 3]) / 2.0 / $units}]]
  } else {
    set far [lrange [lsort -integer -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
    set x 0
    set y 0
    foreach load $far {
      incr x [lindex $load 2]
      incr y [lindex $load 3]
    }
    set location [list [expr {double($x) / [llength $far] / $units}] [expr {double($y) / [llength $far] / $units}]]
  }
  insert_buffer -buffer_cell $buffer_cell -net $net -load_pins [lmap load $far {get_full_name [lindex $load 1]}] \
    -location $location -buffer_name eco_[get_full_name $inst] -net_name eco_$name
  puts "eco: $name split, [llength $far] of [llength $loads] loads behind eco_[get_full_name $inst] at $location"
}

# sign-off limits clock-pin slew to 60 ps at the typical corner, which this
# session does not load. A session of its own lists the clock drivers over 95%
# of it, and each is upsized until its slowest load at the slow corner falls
# by the same share
set ::env(ECO_CLOCK_SLEW) [expr {0.95 * 60.0}]
set ::env(ECO_TYPICAL_LIBS) [lsort -unique [concat $::env(TYPICAL_LIB_FILES) \
  [string map {_slow.lib _typical.lib} $::env(CTU_SLOW_MACRO_LIBS)]]]
set ::env(ECO_CLOCK_SLEW_LIST) $::env(REPORTS_DIR)/5_4_eco_clock_slew.txt
exec $::env(OPENROAD_EXE) -no_init -exit [file join [file dirname [info script]] eco_clock_slew.tcl] >@ stdout 2>@ stderr
set file [open $::env(ECO_CLOCK_SLEW_LIST)]
set lines [split [string trim [read $file]] \n]
close $file
foreach line $lines {
  if {$line eq ""} continue
  if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
    error "eco: unparsed line in $::env(ECO_CLOCK_SLEW_LIST): $line"
  }
  lassign $line name typical
  set driver [get_pins $name]
  set inst [get_cells -of_objects $driver]
  set net [get_nets -of_objects $driver]
  set cell [get_name [get_lib_cells -of_objects $inst]]
  set slow [worst_load_slew $net]
  set goal [expr {$slow * $::env(ECO_CLOCK_SLEW) / $typical}]
  if {[catch {larger_sizes $inst} sizes]} {
    puts "eco: clock [get_full_name $net] [format %.1f $typical] ps typical, left: $sizes"
    continue
  }
  foreach size $sizes {
    eco_resize $inst $size
    if {[worst_load_slew $net] <= $goal} break
  }
  puts "eco: clock [get_full_name $net] [format %.1f $typical] ps typical, driver $cell -> [get_name [get_lib_cells -of_objects $inst]],\
    slow [format %.1f $slow] -> [format %.1f [worst_load_slew $net]] ps against [format %.1f $goal]"
}

if {[info exists ::env(ECO_SKEW_LIMIT)]} {
  source [file join [file dirname [info script]] eco_skew.tcl]
}
source [file join [file dirname [info script]] eco_timing.tcl]

legalize_new_cells $before
lassign [changed_cell_nets $before] moved changed_nets
puts "eco: $moved cells new, resized or moved, [dict size $changed_nets] nets on them"

# with any cell changed, every signal wire goes and the route starts again
# from the kept guides. An incremental route on the kept wires stopped in its
# third pass with DRT-1231 (a pin without an access point) on the top in runs
# 18 and 19, each time after about 40 minutes, on a scan pin of a flop
if {$moved > 0} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets taken out"
}
global_route -end_incremental

# the route runs in a session of its own
set placed $::env(RESULTS_DIR)/5_4_eco_placed.odb
orfs_write_db $placed
set ::env(ECO_ODB) $placed
set ::env(ECO_ROUTE) [expr {$moved > 0}]
set ::env(ECO_SPEF) $spef
set log $::env(LOG_DIR)/5_4_eco_route.log
set failed [catch {exec $::env(OPENROAD_EXE) -no_init -threads $::env(NUM_CORES) -exit \
  [file join [file dirname [info script]] eco_route.tcl] > $log 2>@1}]
set file [open $log]
puts -nonewline [read $file]
close $file
if {$failed} {
  error "eco: route failed, see $log"
}
