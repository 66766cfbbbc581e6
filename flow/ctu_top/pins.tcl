# top pins: request and completion streams on the west edge and egress on the
# east, both along the band, port 0 to the north; APB, link status, clocks,
# resets and scan on the south edge at the mouth of the channel between the
# southern banks; one pin in two tracks, clear of the supply wires
source [file join [file dirname [info script]] .. scripts pin_rows.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# the grid is built, so the blockages that kept its straps off the west and
# east edges go
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M5 M6}} {
    odb::dbObstruction_destroy $obstruction
  }
}

set center_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

# band and channel from the banks' places
set band_bottom [$die yMin]
set band_top [$die yMax]
set mouth_west [$die xMin]
set mouth_east [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ctu_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $center_y} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
    if {[$box xMax] < ([$die xMin] + [$die xMax]) / 2} {
      set mouth_west [$box xMax]
    } else {
      set mouth_east [$box xMin]
    }
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set clearance 2.0
set band_from [expr {$band_bottom / double($dbu) + $clearance}]
set band_to [expr {$band_top / double($dbu) - $clearance}]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -command bus_order $names]
}

# streams, each port as valid, header and ready
set west_pins {}
set east_pins {}
for {set port 0} {[llength [ports "req${port}_*"]]} {incr port} {
  foreach stream {req cpl} {
    lappend west_pins {*}[ports "${stream}${port}_valid"] {*}[ports "${stream}${port}_hdr*"] {*}[ports "${stream}${port}_ready"]
  }
  lappend east_pins {*}[ports "egr${port}_valid"] {*}[ports "egr${port}_hdr*"] {*}[ports "egr${port}_ready"]
}
place_pin_row [lreverse $west_pins] west $band_from $band_to {M4 M6}
place_pin_row [lreverse $east_pins] east $band_from $band_to {M4 M6}

# south: inputs, clocks and resets, then scan and the APB response
set south_pins {}
foreach pattern {link_up* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* rst_n presetn clk pclk scan_en scan_in* scan_out* apb_prdata* apb_pready apb_pslverr} {
  lappend south_pins {*}[ports $pattern]
}
place_pin_row $south_pins south [expr {$mouth_west / double($dbu) + 0.5}] [expr {$mouth_east / double($dbu) - 0.5}] {M3 M5}

set placed [expr {[llength $west_pins] + [llength $east_pins] + [llength $south_pins]}]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  utl::error FLW 953 "placed $placed of $signal_ports top pins"
}
utl::info FLW 954 "top pins: [llength $west_pins] west, [llength $east_pins] east, [llength $south_pins] south"
