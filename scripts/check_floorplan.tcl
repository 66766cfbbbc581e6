# usage: CHECK_LEVEL=ctu_bank CHECK_DB=build/.../3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
set level $::env(CHECK_LEVEL)
set failures 0

proc check {item ok detail} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# flow settings
set settings {}
foreach file [list flow/common.mk flow/$level/config.mk] {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

# targets of the specification
switch $level {
  ctu_bank {
    set utilization_target 53.0
    set top_layer M6
  }
  ctu_top {
    set utilization_target ""
    set top_layer M7
  }
  default {
    error "unknown level $level"
  }
}
set utilization_tolerance 2.0
set keep_out 2.0

# routing layers
check routing_layer [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] \
  "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], target $top_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macros {}
set cells {}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {[string match CORE* [$master getType]] && ![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
    lappend cells $inst
  } else {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
}
check placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] instances unplaced [lrange $unplaced 0 2]"
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$utilization_target ne ""} {
  check utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% of %.1f um², target %.0f%% within %.0f points" $utilization $core_area $utilization_target $utilization_tolerance]
} else {
  puts [format "INFO utilization: %.1f%% of %.1f um²" $utilization $core_area]
}

# macros: inside the core, fixed, mirrored but never turned
foreach macro $macros {
  set box [$macro getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$macro getPlacementStatus] in {FIXED FIRM LOCKED}}]
  check "macro [$macro getName]" [expr {$inside && $fixed}] \
    "[[$macro getMaster] getName] [$macro getPlacementStatus], inside the core $inside"
  check "macro [$macro getName] orientation" [expr {[$macro getOrient] in {R0 MX MY R180}}] [$macro getOrient]
}

# keep-outs: no row and no cell within the halo of a macro
foreach macro $macros {
  set box [$macro getBBox]
  set halo [expr {int($keep_out * [$block getDbUnitsPerMicron])}]
  set xl [expr {[$box xMin] - $halo}]
  set yl [expr {[$box yMin] - $halo}]
  set xh [expr {[$box xMax] + $halo}]
  set yh [expr {[$box yMax] + $halo}]
  set intruders {}
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $xh && [$r xMax] > $xl && [$r yMin] < $yh && [$r yMax] > $yl} {
      lappend intruders [$row getName]
    }
  }
  foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set c [$inst getBBox]
    if {[$c xMin] < $xh && [$c xMax] > $xl && [$c yMin] < $yh && [$c yMax] > $yl} {
      lappend intruders [$inst getName]
    }
  }
  check "keep-out [$macro getName]" [expr {[llength $intruders] == 0}] \
    "[llength $intruders] rows or cells within $keep_out um [lrange $intruders 0 4]"
}

# bank: both SRAMs along the north edge, pin edges facing each other
if {$level eq "ctu_bank"} {
  set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  check sram_count [expr {[llength $srams] == 2}] "[llength $srams] SRAMs"
  if {[llength $srams] == 2} {
    lassign $srams west east
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set north [expr {[$core yMax] - [[$west getBBox] yMax] < $row_height && [$core yMax] - [[$east getBBox] yMax] < $row_height}]
    check sram_north_edge $north "SRAM tops within a row of the core's north edge"
    check sram_facing [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] \
      "west [$west getName] [$west getOrient], east [$east getName] [$east getOrient]"
  }
}

# top: the banks of a row stand at most 12 um apart
if {$level eq "ctu_top"} {
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap macro $macros {expr {[[$macro getMaster] getName] eq "ctu_bank" ? $macro : [continue]}}]]
  check bank_count [expr {[llength $banks] == 4}] "[llength $banks] banks"
  foreach a $banks {
    foreach b $banks {
      set ba [$a getBBox]
      set bb [$b getBBox]
      if {$a eq $b || [$ba xMax] > [$bb xMin] || [$ba yMin] >= [$bb yMax] || [$bb yMin] >= [$ba yMax]} {
        continue
      }
      set gap [um [expr {[$bb xMin] - [$ba xMax]}]]
      check "channel [$a getName] [$b getName]" [expr {$gap <= 12.0}] [format "%.2f um, limit 12 um" $gap]

      # only buffers, inverters and taps stand in a channel
      set logic {}
      foreach inst $cells {
        set c [$inst getBBox]
        if {[$c xMin] < [$bb xMin] && [$c xMax] > [$ba xMax] && [$c yMin] < [$ba yMax] && [$c yMax] > [$ba yMin]
            && ![regexp {^(BUF|INV|CKINV|HB|TAP|DECAP|FILL|TIE)} [[$inst getMaster] getName]]} {
          lappend logic [$inst getName]
        }
      }
      check "channel [$a getName] [$b getName] contents" [expr {[llength $logic] == 0}] \
        "[llength $logic] logic cells [lrange $logic 0 3]"
    }
  }
}

