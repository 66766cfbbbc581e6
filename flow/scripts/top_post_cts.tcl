set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] top_clock_arrival.tcl]

set ::clock_tree_built 1
read_sdc $::env(CTU_SDC_FILE)
estimate_parasitics -placement

set tree_buffers {}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![free_tree_buffer $inst clk]} {
    continue
  }
  set output [$inst findITerm Y]
  lassign [$inst getLocation] x y
  lappend tree_buffers [list $inst [$output getNet] $x $y \
    [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves [lindex $tree_buffers end]
  }
}
utl::info FLW 964 "[llength $tree_buffers] buffers on the free clock tree, [llength $leaves] of them leaves"

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# each queue SRAM's clock pins go on the nearest leaf of the free tree
set sram_leaves [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name clock_net
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [pin_centre $iterm] x y
  set best ""
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 2] - $x) + abs([lindex $leaf 3] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect [lindex $best 1]
  dict set sram_leaves [[lindex $best 0] getName] [lindex $best 0]
  utl::info FLW 962 [format "%s/%s on %s, %.1f um away" $inst_name $pin_name \
    [[lindex $best 1] getName] [expr {$best_distance / double($dbu)}]]
}

# the leaves that took SRAM clock pins read 63.1 ps of clock slew at TT against
# 60 at their flops on BUFx12 (run 32), so they drive on BUFx16f
set sram_leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
dict for {name leaf} $sram_leaves {
  $leaf swapMaster $sram_leaf_master
}
utl::info FLW 969 "[dict size $sram_leaves] leaves with SRAM clock pins on BUFx16f"

# each bank pin takes a buffer of its own on the free tree where the clock
# arrives the bank's own mean insertion (its views, slow corner, extracted)
# before the mean of the top's flops. Hung on a tree net straight, the pin's
# wire of up to 120 um loaded that net and moved every flop below it 27 ps
# later than aimed (run 17). The wire from the buffer to the pin counts by its
# Elmore delay on M5 (the platform's 19.3 ohm/um and 0.172 fF/um) into the
# pin's capacitance, behind the buffer's 35 ps (31 to 38 ps into 10 to 29 fF,
# run 24); at 1 ps a um the far pins took buffers near the root and arrived
# from 185.6 to 240.7 ps after extraction (run 20), and without the pin's load
# and at 15 ps a buffer they were aimed 32 ps early (run 24, first tree)
estimate_parasitics -placement
set file [open $::env(CTU_BANK_CLOCK)]
set bank_clock [read $file]
close $file
if {[llength $bank_clock] % 2 || ![dict exists $bank_clock mean] || ![string is double -strict [dict get $bank_clock mean]]} {
  error "top_post_cts: no mean insertion in $::env(CTU_BANK_CLOCK)"
}
set bank_insertion [dict get $bank_clock mean]
set bank_buffer_delay 35.0
set wire_resistance 0.0193
set wire_capacitance 0.1716
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master ni {ctu_bank fakeregfile_128x64} && ![string match ICG* $master]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$flop_mean - $bank_insertion}]
utl::info FLW 965 [format "top flops at %.1f ps mean, bank insertion %.1f ps, bank clock pins aimed at %.1f ps" \
  $flop_mean $bank_insertion $target]
set bank_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach entry $::bank_clock_pins {
  lassign $entry inst_name pin_name clock_net
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [pin_centre $iterm] x y
  set master [[[$block findInst $inst_name] getMaster] getName]
  set pin_capacitance [get_property [lindex [get_lib_pins $master/$pin_name] 0] capacitance]
  set best ""
  foreach buffer $tree_buffers {
    set distance [expr {abs([lindex $buffer 2] - $x) + abs([lindex $buffer 3] - $y)}]
    set driver_arrival [get_property [get_pins [[lindex $buffer 0] getName]/Y] arrival_max_rise]
    set length [expr {$distance / double($dbu)}]
    set wire_delay [expr {$wire_resistance * $length * (0.5 * $wire_capacitance * $length + $pin_capacitance)}]
    set arrival [expr {$driver_arrival + $bank_buffer_delay + $wire_delay}]
    set score [expr {abs($arrival - $target) + 0.2 * $length}]
    if {$best eq "" || $score < $best_score} {
      set best $buffer
      set best_score $score
      set best_distance $distance
      set best_arrival $driver_arrival
      set best_estimate $arrival
    }
  }
  set buffer [odb::dbInst_create $block $bank_buffer_master ${inst_name}_clock_buffer]
  $buffer setLocation [lindex $best 2] [lindex $best 3]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $best 1]
  set pin_net [odb::dbNet_create $block ${inst_name}_clock]
  $pin_net setSigType CLOCK
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  utl::info FLW 966 [format "%s/%s by its own buffer on %s, %.1f ps at its driver, %.1f um away, %.1f ps aimed" \
    $inst_name $pin_name [[lindex $best 1] getName] $best_arrival [expr {$best_distance / double($dbu)}] $best_estimate]
}

