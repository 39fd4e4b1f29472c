source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl

load_stage 4_place
read_checked_constraints $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# The platform prices clock wire at 51 ohm/um, but the trunks run on M5, which has 19.
set_wire_rc -clock -layer M5

# The builder would give the memories a macro tree of their own, clocked well apart from
# the registers, so their clock pins leave the net here and join the register tree below.
set held_clock_pins {}
foreach inst [macros] {
  foreach pattern $detached_clock_masters {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      set iterm [$inst findITerm $macro_clock_pin]
      lappend held_clock_pins $iterm
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_slew $clock_max_slew

# The leaf buffers are those reached from the clock port through buffers alone that clock registers.
proc leaf_buffers { port } {
  set leaves {}
  set pending [list [[[db_block] findBTerm $port] getNet]]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { continue }
      set inst [$iterm getInst]
      if { ![string match BUF* [[$inst getMaster] getName]] } { continue }
      set output [[$inst findITerm Y] getNet]
      lappend pending $output
      foreach load [$output getITerms] {
        if { [string match SDF* [[[$load getInst] getMaster] getName]] } {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

# Each memory gets a buffer of its own beside its clock pin, fed from the net that feeds the
# leaf buffer nearest to it, so that it is clocked with the registers around it. A memory's
# 25 fF pin hung straight on that net had slow edges at the end of a long wire.
set leaves [leaf_buffers $clock_port]
foreach iterm $held_clock_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  if { $x > ([$box xMin] + [$box xMax]) / 2 } {
    set x [expr { $x + [dbu $memory_clock_offset] }]
  } else {
    set x [expr { $x - [dbu $memory_clock_offset] }]
  }
  set nearest {}
  set best 1e12
  foreach leaf $leaves {
    lassign [[$leaf findITerm A] getAvgXY] found leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance < $best } {
      set best $distance
      set nearest $leaf
    }
  }
  set net [[$nearest findITerm A] getNet]
  $iterm connect $net
  set pin [get_pins "[$inst getName]/$macro_clock_pin"]
  insert_buffer -buffer_cell $memory_clock_buffer -load_pins $pin -location [list [microns $x] [microns $y]] \
    -buffer_name memory_clock -net_name memory_clock
  puts [format "memory clock %s from %s, %.1f um from %s" [get_full_name $pin] [$net getName] [microns $best] [$nearest getName]]
}

source $::env(FLOW_DIR)/scan_order.tcl

# Port budgets count from the mean arrival once the tree stands, so the constraints are read again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_checked_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
repair_slew
repair_timing -setup
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
global_connect
write_stage_report 5_cts
write_path_reports 5_cts
report_cts -out_file $results/5_cts.tree.rpt

save_stage 5_cts

check_constraints
check_supplies
finish_checks 5_cts 5_cts