# pins: side, layer and spacing
set die [$block getDieArea]
proc pin_side {box die} {
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set wrong {}
set by_layer {}
set pins 0
set center [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend wrong "$name unplaced"
    continue
  }
  incr pins
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set side [pin_side $box $die]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$level eq "ctu_bank"} {
    set clocked 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$side ne "south" || $layer ni {M3 M5}} {
      lappend wrong "$name $side $layer"
    } elseif {$clocked && abs($x - $center) > 1000} {
      lappend wrong "$name clock [um [expr {$x - $center}]] um off center"
    } elseif {!$clocked && [$bterm getIoType] eq "INPUT" && $x > $center} {
      lappend wrong "$name input in the east half"
    } elseif {[$bterm getIoType] eq "OUTPUT" && $x < $center} {
      lappend wrong "$name output in the west half"
    }
  } else {
    if {[regexp {^(req|cpl)\d} $name]} {
      set expected west
    } elseif {[regexp {^egr\d} $name]} {
      set expected east
    } else {
      set expected south
    }
    set layers [expr {$expected eq "south" ? {M3 M5} : {M4 M6}}]
    if {$side ne $expected || $layer ni $layers} {
      lappend wrong "$name $side $layer, expected $expected on $layers"
    }
  }
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    lappend wrong "$name on $layer above $top_layer"
  }
  set position [expr {$side in {south north} ? $x : $y}]
  dict lappend by_layer "$side $layer" $position
}
check pin_sides [expr {[llength $wrong] == 0}] "$pins pins, [llength $wrong] misplaced [lrange $wrong 0 4]"

# no pin on a supply strap
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict lappend straps [[$wire getTechLayer] getName] $wire
      }
    }
  }
}
set shorted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $straps $layer]} {
        continue
      }
      foreach wire [dict get $straps $layer] {
        if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
          lappend shorted "[$bterm getName] $layer"
        }
      }
    }
  }
}
check pin_straps [expr {[llength $shorted] == 0}] "[llength $shorted] pins on supply straps [lrange $shorted 0 3]"

# one pin in two tracks on each layer of an edge
set crowded {}
dict for {key positions} $by_layer {
  set layer [$tech findLayer [lindex $key 1]]
  set pitch [$layer getPitch]
  set sorted [lsort -integer $positions]
  foreach a [lrange $sorted 0 end-1] b [lrange $sorted 1 end] {
    if {$b - $a < 2 * $pitch} {
      lappend crowded "$key at [um $a] um"
    }
  }
}
check pin_spacing [expr {[llength $crowded] == 0}] "[llength $crowded] pairs closer than two tracks [lrange $crowded 0 3]"

# scan: every flop but the reset synchronizers is a scan flop on the scan enable,
# reached through buffers only
proc driving_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set plain {}
set scan_flops {}
set loose {}
set enables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $enables $net]} {
      dict set enables $net [expr {$net ne "NULL" && [driving_port $net] eq "scan_en"}]
    }
    if {![dict get $enables $net]} {
      lappend loose [$inst getName]
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![string match *reset_sync* [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
check scan_flops [expr {[llength $scan_flops] > 0 && [llength $plain] == 0 && [llength $loose] == 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 3], [llength $loose] off scan_en"

# scan chains: traced from each scan_in to its scan_out, balanced by clock
# the next scan flop or output port behind a net, through buffers and inverters
proc next_on_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
    set following {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [list flop $inst]
        }
        if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend following $output
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          return [list port $bterm]
        }
      }
    }
    set frontier $following
  }
  return {}
}

set lengths {}
dict for {clock bits} [dict get $settings SCAN_CHAINS] {
  foreach bit $bits {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set end ""
    for {set steps 0} {$steps < 100000} {incr steps} {
      set next [next_on_chain $net]
      if {$next eq ""} {
        break
      }
      lassign $next kind object
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      incr length
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    check "scan chain $bit" [expr {$end eq "scan_out\[$bit\]" && $length > 0}] "$clock, $length flops, ends at [expr {$end eq {} ? {nothing} : $end}]"
    dict lappend lengths $clock $length
  }
}
set chained 0
dict for {clock counts} $lengths {
  set longest [tcl::mathfunc::max {*}$counts]
  set shortest [tcl::mathfunc::min {*}$counts]
  incr chained [tcl::mathop::+ {*}$counts]
  check "scan balance $clock" [expr {$longest <= 1.1 * $shortest}] "chains of $shortest to $longest flops"
}
check scan_coverage [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops] scan flops on chains"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
