proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [list cell $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } { return [list port $bterm] }
  }
  return {}
}

# the clock port behind a flop, through buffers, inverters and clock gates
proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { 1 } {
    if { $net eq "NULL" } { error "[$inst getName] has no clock" }
    set driver [driver_of $net]
    if { ![llength $driver] } { error "clock net [$net getName] of [$inst getName] has no driver" }
    lassign $driver kind term
    if { $kind eq "port" } { return [$term getName] }
    set gate [$term getInst]
    switch -glob [[$gate getMaster] getName] {
      ICG* { set net [[$gate findITerm CLK] getNet] }
      BUF* - INV* - HB* { set net [[$gate findITerm A] getNet] }
      default { error "clock of [$inst getName] comes from [$gate getName]" }
    }
  }
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc net_of_output { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc join_pin { iterm net } {
  if { [$iterm getNet] ne "NULL" } { $iterm disconnect }
  $iterm connect $net
}

proc port { name } {
  set bterm [[db_block] findBTerm $name]
  if { $bterm eq "NULL" } { error "no port $name" }
  return $bterm
}

# scan flops by the clock port behind them
proc domain_flops {} {
  set found {}
  foreach inst [[db_block] getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
    dict lappend found [clock_port $inst] $inst
  }
  dict for { clock flops } $found {
    if { ![dict exists $::scan_clocks $clock] } { error "scan flops on $clock, which has no chains" }
  }
  return $found
}
