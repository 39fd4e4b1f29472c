source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl

set project_sdc $::env(SDC)
set handoff_sdc $::env(HANDOFF_SDC)
set parasitics $::env(SPEF)

namespace eval handoff {
  variable items
  array set items { project {} written {} }
  variable value_options {-name -period -waveform -comment -from -to -through -rise_from -fall_from -rise_to -fall_to
    -rise_through -fall_through -lib_cell -library -pin -from_pin -input_transition_rise -input_transition_fall
    -multiply_by -clock -reference_pin -corner}
  variable recorded {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis
    set_driving_cell set_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_clock_groups set_clock_latency set_disable_timing set_max_transition set_max_capacitance
    set_max_fanout}
}

# Object handles become names, so that the project's calls and the written text compare.
proc handoff::names { values } {
  set found {}
  foreach value $values {
    foreach item $value {
      if { [regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind] } {
        set item [expr { $kind eq "Clock" ? [get_name $item] : [get_full_name $item] }]
      }
      lappend found $item
    }
  }
  return [lsort -unique $found]
}

proc handoff::number { value } {
  if { [string is double -strict $value] } { return [format %.4f $value] }
  return $value
}

proc handoff::chosen { flags choices fallback } {
  set found {}
  foreach choice $choices {
    if { $choice in $flags } { lappend found $choice }
  }
  if { ![llength $found] } { return $fallback }
  return $found
}

# One item for each object and setting that a call gives, whichever way it was written.
proc handoff::record { source command args } {
  variable items
  variable value_options
  set options {}
  set flags {}
  set positional {}
  for { set index 0 } { $index < [llength $args] } { incr index } {
    set word [lindex $args $index]
    if { [regexp {^-[a-z]} $word] } {
      if { $word in $value_options } {
        dict set options $word [lindex $args [incr index]]
      } else {
        lappend flags $word
      }
    } else {
      lappend positional $word
    }
  }
  set option_names {}
  foreach option {-from -to -through -clock -reference_pin -lib_cell -pin -name} {
    dict set option_names $option [expr { [dict exists $options $option] ? [names [dict get $options $option]] : "*" }]
  }
  set value [number [lindex $positional 0]]
  set objects [names [lrange $positional 1 end]]
  set found {}
  switch -- $command {
    create_clock {
      lappend found [list clock [dict get $option_names -name] [number [dict get $options -period]] [names $positional]]
    }
    set_clock_uncertainty {
      foreach clock $objects {
        foreach check [chosen $flags {-setup -hold} {-setup -hold}] { lappend found [list uncertainty $clock $check $value] }
      }
    }
    set_propagated_clock {
      foreach clock [names $positional] { lappend found [list propagated $clock] }
    }
    set_timing_derate {
      if { ![llength $objects] } { set objects design }
      foreach object $objects {
        foreach timing [chosen $flags {-early -late} {-early -late}] {
          foreach type [chosen $flags {-cell_delay -cell_check -net_delay} {-cell_delay -net_delay}] {
            foreach path [chosen $flags {-data -clock} {-data -clock}] {
              if { $type eq "-cell_check" && $path eq "-clock" } { continue }
              lappend found [list derate $object $timing $type $path $value]
            }
          }
        }
      }
    }
    set_case_analysis {
      set value [string map {zero 0 one 1} [lindex $positional 0]]
      foreach port $objects { lappend found [list case $port $value] }
    }
    set_driving_cell {
      foreach port [names $positional] {
        lappend found [list drive $port [dict get $option_names -lib_cell] [dict get $option_names -pin]]
      }
    }
    set_load {
      foreach port $objects { lappend found [list load $port $value] }
    }
    set_input_delay - set_output_delay {
      foreach port $objects {
        foreach side [chosen $flags {-min -max} {-min -max}] {
          lappend found [list $command $port [dict get $option_names -clock] $side $value \
            [expr { "-clock_fall" in $flags ? "fall" : "rise" }] [dict get $option_names -reference_pin]]
        }
      }
    }
    set_max_delay - set_min_delay - set_false_path {
      set sides [chosen $flags {-setup -hold} {-setup -hold}]
      if { $command ne "set_false_path" } { set sides $value }
      foreach from [dict get $option_names -from] {
        foreach to [dict get $option_names -to] {
          foreach side $sides {
            lappend found [list $command $side $from $to [dict get $option_names -through] \
              [expr { "-ignore_clock_latency" in $flags }]]
          }
        }
      }
    }
    default {
      lappend found [list $command $args]
    }
  }
  lappend items($source) {*}$found
}

