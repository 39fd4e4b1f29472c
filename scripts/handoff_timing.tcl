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
# Linking without LEF is intended, since the chip reads the folder for timing alone.
proc run_checked { label command } {
  sta::redirect_string_begin
  set status [catch { uplevel 1 $command } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  foreach line [split $text \n] {
    if { $label eq "link" && [string match $::env(TIMING_LINK_NOTICE) $line] } { continue }
    if { [regexp {^\[(WARNING|ERROR)} $line] } { fail "$label: $line" }
  }
  if { $status } { error "$label: $message" }
}

try {
  puts "hand-off timing of $level in $folder, mode $mode, corner $corner"

  # the folder's own files, the slice by its timing view at the top
  set netlist $folder/$level/$level.v
  set parasitics $folder/$level/${level}_$corner.spef
  set constraints $folder/$level/$level.$mode.sdc
  set views [expr { $level eq "kmb_slice" ? {} : [list $folder/kmb_slice/kmb_slice_$corner.lib] }]
  foreach file [concat $::env(LIBS) $views $netlist $parasitics $constraints] {
    if { ![file isfile $file] || [file size $file] == 0 } { fail "missing input $file" }
  }
  if { [llength $failures] } { finish }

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
