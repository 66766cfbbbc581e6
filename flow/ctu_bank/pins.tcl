# bank pins on the south edge, which faces the band for u_bank0 and u_bank1 (R0)
# and, mirrored, for u_bank2 and u_bank3 (MX): inputs in the west half, outputs
# in the east half and the clock at the center; M3 and M5 alternate, and pins of
# one layer stand at least two tracks apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west [expr {[$die xMin] / double($dbu)}]
set east [expr {[$die xMax] / double($dbu)}]
set center [expr {($west + $east) / 2}]
set south [expr {[$die yMin] / double($dbu)}]

proc bus_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
  set order [string compare $name_a $name_b]
  if {$order != 0} {
    return $order
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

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

# free pin slots: tracks of the layer clear of supply wires by one pitch
proc free_slots {layer_name depth} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [$layer getPitch]
  set die [$block getDieArea]
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire yMin] < [$die yMin] + $depth} {
          lappend blocked [list [expr {[$wire xMin] - $pitch}] [expr {[$wire xMax] + $pitch}]]
        }
      }
    }
  }
  set slots {}
  foreach x [[$block findTrackGrid $layer] getGridX] {
    set clear 1
    foreach range $blocked {
      if {$x > [lindex $range 0] && $x < [lindex $range 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend slots $x
    }
  }
  return $slots
}

# each pin takes the first free slot of its layer at or after its even share of
# the edge and two tracks past the previous pin of that layer
proc spread {names from to y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names [lsort -command bus_order $names]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set depth [expr {int(0.4 * $dbu)}]
  foreach layer {M3 M5} {
    set slots($layer) [free_slots $layer $depth]
    set last($layer) -1000000
    set pitch($layer) [[[ord::get_db_tech] findLayer $layer] getPitch]
  }
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M5" : "M3"}]
    set ideal [expr {int(($from + ($index + 0.5) * $step) * $dbu)}]
    set floor [expr {max($ideal, $last($layer) + 2 * $pitch($layer))}]
    set x ""
    foreach slot $slots($layer) {
      if {$slot >= $floor} {
        set x $slot
        break
      }
    }
    if {$x eq ""} {
      utl::error FLW 932 "no free $layer slot for $name"
    }
    set last($layer) $x
    set size [expr {$layer eq "M5" ? {0.024 0.4} : {0.018 0.4}}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] $y] -pin_size $size -force_to_die_boundary
    incr index
  }
}

# the clock pin takes the free M5 slot nearest the center, 1 um clear of the data pins
set margin 1.0
foreach name $clock_pins {
  set nearest ""
  foreach slot [free_slots M5 [expr {int(0.4 * $dbu)}]] {
    if {$nearest eq "" || abs($slot - $center * $dbu) < abs($nearest - $center * $dbu)} {
      set nearest $slot
    }
  }
  place_pin -pin_name $name -layer M5 -location [list [expr {$nearest / double($dbu)}] $south] -pin_size {0.024 0.4} -force_to_die_boundary
}

# inputs run west to east toward the clock and outputs on from it, each group
# in name and bit order
spread $inputs [expr {$west + $margin}] [expr {$center - $margin}] $south
spread $outputs [expr {$center + $margin}] [expr {$east - $margin}] $south
utl::info FLW 931 "bank pins: [llength $inputs] inputs, [llength $outputs] outputs, [llength $clock_pins] clock"
