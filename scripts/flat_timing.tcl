set corner $::env(CORNER)
set mode $::env(MODE)
set checks $::env(CHECKS)
set failures {}
file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]

proc note { text } {
  puts $text
  puts $::report $text
}

proc fail { text } {
  lappend ::failures $text
  note "fail: $text"
}

proc finish {} {
  note ""
  if { [llength $::failures] } {
    note "FLAT TIMING FAIL"
    close $::report
    exit 1
  }
  note "FLAT TIMING PASS"
  close $::report
  exit 0
}

# A command's warnings count as failures, because a net, pin or constraint that is not
# found only warns and leaves that part of the design untimed. Linking without LEF is
# intended, and the tap cells are the only cells allowed to stay empty.
proc run_checked { label command } {
  sta::redirect_string_begin
  set status [catch { uplevel 1 $command } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  foreach line [split $text \n] {
    if { [string match $::env(TIMING_LINK_NOTICE) $line] } { continue }
    if { [string match {*STA-0198*TAPCELL_ASAP7_75t_* is neither a module nor a library cell*} $line] } { continue }
    if { [regexp {^\[(WARNING|ERROR)} $line] } { fail "$label: $line" }
  }
  if { $status } { error "$label: $message" }
}

# {group {count tns}} of the failing endpoints of one side
proc violations { side } {
  with_output_to_variable text {
    report_checks -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3 \
      -no_line_splits
  }
  set found {}
  set group ""
  foreach line [split $text \n] {
    if { [string trim $line] eq "" || [regexp {^-+$} $line] || [regexp {^\s*(Required|Endpoint)} $line] } { continue }
    if { $line eq "No paths found." } { continue }
    if { [regexp {^\S+ group (.+)$} $line -> group] } {
      dict set found $group {0 0.0}
      continue
    }
    if { $group ne "" && [regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> slack] } {
      if { $slack < 0 } {
        lassign [dict get $found $group] count tns
        dict set found $group [list [expr { $count + 1 }] [expr { $tns + $slack }]]
      }
      continue
    }
    fail "unparsed line in the $side endpoint report: $line"
  }
  return $found
}

# {group slack} of the worst path of each group on one side
proc worst_by_group { side } {
  with_output_to_variable text { report_checks -path_delay $side -format slack_only -digits 3 }
  set found {}
  foreach line [split $text \n] {
    if { [string trim $line] eq "" || [regexp {^-+$} $line] || [regexp {^Group\s+Slack$} $line] } { continue }
    if { [regexp {^(.*\S)\s+(-?[0-9.]+)$} $line -> group slack] } {
      dict set found $group $slack
      continue
    }
    fail "unparsed line in the $side slack summary: $line"
  }
  return $found
}

# {slack endpoint} of the worst path on one side among those that the options select
proc worst_end { side options } {
  with_output_to_variable text { report_checks -path_delay $side {*}$options -format end -digits 1 -no_line_splits }
  set rows [regexp -all -inline -line {^(\S+) .*\s(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $text]
  if { ![llength $rows] } { return {} }
  return [lindex [lsort -real -index 0 [lmap {- endpoint slack} $rows { list $slack $endpoint }]] 0]
}

proc level_of { name } {
  set first [lindex [split $name /] 0]
  if { [string first / $name] > 0 && $first in $::copy_names } { return $first }
  return top
}

try {
  note "flat timing of kmb_top, corner $corner, mode $mode, checks: $checks"

  # inputs
  set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SLICE_NETLIST) $::env(SLICE_SPEF) $::env(SDC)]
  foreach file [concat $inputs $::env(LIBS)] {
    if { ![file isfile $file] || [file size $file] == 0 } { fail "missing input $file" }
  }
  if { [llength $failures] } { finish }
  foreach file $inputs {
    note [format "  %s  %s" [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S} -gmt 1] $file]
  }

  # both levels, linked flat from the timing views alone
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  run_checked link { link_design kmb_top }

  set copies [get_cells -filter "ref_name == kmb_slice" *]
  set copy_names [lsort -dictionary [lmap copy $copies { get_full_name $copy }]]
  note "slice copies: [llength $copy_names] ([join $copy_names {, }])"
  if { ![llength $copy_names] } { fail "no instance of kmb_slice in the top's netlist" }

  # parasitics, the top's own and one slice file for every copy
  run_checked "top parasitics" { read_spef $::env(TOP_SPEF) }
  foreach copy $copy_names {
    run_checked "$copy parasitics" { read_spef -path $copy $::env(SLICE_SPEF) }
  }

  # A driver that has no parasitics is accepted only where its net has no other pin,
  # as the spare carry outputs of the adders and the memories' unused read bits have:
  # the extraction writes no entry for such a net.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set counts [dict create top {0 0 0}]
  foreach copy $copy_names {
    dict set counts $copy {0 0 0}
  }
  set section ""
  set unexplained {}
  set loadless_ports {}
  foreach line [split $text \n] {
    if { [string trim $line] eq "" } { continue }
    if { [regexp {^Found (\d+) unannotated drivers} $line -> total] } {
      set section whole
      continue
    }
    if { [regexp {^Found (\d+) partially unannotated drivers} $line -> partial] } {
      set section partial
      continue
    }
    if { $section eq "" || ![regexp {^\s+(\S+)$} $line -> name] } {
      fail "unparsed line in the annotation report: $line"
      continue
    }
    set level [level_of $name]
    lassign [dict get $counts $level] whole loadless part
    if { $section eq "partial" } {
      dict set counts $level [list $whole $loadless [expr { $part + 1 }]]
      lappend unexplained "$name (in part)"
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set others 0
    if { $net ne "" } {
      set others [expr { [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1 }]
    }
    if { $others > 0 } {
      lappend unexplained $name
    } else {
      incr loadless
      dict incr loadless_ports [regsub {\\?\[\d+\\?\]$} [lindex [split $name /] end] {}]
    }
    dict set counts $level [list [expr { $whole + 1 }] $loadless $part]
  }
  if { ![info exists total] || ![info exists partial] } { fail "the annotation report has no count" }

  note ""
  note "parasitics: drivers without any, of which with no load, and with them in part"
  dict for {level values} $counts {
    note [format "  %-9s %6d %6d %6d" $level {*}$values]
  }
  note "  pins of the drivers with no load: [join [lmap {port count} $loadless_ports { list $port $count }] {, }]"
  if { [llength $unexplained] } {
    fail "[llength $unexplained] drivers with loads lack parasitics, the first: [join [lrange $unexplained 0 9] {, }]"
  }

  # constraints of the mode, on the built tree
  set ::clock_tree_built 1
  run_checked constraints { read_sdc $::env(SDC) }

  # The memories' derate is set by the slice's constraints, which the flat session does
  # not read, so it is repeated here: their views are typical only.
  set rams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
  set_timing_derate -cell_delay -early 0.90 $rams
  set_timing_derate -cell_delay -late 1.10 $rams
  set_timing_derate -cell_check -late 1.10 $rams

  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    if { ![get_property $clock is_propagated] } { fail "clock [get_name $clock] is not propagated" }
  }
  # the constraints pick the register nearest the mean arrival, which now counts the slices' registers too
  foreach name {core_edge reg_edge} {
    if { ![info exists $name] || ![dict exists [set $name] -reference_pin] } { continue }
    set reference [dict get [set $name] -reference_pin]
    note [format "%s port delays count from %s at %.1f ps" [dict get [set $name] -clock] [get_full_name $reference] \
      [get_property $reference arrival_max_rise]]
  }

  if { "timing" in $checks } {
    set setup_worst [worst_by_group max]
    set hold_worst [worst_by_group min]
    set setup_failing [violations max]
    set hold_failing [violations min]

    note ""
    foreach side {max min} label {setup hold} {
      set count 0
      dict for {group values} [set ${label}_failing] {
        incr count [lindex $values 0]
      }
      set worst [worst_slack -$side]
      set tns [total_negative_slack -$side]
      note [format "%-5s worst slack %8.1f ps   tns %10.1f ps   violating endpoints %d" $label $worst $tns $count]
      if { $worst < 0 || $count > 0 } { fail "$label: worst slack [format %.1f $worst] ps at $count endpoints" }
    }

    note ""
    note [format "%-12s %10s %10s %7s %10s %10s %7s" domain "setup wns" "tns" failing "hold wns" "tns" failing]
    foreach group [lsort -unique [concat [dict keys $setup_worst] [dict keys $hold_worst]]] {
      set row [list $group]
      foreach side {setup hold} {
        set worst --
        if { [dict exists [set ${side}_worst] $group] } { set worst [format %.1f [dict get [set ${side}_worst] $group]] }
        set values {0 0.0}
        if { [dict exists [set ${side}_failing] $group] } { set values [dict get [set ${side}_failing] $group] }
        lappend row $worst [format %.1f [lindex $values 1]] [lindex $values 0]
      }
      note [format "%-12s %10s %10s %7s %10s %10s %7s" {*}$row]
    }

    # slew, load, pulse width and period limits
    with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -min_pulse_width -min_period -violators -digits 1
    }
    set limits [regexp -all -line {\(VIOLATED\)$} $text]
    note ""
    note "slew, load, pulse width and period: $limits violations"
    if { $limits } {
      note $text
      fail "$limits slew, load, pulse width or period violations"
    }

    set boundary [get_pins -of_objects $copies]
    note ""
    note "worst paths through the slice ports"
    foreach side {max min} label {setup hold} {
      set worst [worst_end $side [list -through $boundary]]
      if { ![llength $worst] } {
        fail "no $label path through the slice ports"
        continue
      }
      note [format "  %-5s %8.1f ps to %s" $label {*}$worst]
    }

    # typical-only views, so these are estimates
    set memories [get_cells -hierarchical -filter "ref_name =~ fakeram_*" *]
    note ""
    note "worst paths of the memories, estimates"
    foreach side {max min} label {setup hold} {
      foreach direction {-from -to} {
        set worst [worst_end $side [list $direction $memories]]
        if { ![llength $worst] } {
          fail "no $label path $direction the memories"
          continue
        }
        note [format "  %-5s %-5s %8.1f ps to %s" $label [string trimleft $direction -] {*}$worst]
      }
    }

    note ""
    note "worst setup path of each domain"
    with_output_to_variable text { report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1 }
    note $text
    note "worst hold path of each domain"
    with_output_to_variable text { report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1 }
    note $text
  }

  # Clock arrival at every register of both levels, the memories included, taken midway
  # between the early and the late arrival as the port delays take it, so that the
  # derate adds nothing to the spread.
  if { "skew" in $checks } {
    set limit $::env(SKEW_LIMIT)
    set spans {}
    set memory_pins 0
    foreach pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
      set name [get_full_name $pin]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if { ![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 } {
        fail "core_clk does not reach $name"
        continue
      }
      if { [string match fakeram_* [get_property [get_property $pin instance] ref_name]] } { incr memory_pins }
      set arrival [expr { ($early + $late) / 2.0 }]
      foreach level [list [level_of $name] all] {
        if { ![dict exists $spans $level] } {
          dict set spans $level [list 1 $arrival $name $arrival $name]
          continue
        }
        lassign [dict get $spans $level] count low low_name high high_name
        incr count
        if { $arrival < $low } {
          set low $arrival
          set low_name $name
        }
        if { $arrival > $high } {
          set high $arrival
          set high_name $name
        }
        dict set spans $level [list $count $low $low_name $high $high_name]
      }
    }

    note ""
    note "clock arrival of core_clk at $corner, ps, midway between early and late"
    note [format "  %-9s %9s %8s %8s %8s" level registers earliest latest spread]
    foreach level [concat top $copy_names all] {
      if { ![dict exists $spans $level] } {
        fail "no register of $level is clocked by core_clk"
        continue
      }
      lassign [dict get $spans $level] count low low_name high high_name
      note [format "  %-9s %9d %8.1f %8.1f %8.1f" $level $count $low $high [expr { $high - $low }]]
    }
    note "  memories among them: $memory_pins"
    if { [dict exists $spans all] } {
      lassign [dict get $spans all] count low low_name high high_name
      set spread [expr { $high - $low }]
      note [format "  earliest %.1f ps at %s" $low $low_name]
      note [format "  latest   %.1f ps at %s" $high $high_name]
      note [format "  spread   %.1f ps against %s ps across the hierarchy" $spread $limit]
      if { $spread > $limit } { fail [format "core_clk arrival spread %.1f ps exceeds %s ps at %s" $spread $limit $corner] }
    }
  }
} on error { message } {
  fail "the run stopped: $message"
}

finish
