set view $::env(VIEW)
set level $::env(LEVEL)
set design $level
if { [info exists ::env(DESIGN)] } { set design $::env(DESIGN) }
set corners $::env(CORNERS)
set macros $::env(MACROS)
set failures {}
file mkdir [file dirname $::env(DUMP)]
set dump [open $::env(DUMP).part w]

proc fail { text } {
  lappend ::failures $text
  puts "fail: $text"
}

proc record { args } {
  puts $::dump [join $args \t]
}

proc finish {} {
  close $::dump
  if { [llength $::failures] } {
    puts "CORRELATION DUMP FAIL"
    exit 1
  }
  file rename -force $::env(DUMP).part $::env(DUMP)
  puts "CORRELATION DUMP PASS $::env(DUMP)"
  exit 0
}

# A read that warns has left part of the design unread or untimed, so its warnings fail.
# The notices named in ALLOWED are the expected ones of this view, and each is counted.
set allowed {}
if { [info exists ::env(ALLOWED)] } { set allowed $::env(ALLOWED) }
set notices {}
proc run_checked { label command } {
  sta::redirect_string_begin
  set status [catch { uplevel 1 $command } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  foreach line [split $text \n] {
    if { ![regexp {^\[(WARNING|ERROR)} $line] } { continue }
    set excused 0
    foreach pattern $::allowed {
      if { [string match $pattern $line] } {
        set excused 1
        dict lappend ::notices $label $line
        break
      }
    }
    if { !$excused } { fail "$label: $line" }
  }
  if { $status } { error "$label: $message" }
}

proc picoseconds { seconds } {
  return [format %.3f [expr { $seconds * 1e12 }]]
}

proc is_macro { instance } {
  set master [get_property $instance ref_name]
  foreach pattern $::macros {
    if { [string match $pattern $master] } { return 1 }
  }
  return 0
}

# port, macro, si (a scan flop's scan input) or cell
proc pin_kind { pin } {
  if { [$pin is_top_level_port] } { return port }
  if { [is_macro [$pin instance]] } { return macro }
  if { [get_property $pin lib_pin_name] eq "SI" } { return si }
  return cell
}

# the worst slack of every endpoint on one side at one corner, with its startpoint
proc endpoints { side corner } {
  set found {}
  foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [$end pin]
    set name [get_full_name $pin]
    set slack [$end slack]
    if { [dict exists $found $name] && [lindex [dict get $found $name] 0] <= $slack } { continue }
    set start [get_property $end startpoint]
    dict set found $name [list $slack [pin_kind $pin] [get_full_name $start] [pin_kind $start]]
  }
  return $found
}

try {
  puts "correlation dump of $level, view $view, corners $corners"

  # inputs; ESTIMATE times the global route's estimate of the wires in place of an extraction
  set estimate [expr { [info exists ::env(ESTIMATE)] && $::env(ESTIMATE) }]
  set inputs [list $::env(SDC)]
  if { $estimate } {
    lappend inputs $::env(PLATFORM_DIR)/setRC.tcl $::env(SETTINGS)
  } else {
    lappend inputs $::env(SPEF)
  }
  if { [info exists ::env(DATABASE)] } {
    lappend inputs $::env(DATABASE)
  } else {
    lappend inputs $::env(NETLIST)
  }
  foreach corner $corners {
    if { ![info exists ::env(LIBS_$corner)] || ![llength $::env(LIBS_$corner)] } { fail "no libraries for $corner" }
    lappend inputs {*}$::env(LIBS_$corner)
  }
  foreach file $inputs {
    if { ![file isfile $file] || [file size $file] == 0 } { fail "missing input $file" }
  }
  if { [llength $failures] } { finish }

  # libraries by corner, one corner or several in the session
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }

  # the routed database as the flow left it, or a netlist linked from the timing views alone
  if { [info exists ::env(DATABASE)] } {
    run_checked database { read_db $::env(DATABASE) }
  } else {
    run_checked netlist { read_verilog $::env(NETLIST) }
    run_checked link { link_design $design }
  }

  # The flow reads its constraints before the parasitics, so that the port budgets' reference
  # register is chosen on the tree without wires, at every corner loaded. With PARASITICS_FIRST
  # it is chosen on the extracted wires, and the parasitics are read again after the constraints,
  # because the loads that these set do not reach the nets that were timed before. Constraints
  # written by the timer are in ns and carry no set_units, so SDC_UNITS names their unit.
  set ::clock_tree_built 1
  if { [info exists ::env(PARASITICS_FIRST)] && $::env(PARASITICS_FIRST) } {
    foreach corner $corners {
      run_checked "parasitics $corner" { read_spef -corner $corner $::env(SPEF) }
    }
  }
  if { [info exists ::env(SDC_UNITS)] } { set_cmd_units -time $::env(SDC_UNITS) }
  run_checked constraints { read_sdc $::env(SDC) }
  set_cmd_units -time ps -capacitance fF
  set_propagated_clock [all_clocks]
  if { $estimate } {
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $::env(SETTINGS)
    set_routing_layers -signal $routing_layers -clock $clock_routing_layers
    run_checked "estimated parasitics" { estimate_parasitics -global_routing }
  } else {
    foreach corner $corners {
      run_checked "parasitics $corner" { read_spef -corner $corner $::env(SPEF) }
    }
  }

  # A driver without parasitics is accepted only where its net has no other pin.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set counted 0
  set unexplained {}
  foreach line [split $text \n] {
    if { [regexp {^Found (\d+) (partially )?unannotated drivers} $line] } {
      incr counted
      continue
    }
    if { [regexp {^\s+(\S+)$} $line -> name] } {
      set net ""
      if { [set pin [get_pins -quiet $name]] ne "" } {
        if { [$pin net] ne "NULL" } { set net [$pin net] }
      } elseif { [set port [get_ports -quiet $name]] ne "" } {
        set net [get_nets -quiet -of_objects $port]
      } else {
        lappend unexplained $name
        continue
      }
      if { $net ne "" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
        lappend unexplained $name
      }
      continue
    }
    if { [string trim $line] ne "" } { fail "unparsed line in the annotation report: $line" }
  }
  if { $counted != 2 } { fail "the annotation report has no count" }
  if { [llength $unexplained] } {
    fail "[llength $unexplained] drivers with loads lack parasitics, the first: [join [lrange $unexplained 0 9] {, }]"
  }

  record dump $view $level $corners
  foreach clock [all_clocks] {
    record clock [get_name $clock] [picoseconds [$clock period]]
  }
  dict for {label lines} $notices {
    foreach line [lsort -unique $lines] {
      record notice $label [llength [lsearch -all -exact $lines $line]] $line
    }
  }

  # Reference registers of the port budgets, from the constraints' variables where the
  # session chose them, else from the reference pins named in constraints written by a timer.
  set references {}
  foreach name {core_edge reg_edge} {
    if { [info exists $name] && [lsearch [set $name] -reference_pin] >= 0 } {
      set words [set $name]
      dict set references [lindex $words [expr { [lsearch $words -clock] + 1 }]] \
        [get_full_name [lindex $words [expr { [lsearch $words -reference_pin] + 1 }]]]
    }
  }
  if { ![dict size $references] } {
    set file [open $::env(SDC)]
    set text [read $file]
    close $file
    foreach {- clock pin} [regexp -all -inline -line -- {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
      dict set references $clock $pin
    }
  }
  dict for {clock name} $references {
    foreach corner $corners {
      with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $name] }
      if { ![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
        fail "no arrival at the reference pin $name"
        continue
      }
      record reference $clock $name $corner $early $late
    }
  }

  # setup at the slow corner, hold at the fast one
  foreach side {max min} check {setup hold} corner {SS FF} {
    if { $corner ni $corners } { continue }
    set ends [endpoints $side $corner]
    if { ![dict size $ends] } { fail "no $check endpoint at $corner" }
    dict for {name values} $ends {
      lassign $values slack kind start start_kind
      record $check $corner $name $kind $start $start_kind [picoseconds $slack]
    }
  }

  # the worst slew of every net at the slow corner, with what the net connects to;
  # with the fast corner loaded as well, the worst of both is the slow one
  if { "SS" in $corners } {
    foreach net [get_nets *] {
      set worst 0.0
      set counts [dict create input 0 output 0 macro 0 si 0 cell 0 clock 0]
      foreach port [get_ports -quiet -of_objects $net] {
        dict incr counts [expr { [get_property $port direction] eq "input" ? "input" : "output" }]
      }
      foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if { [string is double -strict $slew] && $slew > $worst } { set worst $slew }
        if { [get_property $pin direction] eq "output" } { continue }
        dict incr counts [pin_kind $pin]
        if { [sta::is_clock $pin] } { dict incr counts clock }
      }
      if { $worst == 0.0 } { continue }
      record slew SS [get_full_name $net] {*}[dict values $counts] $worst
    }
  }
  record end
} on error { message } {
  fail "the run stopped: $message"
}

finish
