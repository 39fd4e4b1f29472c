proc scan_excluded { name } {
  foreach pattern $::scan_exclude {
    if { [string match $pattern $name] } { return 1 }
  }
  return 0
}

set block [db_block]
set scan_enable_net [$block findNet $scan_enable]
if { $scan_enable_net eq "NULL" } { error "no net $scan_enable" }

set scan_swapped 0
set scan_left_out 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavor] } { continue }
  set name [$inst getName]
  if { [scan_excluded $name] } {
    incr scan_left_out
    continue
  }
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  # The scan flop has more pins than its plain twin, so the master can't be
  # swapped in place. It is made anew under the same name and takes over the nets.
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [[::ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  foreach { pin net } $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  if { $group ne "NULL" } { $group addInst $scan_inst }
  incr scan_swapped
}

foreach inst [$block getInsts] {
  if { [string match DFF* [[$inst getMaster] getName]] && ![scan_excluded [$inst getName]] } {
    error "flip-flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
