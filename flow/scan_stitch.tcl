source $::env(FLOW_DIR)/scan_common.tcl

set block [db_block]

# serpentine through bands 5 um high, north or south
proc serpentine { flops direction } {
  set band 5.0
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set row [expr { int(floor($y / $band)) }]
    if { $direction eq "south" } { set row [expr { -$row }] }
    set along [expr { ($row % 2) ? -$x : $x }]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

array set domain_flops [domain_flops]

# Each domain is cut into upright strips of equal count, one a chain. A chain
# runs north in the west half of its strip and comes back south in the east
# half, so that both of its ends lie near the scan ports on the south edge.
set chain_report [open $results/4_place.chains.rpt w]
dict for { clock chains } $scan_clocks {
  if { ![info exists domain_flops($clock)] } { error "no scan flops on $clock" }
  set flops {}
  foreach inst $domain_flops($clock) {
    lappend flops [list [lindex [center $inst] 0] $inst]
  }
  set flops [lsort -real -index 0 $flops]
  set count [llength $flops]
  set strips [llength $chains]
  set strip 0
  foreach index $chains {
    set first [expr { $count * $strip / $strips }]
    set last [expr { $count * ($strip + 1) / $strips - 1 }]
    set members {}
    foreach item [lrange $flops $first $last] { lappend members [lindex $item 1] }
    set length [llength $members]
    if { $length > $scan_chain_limit } {
      puts $chain_report "warning: chain $index holds $length flops, over the limit of $scan_chain_limit"
      puts "warning: chain $index holds $length flops, over the limit of $scan_chain_limit"
    }
    set half [expr { $length / 2 }]
    set order [concat [serpentine [lrange $members 0 [expr { $half - 1 }]] north] \
      [serpentine [lrange $members $half end] south]]

    set scan_in [port scan_in\[$index\]]
    set net [$scan_in getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block scan_in\[$index\]]
      $scan_in connect $net
    }
    foreach inst $order {
      join_pin [$inst findITerm SI] $net
      set net [net_of_output $inst QN]
    }

    # The RTL ties the scan outputs off, and the tie goes with the old net.
    set scan_out [port scan_out\[$index\]]
    set old [$scan_out getNet]
    if { $old ne "NULL" } {
      $scan_out disconnect
      if { [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1 } {
        set tie [[lindex [$old getITerms] 0] getInst]
        if { [string match TIE* [[$tie getMaster] getName]] } {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old
        }
      }
    }
    $scan_out connect $net
    puts $chain_report "chain $index clock $clock flops $length first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    incr strip
  }
}
close $chain_report
