# the stock repair after global routing is left to the post hook: in run 34 its
# repair_design stopped the stage with GRT-0183, a heap underflow in the 3D maze
# while rerouting a net that it had just buffered, a fault of this OpenROAD that
# later versions turn into a warning
set ::env(SKIP_INCREMENTAL_REPAIR) 1
