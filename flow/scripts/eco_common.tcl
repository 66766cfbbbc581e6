# extraction splits the routed wires it reads, and a database written after it
# in the same session lost vias in the GDS and broke spacing on M2 to M4, so
# each extraction runs in a session of its own
set ::eco_extract [file join [file dirname [info script]] eco_extract.tcl]
proc extract {odb spef} {
  set ::env(ECO_ODB) $odb
  set ::env(ECO_SPEF) $spef
  exec $::env(OPENROAD_EXE) -no_init -exit $::eco_extract >@ stdout 2>@ stderr
  read_extraction $spef
}

# read once without a corner, the wires reached the slow corner alone: the
# bank's fast hold read 3.8 ps against 6.5 ps with a read for each corner
proc read_extraction {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# registers on port paths, which sign-off holds within the port skew limit of
# their mean clock arrival on the given clock
proc port_register_clock_pins {clock} {
  set pins [dict create]
  set points {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min_max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 1e30] {
    lappend points [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 1e30] {
    lappend points [get_property $path startpoint]
  }
  foreach point $points {
    set inst [get_cells -quiet -of_objects $point]
    if {$inst eq "" || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    set pin [get_pins -quiet -of_objects $inst -filter "is_clock==1"]
    if {[llength $pin] != 1 || $clock ni [lmap item [get_property $pin clocks] {get_name $item}]} continue
    dict set pins [get_full_name $pin] 1
  }
  if {![dict size $pins]} {
    error "eco: no port registers on $clock"
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  dict for {name -} $pins {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [dict size $pins]}]
}
