set failures {}
set report [open $::env(REPORT) w]

proc note { text } {
  puts $text
  puts $::report $text
}

proc fail { text } {
  lappend ::failures $text
  note "fail: $text"
}

# A path report line: delay, time, edge and pin
proc path_points { text } {
  set points {}
  foreach line [split $text \n] {
    if { [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin] } {
      lappend points [list $pin $time]
    }
  }
  return $points
}

proc worst_path { args } {
  with_output_to_variable text { report_checks -path_delay max -format full -digits 1 -no_line_splits {*}$args }
  return $text
}

try {
  foreach file [concat $::env(DB) $::env(SPEF) $::env(SDC) $::env(LIBS)] {
    if { ![file isfile $file] } { fail "missing input $file" }
  }
  if { [llength $failures] } { error "inputs missing" }
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(DB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  set block [[[::ord::get_db] getChip] getBlock]
  set dbu [[::ord::get_db] getDbuPerMicron]
  note "wire and buffer delay between each port and its register at SS, ps, in $::env(DB)"
  note "hold gives the delay of the hold buffers on the path, which the delay includes"
  note [format "%-16s %-8s %8s %8s %8s  %s" port direction delay hold distance register]
  set worst {}
  set unread {}
  foreach pattern $::env(PORTS) {
    set ports [get_ports -quiet $pattern]
    if { ![llength $ports] } { fail "no port matches $pattern" }
    foreach port $ports {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      set net [get_nets -quiet -of_objects $port]
      if { $net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0 } {
        lappend unread $name
        continue
      }
      if { $direction eq "input" } {
        set points [path_points [worst_path -from $port]]
        set start [lsearch -index 0 -exact $points $name]
        set end [expr { [llength $points] - 1 }]
        set register [lindex $points end 0]
      } else {
        set points [path_points [worst_path -to $port]]
        set end [lsearch -index 0 -exact $points $name]
        # the launch register's output follows its clock pin
        set start [lsearch -regexp -index 0 $points {/CLK$}]
        if { $start >= 0 } { incr start }
        set register [lindex $points $start 0]
      }
      if { $start < 0 || $end < 0 || $register eq "" } {
        fail "no register path at $name"
        continue
      }
      set delay [expr { [lindex $points $end 1] - [lindex $points $start 1] }]
      set hold 0.0
      for { set index [expr { $start + 1 }] } { $index <= $end } { incr index } {
        lassign [lindex $points $index] pin time
        if { [string match hold*/Y $pin] } {
          set hold [expr { $hold + $time - [lindex $points [expr { $index - 1 }] 1] }]
        }
      }
      set inst [$block findInst [join [lrange [split $register /] 0 end-1] /]]
      set bterm [$block findBTerm $name]
      if { $inst eq "NULL" || $bterm eq "NULL" } {
        fail "no place for $name or $register"
        continue
      }
      lassign [$bterm getFirstPinLocation] found port_x port_y
      set box [$inst getBBox]
      set distance [expr { (abs(([$box xMin] + [$box xMax]) / 2 - $port_x) + abs(([$box yMin] + [$box yMax]) / 2 - $port_y)) / double($dbu) }]
      note [format "%-16s %-8s %8.1f %8.1f %8.1f  %s" $name $direction $delay $hold $distance $register]
      set group [regsub {\[\d+\]$} $name {}]
      if { ![dict exists $worst $group] || [lindex [dict get $worst $group] 0] < $delay } {
        dict set worst $group [list $delay $hold $distance $name]
      }
    }
  }
  note ""
  note "ports that nothing reads: [llength $unread]"
  note ""
  note "worst by port: delay, hold buffers' part, distance"
  dict for { group values } $worst {
    note [format "%-16s %8.1f ps %8.1f ps %8.1f um  %s" $group {*}$values]
  }
} on error message {
  fail $message
}

close $report
if { [llength $failures] } {
  puts "PORT DELAYS FAIL"
  exit 1
}
puts "PORT DELAYS PASS"
