# extraction splits the routed wires it reads, and a database written after it
# in the same session lost vias in the GDS and broke spacing on M2 to M4, so
# each extraction runs in a session of its own
set ::eco_extract [file join [file dirname [info script]] eco_extract.tcl]
proc extract {odb spef} {
  set ::env(ECO_ODB) $odb
  set ::env(ECO_SPEF) $spef
  exec $::env(OPENROAD_EXE) -no_init -exit $::eco_extract >@ stdout 2>@ stderr
  read_spef $spef
}
