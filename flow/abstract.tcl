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

# LEF lines of the cut shapes of every via within band um of the die's edge, on the given cut layers
proc edge_cuts { def band layers } {
  set cuts {}
  set file [open $::env(TECH_LEF)]
  set via ""
  foreach line [split [read $file] \n] {
    if { [regexp {^VIA\s+(\S+)} $line match name] } {
      set via $name
    } elseif { [regexp {^END\s+(\S+)} $line match name] && $name eq $via } {
      set via ""
    } elseif { $via ne "" } {
      regexp {^\s*LAYER\s+(\S+)} $line match layer
      if { [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line match x0 y0 x1 y1] } {
        dict lappend cuts $via [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * 1000) } }]]
      }
    }
  }
  close $file

  set file [open $def]
  set section ""
  set statement ""
  set found {}
  while { [gets $file line] >= 0 } {
    if { [regexp {^UNITS DISTANCE MICRONS (\d+)} $line match units] } { continue }
    if { [regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line match left bottom right top] } { continue }
    if { [regexp {^(VIAS|NETS|SPECIALNETS) } $line match section] } { continue }
    if { [regexp {^END (VIAS|NETS|SPECIALNETS)} $line] } { set section ""; continue }
    if { $section eq "VIAS" } {
      append statement " $line"
      if { ![string match {*;} [string trim $line]] } { continue }
      set text $statement
      set statement ""
      regexp {^\s*-\s+(\S+)} $text match name
      set shapes {}
      foreach {match layer x0 y0 x1 y1} [regexp -all -inline {\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text] {
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
      }
      if { [regexp {\+ CUTSIZE (\d+) (\d+)} $text match width height] } {
        regexp {\+ LAYERS \S+ (\S+) \S+} $text match layer
        regexp {\+ CUTSPACING (\d+) (\d+)} $text match space_x space_y
        regexp {\+ ROWCOL (\d+) (\d+)} $text match rows columns
        set origin_x 0
        set origin_y 0
        regexp {\+ ORIGIN (-?\d+) (-?\d+)} $text match origin_x origin_y
        set span_x [expr { $columns * $width + ($columns - 1) * $space_x }]
        set span_y [expr { $rows * $height + ($rows - 1) * $space_y }]
        for { set row 0 } { $row < $rows } { incr row } {
          for { set column 0 } { $column < $columns } { incr column } {
            set x0 [expr { $origin_x - $span_x / 2 + $column * ($width + $space_x) }]
            set y0 [expr { $origin_y - $span_y / 2 + $row * ($height + $space_y) }]
            lappend shapes [list $layer $x0 $y0 [expr { $x0 + $width }] [expr { $y0 + $height }]]
          }
        }
      }
      dict set cuts $name $shapes
      continue
    }
    if { $section eq "" } { continue }
    if { [regexp {^\s*-\s} $line] } {
      set x ""
      set y ""
    }
    foreach {match px py name} [regexp -all -inline {\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)(?:\s+([A-Za-z]\w*))?} $line] {
      if { $px ne "*" } { set x $px }
      if { $py ne "*" } { set y $py }
      if { $name eq "" || ![dict exists $cuts $name] } { continue }
      set edge [expr { $band * $units }]
      if { $x > $left + $edge && $x < $right - $edge && $y > $bottom + $edge && $y < $top - $edge } { continue }
      foreach shape [dict get $cuts $name] {
        lassign $shape layer x0 y0 x1 y1
        if { $layer ni $layers } { continue }
        # a rotated via is covered by the square around its cut
        set reach [expr { max(abs($x0), abs($y0), abs($x1), abs($y1)) }]
        if { [regexp {\s(R90|R270|MX|MY|MXR90|MYR90|R180)\s} $line] } {
          set x0 [expr { -$reach }]
          set y0 [expr { -$reach }]
          set x1 $reach
          set y1 $reach
        }
        dict set found $layer [format "%.4f %.4f %.4f %.4f" [expr { double($x + $x0) / $units }] [expr { double($y + $y0) / $units }] \
          [expr { double($x + $x1) / $units }] [expr { double($y + $y1) / $units }]] 1
      }
    }
  }
  close $file
  if { ![info exists units] || ![info exists left] } { error "$def holds no units or die area" }

  set lines {}
  foreach layer [lsort [dict keys $found]] {
    lappend lines "    LAYER $layer ;"
    foreach box [dict keys [dict get $found $layer]] {
      lappend lines "      RECT $box ;"
    }
  }
  puts "edge cuts: [join [lmap layer [lsort [dict keys $found]] { format "%s %d" $layer [dict size [dict get $found $layer]] }] {, }]"
  return $lines
}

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

  # The view holds no cut layer, so the parent's router put its vias beside the level's own vias
  # near the edge, closer than the cut spacing. The cuts that lie within the edge band on the
  # layers that the parent routes between join the obstructions.
  if { $stage eq "6_route" && [info exists abstract_cut_layers] } {
    set end [lindex [lsearch -all -regexp $written {^\s*END\s*$}] end]
    set obstruction [lsearch -regexp $written {^\s*OBS\s*$}]
    if { $obstruction < 0 || $end < $obstruction } { error "$lef holds no obstructions" }
    set written [concat [lrange $written 0 $end-1] [edge_cuts $results/6_route.def $abstract_edge_detail $abstract_cut_layers] \
      [lrange $written $end end]]
  }

  set file [open $lef w]
  puts -nonewline $file [join $written \n]
  close $file
}
