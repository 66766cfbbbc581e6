# placement blockages turn soft once the logic is legalized, so that the clock
# tree and later repair may still buffer through the channels
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

source [file join [file dirname [info script]] supply_connect.tcl]
