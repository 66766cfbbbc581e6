# the SLVT share of cells is held under the specification's 32%: when repair
# has gone over 30%, the SLVT cells with the most setup slack go back to LVT
set slvt_limit 0.30
set slvt_slack_floor 40

set block [ord::get_db_block]
set cells 0
set slvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    lappend slvt $inst
  }
}
set share [expr {double([llength $slvt]) / $cells}]
utl::info FLW 941 [format "SLVT share %.1f%% (%d of %d cells)" [expr {100 * $share}] [llength $slvt] $cells]

if {$share > $slvt_limit} {
  set ranked {}
  foreach inst $slvt {
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
    }
    if {$slack > $slvt_slack_floor} {
      lappend ranked [list $slack $inst]
    }
  }
  set excess [expr {[llength $slvt] - int($slvt_limit * $cells)}]
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$swapped >= $excess} {
      break
    }
    set inst [lindex $entry 1]
    set lvt [string map {_ASAP7_75t_SL _ASAP7_75t_L} [[$inst getMaster] getName]]
    replace_cell [$inst getName] $lvt
    incr swapped
  }
  estimate_parasitics -placement
  utl::info FLW 942 [format "SLVT share %.1f%% after %d swaps to LVT" \
    [expr {100.0 * ([llength $slvt] - $swapped) / $cells}] $swapped]
}
