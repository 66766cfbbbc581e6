read_db $::env(ECO_ODB)
foreach library $::env(ECO_TYPICAL_LIBS) {
  read_liberty $library
}
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CTU_SDC_FILE)

set target $::env(ECO_CLOCK_SLEW)
set drivers [dict create]
set pins 0
# sign-off judges the registers' clock pins alone, not those of SRAMs and banks
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew <= $target} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "eco: clock pin [get_full_name $pin] has [llength $driver] drivers"
  }
  set name [get_full_name $driver]
  if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
    dict set drivers $name $slew
  }
}
if {$pins == 0} {
  error "eco: no register clock pins at the typical corner"
}
set file [open $::env(ECO_CLOCK_SLEW_LIST) w]
dict for {name slew} $drivers {
  puts $file "$name $slew"
}
close $file
puts "eco: [dict size $drivers] clock drivers over $target ps at the typical corner, of $pins register clock pins"
