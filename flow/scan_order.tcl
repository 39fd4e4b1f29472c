source $::env(FLOW_DIR)/scan_common.tcl

# Chains are stitched again once the tree stands, leaf by leaf, so that a link between two
# flops on different leaves of the tree is the exception. The chains keep their ports, their
# clocks and their strips, and the ports keep the buffers that placement gave them.

# The chain starts behind the cell at the scan input and ends at the cell at the scan output,
# a port buffer or the first of the inverter pair that repair put in its place. Whatever repair
# put between them and the old first and last flops is dropped once it drives nothing.
proc chain_head { index } {
  set net [[port scan_in\[$index\]] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } { return [[$inst findITerm Y] getNet] }
  }
  error "scan_in\[$index\] has no port buffer"
}

proc chain_tail { index } {
  lassign [driver_of [[port scan_out\[$index\]] getNet]] kind term
  if { $kind ne "cell" || ![regexp {^(BUF|INV)} [[[$term getInst] getMaster] getName]] } {
    error "scan_out\[$index\] has no port buffer"
  }
  return [[$term getInst] findITerm A]
}

# flops of one leaf in a short path, from the flop nearest to where the chain stands
proc leaf_path { flops x y } {
  set path {}
  while { [llength $flops] } {
    set best 0
    set best_distance 1e12
    set index 0
    foreach inst $flops {
      lassign [center $inst] fx fy
      set distance [expr { abs($fx - $x) + abs($fy - $y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set inst [lindex $flops $best]
    lappend path $inst
    lassign [center $inst] x y
    set flops [lreplace $flops $best $best]
  }
  return $path
}

# leaves as {x y flops}, with the centroid of their flops
proc leaf_groups { flops } {
  set members {}
  foreach inst $flops {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set groups {}
  dict for { net insts } $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      lassign [center $inst] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $insts]
    lappend groups [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] [lsort -command by_x $insts]]
  }
  return $groups
}

proc by_x { a b } {
  return [expr { [lindex [center $a] 0] < [lindex [center $b] 0] ? -1 : 1 }]
}

# Leaves sorted by the key are cut into parts of the given sizes. A leaf that straddles a cut
# is split, its western flops going to the earlier part.
proc cut_leaves { groups sizes key } {
  set parts {}
  set part {}
  set room [lindex $sizes 0]
  set size_index 0
  foreach group [lsort -real -index $key $groups] {
    lassign $group x y insts
    while { [llength $insts] } {
      if { $room == 0 } {
        lappend parts $part
        set part {}
        incr size_index
        set room [lindex $sizes $size_index]
      }
      set taken [lrange $insts 0 [expr { $room - 1 }]]
      set insts [lrange $insts [llength $taken] end]
      lappend part $taken
      set room [expr { $room - [llength $taken] }]
    }
  }
  lappend parts $part
  return $parts
}

proc centroid { insts } {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [center $inst] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { $sum_x / [llength $insts] }] [expr { $sum_y / [llength $insts] }]]
}

proc ordered_flops { leaf_parts x y direction } {
  set keyed {}
  foreach insts $leaf_parts {
    lassign [centroid $insts] cx cy
    lappend keyed [list $cy $insts]
  }
  set keyed [lsort -real -index 0 $keyed]
  if { $direction eq "south" } { set keyed [lreverse $keyed] }
  set order {}
  foreach item $keyed {
    set path [leaf_path [lindex $item 1] $x $y]
    lappend order {*}$path
    lassign [center [lindex $path end]] x y
  }
  return $order
}

proc loads { net } {
  set found 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { incr found }
  }
  return [expr { $found + [llength [$net getBTerms]] }]
}

# A net left with a driver and no load goes, and a buffer or inverter that drove it goes too.
proc drop_unloaded { net } {
  while { $net ne "NULL" && [loads $net] == 0 } {
    lassign [driver_of $net] kind term
    set next NULL
    if { $kind eq "cell" } {
      set inst [$term getInst]
      if { [string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]] } {
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr ::scan_buffers_removed
      } else {
        $term disconnect
      }
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

set scan_buffers_removed 0
set leaf_changes_total 0
array set domain_flops [domain_flops]
set chain_report [open $results/5_cts.chains.rpt w]
dict for { clock chains } $scan_clocks {
  if { ![info exists domain_flops($clock)] } { error "no scan flops on $clock" }

  # ends of the present chains, and every scan input set free
  set heads {}
  set tails {}
  foreach index $chains {
    lappend heads [chain_head $index]
    lappend tails [chain_tail $index]
  }
  set freed {}
  foreach inst $domain_flops($clock) {
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      $iterm disconnect
      lappend freed [$net getName]
    }
  }
  foreach tail $tails {
    lappend freed [[$tail getNet] getName]
    $tail disconnect
  }

  # one strip a chain, by leaf, each with the same count to one flop
  set count [llength $domain_flops($clock)]
  set strips [llength $chains]
  set sizes {}
  for { set strip 0 } { $strip < $strips } { incr strip } {
    lappend sizes [expr { $count * ($strip + 1) / $strips - $count * $strip / $strips }]
  }
  set strip_parts [cut_leaves [leaf_groups $domain_flops($clock)] $sizes 0]

  foreach index $chains head $heads tail $tails parts $strip_parts {
    set members {}
    foreach insts $parts { lappend members {*}$insts }
    set length [llength $members]
    if { $length > $scan_chain_limit } {
      puts $chain_report "warning: chain $index holds $length flops, over the limit of $scan_chain_limit"
      puts "warning: chain $index holds $length flops, over the limit of $scan_chain_limit"
    }

    # north through the western half of the strip, south through the eastern half
    set half [expr { $length / 2 }]
    lassign [cut_leaves [leaf_groups $members] [list $half [expr { $length - $half }]] 0] west east
    lassign [[lindex [$head getITerms] 0] getAvgXY] found x y
    set order [ordered_flops $west [microns $x] [microns $y] north]
    lassign [center [lindex $order end]] x y
    lappend order {*}[ordered_flops $east $x $y south]

    set net $head
    set leaf_changes 0
    set leaf ""
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [net_of_output $inst QN]
      set clock_net [[$inst findITerm CLK] getNet]
      if { $leaf ne "" && $clock_net ne $leaf } { incr leaf_changes }
      set leaf $clock_net
    }
    $tail connect $net
    incr leaf_changes_total $leaf_changes
    puts $chain_report "chain $index clock $clock flops $length first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    puts "chain $index clock $clock flops $length leaf changes $leaf_changes"
  }

  foreach name [lsort -unique $freed] {
    set net [[db_block] findNet $name]
    if { $net ne "NULL" } { drop_unloaded $net }
  }
}
close $chain_report
puts "scan order: $leaf_changes_total links between leaves, $scan_buffers_removed buffers on the old links removed"