# setup only: hold is repaired once, at global route, where the shift paths'
# 13,523 hold buffers of the stock tree took most of 47 minutes here

# pclk leaves
# the bank buffers were made in the database behind the estimator's back, and
# insert_buffer stops with EST-0104 until the parasitics are estimated again
estimate_parasitics -placement
# the APB registers at the south pins sat in the rows below the channel between
# the southern banks, and the builder's pclk leaves reached them from the band
# over the channel's 120 um: clock slew at TT was 233 ps against 60 (run 17).
# Only the band has rows now, and the cut stays for any long leaf.
# A leaf longer than 30 um is cut into groups of at most 30 um, each behind a
# buffer of its own, so that every sink of the leaf keeps the same delay
set leaf_span 30.0
set leaf_groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match *leaf_pclk [$net getName]]} {
    continue
  }
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    lappend sinks [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $pin $inst]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($x_span, $y_span) <= $leaf_span} {
    continue
  }
  set axis [expr {$y_span > $x_span ? 1 : 0}]
  set groups {}
  set group {}
  foreach sink [lsort -real -index $axis $sinks] {
    if {[llength $group] && [lindex $sink $axis] - [lindex $group 0 $axis] > $leaf_span} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
      -load_pins [lmap sink $group {lindex $sink 2}] -location [list $x $y] \
      -buffer_name pclk_leaf_[llength $leaf_groups]_ -net_name pclk_leaf_[llength $leaf_groups]_]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    lappend leaf_groups [list $buffer $net $group]
  }
  utl::info FLW 967 [format "%s: %d sinks over %.1f um in %d groups" [$net getName] [llength $sinks] \
    [expr {max($x_span, $y_span)}] [llength $groups]]
}

# a group in full rows lost its buffer to the band in legalization; such a
# buffer is fixed on the site of the group's sink nearest its centre, whose
# cell then moves
detailed_placement
set fixed_buffers 0
foreach entry $leaf_groups {
  lassign $entry buffer net group
  lassign [$buffer getLocation] bx by
  set nearest ""
  foreach sink $group {
    set distance [expr {abs([lindex $sink 0] - $bx / double($dbu)) + abs([lindex $sink 1] - $by / double($dbu))}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $sink
      set nearest_distance $distance
    }
  }
  if {$nearest_distance > $leaf_span} {
    lassign [[lindex $nearest 3] getLocation] sx sy
    $buffer setLocation $sx $sy
    $buffer setPlacementStatus FIRM
    incr fixed_buffers
  }
}
if {$fixed_buffers} {
  detailed_placement
}

# a sink that legalization moved away from its group's buffer goes back on the
# leaf it came from
set moved_sinks 0
foreach entry $leaf_groups {
  lassign $entry buffer net group
  lassign [$buffer getLocation] bx by
  foreach sink $group {
    lassign [[lindex $sink 3] getLocation] sx sy
    if {(abs($sx - $bx) + abs($sy - $by)) / double($dbu) > $leaf_span} {
      set iterm [sta::sta_to_db_pin [lindex $sink 2]]
      $iterm disconnect
      $iterm connect $net
      incr moved_sinks
    }
  }
}
utl::info FLW 968 "[llength $leaf_groups] pclk leaf buffers, $fixed_buffers of them fixed in full rows, $moved_sinks sinks back on their leaves"

read_sdc $::env(CTU_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper -setup
source [file join [file dirname [info script]] vt_share.tcl]

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_top_clock_arrival
