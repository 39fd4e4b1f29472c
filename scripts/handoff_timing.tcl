set folder $::env(FOLDER)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set failures {}

proc fail { text } {
  lappend ::failures $text
  puts "fail: $text"
}

proc finish {} {
  puts ""
  if { [llength $::failures] } {
    puts "HANDOFF TIMING FAIL"
    exit 1
  }
  puts "HANDOFF TIMING PASS"
  exit 0
}

# Every warning and error of a read fails, because a name that matches nothing only warns.
# OpenSTA writes them as "Warning 366: ...", the layout tool's timer as "[WARNING STA-0366] ...".
# Linking without LEF is intended, since the chip reads the folder for timing alone.
proc run_checked { label command } {
  sta::redirect_string_begin
  set status [catch { uplevel 1 $command } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  foreach line [split $text \n] {
    if { $label eq "link" && [string match $::env(TIMING_LINK_NOTICE) $line] } { continue }
    if { [regexp {^(\[(WARNING|ERROR)|(Warning|Error)( \d+)?:)} $line] } { fail "$label: $line" }
  }
  if { $status } { error "$label: $message" }
}

# A SPEF of another layout reads with warnings alone, and the timer then estimates every net
# that it misses, so each driver with a load must be annotated in full. The extraction writes
# no entry for a net without a load.
proc check_annotation { parasitics } {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set section ""
  set missing {}
  foreach line [split $text \n] {
    if { [string trim $line] eq "" } { continue }
    if { [regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial] } {
      set section [expr { $partial eq "" ? "whole" : "partial" }]
      continue
    }
    if { $section eq "" || ![regexp {^\s+(\S+)$} $line -> name] } {
      fail "unparsed line in the annotation report: $line"
      continue
    }
    if { $section eq "partial" } {
      lappend missing "$name (in part)"
      continue
    }
    # a port's net carries the port's name, and an unconnected output has none
    set driver [get_pins -quiet $name]
    if { $driver ne "" } {
      set net [get_nets -quiet -of_objects $driver]
    } elseif { [get_ports -quiet $name] ne "" } {
      set net [get_nets -quiet $name]
    } else {
      fail "the annotation report names $name, which is neither a pin nor a port"
      continue
    }
    if { $net in {"" NULL} } { continue }
    if { [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
      lappend missing $name
    }
  }
  if { $section eq "" } { fail "the annotation report of $parasitics has no count" }
  if { [llength $missing] } {
    fail "$parasitics: [llength $missing] drivers with loads lack parasitics, the first: [join [lrange $missing 0 4] {, }]"
  }
}

try {
  puts "hand-off timing of $level in $folder, mode $mode, corner $corner"

  # the folder's own files of this corner, the slice by its timing view at the top
  set netlist $folder/$level/$level.v
  set parasitics $folder/$level/${level}_$corner.spef
  set constraints $folder/$level/${level}_$corner.$mode.sdc
  set views [expr { $level eq "kmb_slice" ? {} : [list $folder/kmb_slice/kmb_slice_$corner.lib] }]
  set corner_files {}
  foreach other $::env(CORNERS) {
    lappend corner_files $folder/$level/${level}_$other.spef $folder/$level/${level}_$other.$mode.sdc
  }
  foreach file [lsort -unique [concat $::env(LIBS) $views $netlist $corner_files $parasitics $constraints]] {
    if { ![file isfile $file] || [file size $file] == 0 } { fail "missing input $file" }
  }
  if { [llength $failures] } { finish }

  # The port delays count from the register nearest the mean arrival at one corner, so a
  # file written at another corner would time the ports from another register.
  set file [open $constraints]
  set first [gets $file]
  close $file
  if { ![string match "# $mode mode of * at $corner, *" $first] } {
    fail "$constraints is not written for $mode at $corner: $first"
    finish
  }

  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  foreach lib $views {
    run_checked $lib { read_liberty $lib }
  }
  run_checked $netlist { read_verilog $netlist }
  run_checked link { link_design $level }
  run_checked $constraints { read_sdc $constraints }
  run_checked $parasitics { read_spef $parasitics }
  check_annotation $parasitics

  foreach clock [all_clocks] {
    if { ![get_property $clock is_propagated] } { fail "$constraints leaves clock [get_name $clock] ideal" }
  }

  # setup is judged at the slow corner and hold at the fast one
  set side [expr { $corner eq "FF" ? "min" : "max" }]
  set check [expr { $side eq "min" ? "hold" : "setup" }]
  set slack [worst_slack -$side]
  puts ""
  puts [format "%s worst slack %.1f ps" $check $slack]
  report_checks -path_delay $side -sort_by_slack -format full_clock_expanded -digits 1

  # the functional mode's figure against the sign-off record, within its tolerance
  if { $mode eq "func" } {
    set figure ${check}_slack_ns
    set recorded ""
    set file [open $::env(RECORD)]
    foreach line [split [read $file] \n] {
      lassign [split $line ,] name key value
      if { $name eq $::env(RECORD_NAME) && $key eq $figure } { set recorded $value }
    }
    close $file
    if { ![string is double -strict $recorded] } {
      fail "$::env(RECORD) has no $figure for $::env(RECORD_NAME)"
    } else {
      set recorded [expr { $recorded * 1000.0 }]
      set difference [expr { $slack - $recorded }]
      puts [format "%s against the sign-off record: %.1f ps here, %.1f ps recorded, %+.1f ps (tolerance %s ps)" \
        $check $slack $recorded $difference $::env(TOLERANCE)]
      if { abs($difference) > $::env(TOLERANCE) } {
        fail [format "%s slack %.1f ps differs from the recorded %.1f ps by more than %s ps" \
          $check $slack $recorded $::env(TOLERANCE)]
      }
    }
  }
} on error { message } {
  fail "the run stopped: $message"
}

finish
