# bank pins on the south edge, which faces the band for u_bank0 and u_bank1 (R0)
# and, mirrored, for u_bank2 and u_bank3 (MX): inputs in the west half, outputs
# in the east half and the clock at the center, on M3 and M5 at one pin in two
# tracks, clear of the supply wires
source [file join [file dirname [info script]] .. scripts pin_rows.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west [expr {[$die xMin] / double($dbu)}]
set east [expr {[$die xMax] / double($dbu)}]
set center [expr {($west + $east) / 2}]
set south [expr {[$die yMin] / double($dbu)}]

set clock_pins {}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set clocked 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked} {
    lappend clock_pins [$bterm getName]
  } elseif {[$bterm getIoType] eq "INPUT"} {
    lappend inputs [$bterm getName]
  } else {
    lappend outputs [$bterm getName]
  }
}

# clock at the center, 1 um clear of the data pins on each side
set margin 1.0
foreach name $clock_pins {
  place_pin -pin_name $name -layer M5 -location [list [nearest_slot M5 south $center] $south] \
    -pin_size {0.024 0.4} -force_to_die_boundary
}

# inputs run west to east toward the clock and outputs on from it, each group
# in name and bit order
place_pin_row [lsort -command bus_order $inputs] south [expr {$west + $margin}] [expr {$center - $margin}] {M3 M5}
place_pin_row [lsort -command bus_order $outputs] south [expr {$center + $margin}] [expr {$east - $margin}] {M3 M5}
utl::info FLW 931 "bank pins: [llength $inputs] inputs, [llength $outputs] outputs, [llength $clock_pins] clock"
