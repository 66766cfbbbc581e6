# tag SRAMs along the north edge, away from the pins, in the two corners; the
# west one is mirrored so that both pin edges face the logic between them
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 2} {
  utl::error FLW 921 "expected two fakeram_256x64 in the bank, found [llength $srams]"
}
lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] west east

set width [expr {[[$west getMaster] getWidth] / double($dbu)}]
set height [expr {[[$west getMaster] getHeight] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu) - $height}]

# place_macro puts the pins on track, which can push a macro past the core's
# edge: it then goes down by whole M4 pitches, which keep the pins on track
set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
foreach {sram x orient} [list $west [expr {[$core xMin] / double($dbu)}] MY \
                              $east [expr {[$core xMax] / double($dbu) - $width}] R0] {
  place_macro -macro_name [$sram getName] -location [list $x $top] -orientation $orient
  set box [$sram getBBox]
  set over [expr {[$box yMax] - [$core yMax]}]
  if {$over > 0} {
    $sram setPlacementStatus PLACED
    $sram setLocation [$box xMin] [expr {[$box yMin] - $pitch * int(ceil($over / double($pitch)))}]
    $sram setPlacementStatus LOCKED
  }
}

foreach sram $srams {
  set box [$sram getBBox]
  utl::info FLW 922 [format "%s %s at %.3f %.3f %s" [$sram getName] [[$sram getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$sram getOrient]]
}
