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
