source [file join [file dirname [info script]] scan_stitch.tcl]

# placement blockages turn soft once the logic is placed, so that repair and the
# clock tree may still buffer through the channels; held hard through
# legalization, they left cells that global placement had drawn into them
# beyond the legalizer's reach (DPL-0036)
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}
