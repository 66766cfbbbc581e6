# usage: openroad -exit -no_init scripts/check_placed.tcl with CHECK_ODB and CHECK_LEFS in the environment
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  global failures
  puts "check_placed: FAIL $message"
  incr failures
}

# macros inside the die, placed, and apart
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] lies outside the die"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro [$inst getName] is rotated ([$inst getOrient])"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[llength $macros] == 0} {
  fail "no macro found"
}

# every supply pin on a supply net
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
if {$supply_pins == 0} {
  fail "no supply pin found"
}

# legal standard-cell placement
if {[catch {check_placement} message]} {
  fail "illegal placement: $message"
}

puts "check_placed: [llength $macros] macros, $supply_pins supply pins, $failures failures"
if {$failures > 0} {
  exit 1
}
