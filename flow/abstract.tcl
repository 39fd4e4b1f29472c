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
  set lef $results/$level.lef
  write_abstract_lef -bloat_factor 0 -edge_detail $abstract_edge_detail $lef

  # Metal that overlaps or abuts a signal pin on its layer is the pin's own net, so it is moved
  # from the obstructions into the pin. As an obstruction, its end beside the parent's wire end
  # on the pin broke the end-of-line keep-out in the parent's checks. Supply pins keep their
  # shapes, which the parent's grid connects to.
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  set signal 0
  set obstruction 0
  foreach line $lines {
    if { [regexp {^\s*PIN\s+(\S+)} $line match pin] } { set signal 0 }
    if { [regexp {^\s*USE\s+SIGNAL\s*;} $line] } { set signal 1 }
    regexp {^\s*LAYER\s+(\S+)} $line match layer
    if { [regexp {^\s*OBS\s*$} $line] } { set obstruction 1 }
    if { !$obstruction && $signal && [regexp {^\s*RECT\s+(.*\S)\s*;} $line match box] } {
      dict lappend pins $layer [list $pin {*}$box]
    }
  }
  if { ![dict size $pins] } { error "$lef holds no pin shapes" }
  set moved {}
  set kept {}
  set obstruction 0
  foreach line $lines {
    regexp {^\s*LAYER\s+(\S+)} $line match layer
    if { [regexp {^\s*OBS\s*$} $line] } { set obstruction 1 }
    if { $obstruction && [dict exists $pins $layer] && [regexp {^\s*RECT\s+(.*\S)\s*;} $line match box] } {
      lassign $box x0 y0 x1 y1
      set owner ""
      foreach shape [dict get $pins $layer] {
        lassign $shape name left bottom right top
        set dx [expr { min($x1, $right) - max($x0, $left) }]
        set dy [expr { min($y1, $top) - max($y0, $bottom) }]
        if { $dx >= 0 && $dy >= 0 && $dx + $dy > 0 } {
          set owner $name
          break
        }
      }
      if { $owner ne "" } {
        dict lappend moved $owner "      LAYER $layer ;" "        RECT  $box ;"
        continue
      }
    }
    lappend kept $line
  }
  set written {}
  set pin ""
  foreach line $kept {
    regexp {^\s*PIN\s+(\S+)} $line match pin
    if { [regexp {^\s*END\s*$} $line] && [dict exists $moved $pin] } {
      lappend written {*}[dict get $moved $pin]
      dict unset moved $pin
    }
    lappend written $line
  }
  set file [open $lef w]
  puts -nonewline $file [join $written \n]
  close $file
}
