source $::env(SCRIPTS_DIR)/load.tcl

# each round edits in a session of its own and routes in another, so that
# every round starts from a routed database and its own extraction; the round
# after the last only reports
set scripts [file dirname [info script]]
set start $::env(RESULTS_DIR)/[expr {[info exists ::env(REPAIR_START)] ? $::env(REPAIR_START) : "5_4_eco.odb"}]
set database $start
set rounds [expr {[info exists ::env(REPAIR_ROUNDS)] ? $::env(REPAIR_ROUNDS) : 1}]
for {set round 1} {$round <= $rounds + 1} {incr round} {
  set placed $::env(RESULTS_DIR)/5_5_repair_placed_$round.odb
  set routed $::env(RESULTS_DIR)/5_5_repair_routed_$round.odb
  file delete -force $placed $routed
  set ::env(REPAIR_ROUND) $round
  set ::env(REPAIR_INPUT) $database
  set ::env(REPAIR_EDIT) [expr {$round <= $rounds}]
  set ::env(REPAIR_PLACED) $placed
  exec $::env(OPENROAD_EXE) -no_init -threads $::env(NUM_CORES) -exit $scripts/repair_round.tcl >@ stdout 2>@ stderr
  if {![file exists $placed]} break

  # the incremental route stopped with DRT-1231, a pin without an access point,
  # on the top in runs 18, 19 and 23, on nets that the round had not touched.
  # The nets of the pins it names lose their wires as well and the route runs
  # again, up to three times, before every signal net is routed again from the
  # kept guides
  set ::env(REPAIR_ROUTED) $routed
  set ::env(REPAIR_CLEAR_PINS) ""
  set full 0
  set attempt 0
  while 1 {
    incr attempt
    set ::env(REPAIR_FULL) $full
    set log $::env(LOG_DIR)/5_5_repair_route_${round}_$attempt.log
    set failed [catch {exec $::env(OPENROAD_EXE) -no_init -threads $::env(NUM_CORES) -exit \
      $scripts/repair_route.tcl > $log 2>@1}]
    set file [open $log]
    set text [read $file]
    close $file
    puts -nonewline $text
    if {!$failed} break
    if {$full} {
      error "repair: route of round $round failed again with every net"
    }
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $text] {
      lappend pins $pin
    }
    if {[llength $pins] && $attempt < 4} {
      append ::env(REPAIR_CLEAR_PINS) " " $pins
      puts "repair: route of round $round stopped on [join $pins], whose nets lose their wires too"
    } else {
      set full 1
      puts "repair: route of round $round failed, see $log; every signal net is routed again"
    }
  }
  set database $routed
}

# fill, on the last routed database unless it is the ECO stage's, which has its own
read_db $database
if {$database ne "$::env(RESULTS_DIR)/5_4_eco.odb"} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
if {![design_is_routed]} {
  error "repair: unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
