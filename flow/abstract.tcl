source $::env(FLOW_DIR)/setup.tcl

set stage $::env(ABSTRACT_STAGE)
load_stage $stage

# The driving cell would count into every arc of the view, so the view's
# constraints leave it out, and the parent's own drivers count instead.
set source [open $::env(SDC_FUNC)]
set lines [split [read $source] \n]
close $source
set kept {}
set dropping 0
foreach line $lines {
  if { [regexp {^\s*set_driving_cell\M} $line] } { set dropping 1 }
  if { !$dropping } { lappend kept $line }
  if { $dropping && ![string match {*\\} $line] } { set dropping 0 }
}
set view_sdc $results/abstract_$corner.sdc
set target [open $view_sdc w]
puts $target [join $kept \n]
close $target

# A routed slice is timed on its tree and its extracted wires, a placed one on ideal clocks.
if { $stage eq "6_route" } {
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  read_spef $results/6_route.spef
} else {
  read_sdc $view_sdc
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib

# Shapes near the edge are written as drawn. Merged into wide blocks, they brought the wide-metal
# spacing rules to the pins, and the parent's wires beside a pin broke them.
if { $corner eq "SS" } {
  write_abstract_lef -bloat_factor 0 -edge_detail $abstract_edge_detail $results/$level.lef
}
