# every plain flop becomes a scan flop of the same drive and threshold; the
# reset synchronizers keep their asynchronous-reset flops, which have no scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set reset_synchronizers {*reset_sync*}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {[string match $reset_synchronizers $name]} {
    lappend kept $name
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
  }
  $inst rename "${name}.plain"
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# nothing sequential may stay without scan but the reset synchronizers
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master] && ![string match $reset_synchronizers [$inst getName]]} {
    lappend unscanned "[$inst getName] ($master)"
  }
}
if {[llength $unscanned]} {
  utl::error FLW 901 "flops left without scan: [join [lrange $unscanned 0 9] {, }]"
}
utl::info FLW 902 "scan swap: $swapped flops to SDFH, [llength $kept] reset synchronizer flops kept"

# exceptions that named the replaced flops lost them with the old instances: they
# are dropped and the SDC read again, which names the scan flops instead
foreach clock [all_clocks] {
  unset_path_exceptions -from $clock
  unset_path_exceptions -to $clock
  unset_path_exceptions -hold -from $clock
  unset_path_exceptions -hold -to $clock
}
read_sdc $::env(CTU_SDC_FILE)
