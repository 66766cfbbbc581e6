source [file join [file dirname [info script]] scan_stitch.tcl]

# placement blockages turn soft once the logic is placed, so that repair and the
# clock tree may still buffer through the channels
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}
