set check_failures {}

proc check_failed { text } {
  lappend ::check_failures $text
  puts "check failed: $text"
}

# A constraint that matches nothing only warns, so the warnings of the read count as failures.
proc read_checked_constraints { sdc } {
  sta::redirect_string_begin
  set status [catch { read_sdc $sdc } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if { $status } { check_failed "$sdc: $message" }
  foreach line [split $text \n] {
    # The kit's fast library gives its RVT XOR and XNOR cells a third, non-unate arc that the
    # slow one lacks. Linking both corners drops that arc and keeps the two unate ones.
    if { [string match {*STA-1122*XOR2x*_ASAP7_75t_R A to Y*} $line] || [string match {*STA-1122*XNOR2x*_ASAP7_75t_R A to Y*} $line] } {
      continue
    }
    if { [regexp {^\[(WARNING|ERROR)} $line] } { check_failed "$sdc: $line" }
  }
}

# unconstrained endpoints, unclocked registers, loops and missing port delays
proc check_constraints {} {
  sta::redirect_string_begin
  set status [catch { check_setup -verbose } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if { $status } { check_failed "check_setup: $message" }
  # The asynchronous resets have no input delay and are bounded by set_max_delay alone,
  # which the timer does not count, so the ports and first stages that the settings name are let through.
  set allowed {}
  if { [info exists ::asynchronous_inputs] } { set allowed $::asynchronous_inputs }
  set warnings {}
  set items {}
  foreach line [split $text \n] {
    if { [string match {\[ERROR*} $line] } { check_failed "check_setup: $line" }
    if { [string match Warning:* $line] } {
      lappend warnings $line
      dict set items $line {}
    } elseif { [llength $warnings] && [regexp {^\s+(\S+)} $line -> item] } {
      dict lappend items [lindex $warnings end] $item
    }
  }
  foreach warning $warnings {
    if { ![llength [dict get $items $warning]] } { check_failed "check_setup: $warning" }
    foreach item [dict get $items $warning] {
      set excused 0
      foreach pattern $allowed {
        if { [string match $pattern $item] } { set excused 1 }
      }
      if { !$excused } { check_failed "check_setup: $warning $item" }
    }
  }
}

proc check_macros {} {
  set block [db_block]
  set core [$block getCoreArea]
  set grid [[[::ord::get_db] getTech] getManufacturingGrid]
  set placed [macros]
  if { ![llength $placed] } { check_failed "no macros" }
  foreach inst $placed {
    set name [$inst getName]
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      check_failed "macro $name is [$inst getPlacementStatus]"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      check_failed "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if { $x % $grid || $y % $grid } { check_failed "macro $name is off the manufacturing grid" }
    foreach other $placed {
      if { $other eq $inst } { continue }
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        check_failed "macro $name overlaps [$other getName]"
      }
    }
  }
  if { [catch { check_placement -verbose } message] } { check_failed "check_placement: $message" }
}

proc check_supplies {} {
  foreach inst [[db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ni {POWER GROUND} } { continue }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        check_failed "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
      } elseif { [$net getSigType] ne $type } {
        check_failed "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  foreach net { VDD VSS } {
    if { [catch { check_power_grid -net $net } message] } { check_failed "power grid $net: $message" }
  }
}

# A failed stage keeps its database under another name, for a look, and ends with an error.
proc finish_checks { stage database } {
  set report [open $::results/$stage.checks.rpt w]
  foreach failure $::check_failures { puts $report $failure }
  puts $report "[llength $::check_failures] failed"
  close $report
  if { [llength $::check_failures] } {
    file rename -force $::results/$database.odb $::results/$database.failed.odb
    puts "[llength $::check_failures] checks failed, see $::results/$stage.checks.rpt"
    exit 1
  }
}