# record the project's constraints while they are applied
foreach command $handoff::recorded {
  if { [info commands ::$command] eq "" } { continue }
  rename ::$command ::handoff::real_$command
  proc ::$command { args } [format {
    handoff::record project %s {*}$args
    uplevel 1 [list ::handoff::real_%s {*}$args]
  } $command $command]
}

# routed design and the sign-off's parasitics of this corner
load_stage 6_route
sta::redirect_string_begin
set status [catch { read_spef $parasitics } message]
set text [sta::redirect_string_end]
puts -nonewline $text
if { $status } { check_failed "$parasitics: $message" }
foreach line [split $text \n] {
  if { [regexp {^\[(WARNING|ERROR)} $line] } { check_failed "$parasitics: $line" }
}

# project constraints, as the sign-off applies them
set ::clock_tree_built 1
read_checked_constraints $project_sdc
set_propagated_clock [all_clocks]

set raw_sdc $handoff_sdc.raw
write_sdc -no_timestamp $raw_sdc
set file [open $raw_sdc]
set lines [split [string trimright [read $file] \n] \n]
close $file

# The driving cell keeps no library name, so that the file reads with any copy of the kit's Liberty.
set kept {}
set command ""
foreach line $lines {
  if { [string match #* $line] } { continue }
  if { [string match {set_driving_cell *} $line] } { regsub { -library \S+} $line {} line }
  append command $line \n
  if { [string match {*\\} $line] } { continue }
  dict set kept $command 1
  set command ""
}

set reference_pins {}
foreach { match pin } [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]*)\}\]} [join [dict keys $kept] ""]] {
  dict set reference_pins $pin 1
}
set header [list \
  "# $::env(MODE) mode of [current_design] at $corner, written by the flow from the project's constraints" \
  "# [file tail $project_sdc] on the routed design and the sign-off's parasitics of that corner." \
  "# Port delays count from the clock pin of the register nearest the mean clock arrival at $corner." \
  "set_units -time ps -capacitance fF"]
set target [open $handoff_sdc.new w]
puts $target [join $header \n]
puts -nonewline $target [join [dict keys $kept] ""]
close $target
file delete $raw_sdc

# The written file is read back with recording stand-ins for its commands, so that every
# clock, derate, case, driver, load, port delay and exception of the project's constraints
# is found in it, and nothing else.
set reader [interp create]
foreach command {get_ports get_pins get_cells get_clocks get_lib_cells get_nets} {
  $reader eval [list proc $command { args } { lindex $args end }]
}
$reader eval { proc current_design { args } {} }
$reader eval { proc set_units { args } {} }
foreach command $handoff::recorded {
  $reader alias $command handoff::record written $command
}
$reader alias unknown handoff::record written unknown
$reader eval [list source $handoff_sdc.new]
interp delete $reader

set project [lsort -unique $handoff::items(project)]
set written [lsort -unique $handoff::items(written)]
set kinds [lsort -unique [lmap item [concat $project $written] { lindex $item 0 }]]
puts "items of the project's constraints and of the written file:"
foreach kind $kinds {
  set in_project [llength [lsearch -all -index 0 -exact $project $kind]]
  set in_written [llength [lsearch -all -index 0 -exact $written $kind]]
  puts [format "  %-18s %6d %6d" $kind $in_project $in_written]
}
set missing {}
foreach item $project {
  if { [lsearch -sorted -exact $written $item] < 0 } { lappend missing $item }
}
set added {}
foreach item $written {
  if { [lsearch -sorted -exact $project $item] < 0 } { lappend added $item }
}
if { [llength $missing] } {
  check_failed "[llength $missing] items of the project's constraints are not in the written file, the first: [lrange $missing 0 4]"
}
if { [llength $added] } {
  check_failed "[llength $added] items of the written file are not in the project's constraints, the first: [lrange $added 0 4]"
}
if { [llength $project] == 0 } { check_failed "nothing was recorded from $project_sdc" }

if { [llength $::check_failures] } {
  foreach failure $::check_failures { puts "fail: $failure" }
  exit 1
}
file rename -force $handoff_sdc.new $handoff_sdc
puts "written $handoff_sdc: [llength $written] items"
foreach pin [dict keys $reference_pins] {
  puts "  port delays count from $pin"
}
