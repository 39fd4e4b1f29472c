proc captured { command } {
  sta::redirect_string_begin
  catch { uplevel 1 $command }
  return [sta::redirect_string_end]
}

# Hold buffers, and those among them whose output reaches a scan input through buffers alone
proc hold_buffers {} {
  set hold 0
  set scan_links 0
  foreach inst [[db_block] getInsts] {
    if { ![string match hold* [$inst getName]] } { continue }
    incr hold
    set pending [list [[$inst findITerm Y] getNet]]
    set found 0
    while { [llength $pending] && !$found } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } { continue }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" } {
          set found 1
          break
        }
        if { [string match BUF* $master] || [string match HB* $master] } { lappend pending [[$load findITerm Y] getNet] }
      }
    }
    incr scan_links $found
  }
  return [list $hold $scan_links]
}

# slack at each corner, clock tree, cells and SLVT share
proc write_stage_report { stage } {
  set report [open $::results/$stage.rpt w]
  foreach corner $::env(CORNERS) {
    puts $report [format "%s setup wns %.1f ps tns %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
    puts $report [format "%s hold wns %.1f ps tns %.1f ps" $corner \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  foreach line [split [captured { report_clock_skew -digits 1 }] \n] {
    if { [string trim $line] ne "" } { puts $report "skew: [string trim $line]" }
  }
  foreach line [split [captured { report_clock_latency -digits 1 }] \n] {
    if { [string trim $line] ne "" } { puts $report "latency: [string trim $line]" }
  }

  set cells 0
  set slvt 0
  set buffers 0
  set area 0.0
  foreach inst [[db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name] } { continue }
    incr cells
    if { [string match *_ASAP7_75t_SL $name] } { incr slvt }
    if { [string match BUF* $name] || [string match HB* $name] } { incr buffers }
    set area [expr { $area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  }
  puts $report "cells $cells"
  puts $report "buffers $buffers"
  lassign [hold_buffers] hold scan_links
  puts $report "hold buffers $hold"
  puts $report "hold buffers on scan-in links $scan_links"
  puts $report [format "slvt share %.3f" [expr { double($slvt) / $cells }]]
  puts $report [format "cell area %.1f um2" $area]
  close $report
}

proc write_path_reports { stage } {
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 > $::results/$stage.$corner.setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 > $::results/$stage.$corner.hold.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $::results/$stage.electrical.rpt
}
