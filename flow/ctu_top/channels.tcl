# only the band between the bank rows keeps its rows and taps, so that no
# placer, repair or tree step can put a cell in a channel or in the strips
# round the banks; a soft or hard blockage did not hold global placement, which
# pulled the south pins' gates into the channel and, in run 18, into the rows
# below it, from where they drove 120 um wires to the band
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]

set band_bottom [$die yMin]
set band_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ctu_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $center_y} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
if {$band_bottom == [$die yMin] || $band_top == [$die yMax]} {
  utl::error FLW 972 "no bank rows found around the band"
}

proc outside_band {box bottom top} {
  return [expr {[$box yMin] < $bottom || [$box yMax] > $top}]
}

# taps only: the tie cells stand near the origin until placement, and taking
# them with the taps left 382 nets undriven in run 19
set removed_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) && [outside_band [$inst getBBox] $band_bottom $band_top]} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}

set removed_rows 0
foreach row [$block getRows] {
  if {[outside_band [$row getBBox] $band_bottom $band_top]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
utl::info FLW 955 "rows kept in the band from [expr {$band_bottom / double($dbu)}] to [expr {$band_top / double($dbu)}] um: removed $removed_rows rows and $removed_cells taps"
