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

# the latest clock arrival over both levels: the top's registers and SRAMs,
# and each partition's pin plus the latest insertion that its views measured
proc latest_clock_arrival {partition clock_file} {
  set file [open $clock_file]
  set partition_clock [read $file]
  close $file
  if {[llength $partition_clock] % 2 || ![dict exists $partition_clock max] ||
      ![string is double -strict [dict get $partition_clock max]]} {
    error "eco: no latest insertion in $clock_file"
  }
  set latest -1e9
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $partition} {
      set arrival [expr {$arrival + [dict get $partition_clock max]}]
    }
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}

proc mean_arrival {pins} {
  set sum 0.0
  dict for {name -} $pins {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [dict size $pins]}]
}

# placement of every cell, so that the edits can be told apart afterwards
proc placement_snapshot {} {
  set placement [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placement [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $placement
}

# only new and resized cells move in legalization; moved neighbours had sent
# the top's incremental route over the whole die
proc legalize_new_cells {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# the count of new, resized or moved cells and the signal nets on them
proc changed_cell_nets {before} {
  set changed 0
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [list $changed $nets]
}
