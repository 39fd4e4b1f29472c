source $::env(FLOW_DIR)/setup.tcl

read_physical
read_libraries
read_verilog $results/1_synth.v
link_design $level
source $::env(LAYOUT_SETTINGS)
read_sdc $::env(SDC_FUNC)
set_wire_values

set site asap7sc7p5t
set site_width 0.054
set row_height 0.27

proc snap { value step } {
  return [expr { floor($value / $step + 1e-6) * $step }]
}

proc snap_up { value step } {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}

# A macro is named by its wrapper instance, wherever that stands in the hierarchy.
proc find_macro { name } {
  set found {}
  foreach inst [macros] {
    if { [regexp "(^|\[./\])${name}(\$|\[./\])" [$inst getName]] } { lappend found $inst }
  }
  if { [llength $found] != 1 } { error "[llength $found] macros match $name" }
  return [lindex $found 0]
}

proc macro_width { name } { return [microns [[[find_macro $name] getMaster] getWidth]] }
proc macro_height { name } { return [microns [[[find_macro $name] getMaster] getHeight]] }

proc members { patterns exclude } {
  set found {}
  foreach inst [[db_block] getInsts] {
    set wanted 0
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } { set wanted 1 }
    }
    foreach pattern $exclude {
      if { [string match $pattern [$inst getName]] } { set wanted 0 }
    }
    if { $wanted } { lappend found $inst }
  }
  if { ![llength $found] } { error "no instance matches $patterns" }
  return $found
}

proc area_of { insts } {
  set area 0.0
  foreach inst $insts {
    set area [expr { $area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]] }]
  }
  return $area
}

# the register right behind each port, through buffers and inverters
proc port_registers { patterns } {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set net [[[db_block] findBTerm [get_full_name $port]] getNet]
      if { $net eq "NULL" } { continue }
      set input [expr { [get_property $port direction] eq "input" }]
      set pending [list $net]
      while { [llength $pending] } {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
          if { [$iterm isOutputSignal] == $input } { continue }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if { [string match DFF* $master] } {
            lappend found $inst
          } elseif { [string match BUF* $master] || [string match INV* $master] } {
            lappend pending [[$inst findITerm [expr { $input ? "Y" : "A" }]] getNet]
          }
        }
      }
    }
  }
  if { ![llength $found] } { error "no register behind the ports $patterns" }
  return [lsort -unique $found]
}

# The registers and clock gates of a region draw their logic after them.
proc make_region { name box insts } {
  set region [odb::dbRegion_create [db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
}

proc place_at { name x y orientation } {
  set inst [find_macro $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set macro_area [area_of [macros]]
set cell_area [expr { [area_of [[db_block] getInsts]] - $macro_area }]

if { $level eq "kmb_slice" } {

  # The outline sets the height, never below the macro columns, and the starting utilization sets the width.
  set column_height 0.0
  foreach name $west_column {
    set column_height [expr { $column_height + [snap_up [macro_height $name] $row_height] }]
  }
  set core_height [snap_up [expr { max($column_height, $core_height_target) }] $row_height]
  set core_width [snap_up [expr { ($cell_area + $macro_area) / ($utilization * $core_height) }] $width_step]
  set core [list $core_margin $core_margin [expr { $core_margin + $core_width }] [expr { $core_margin + $core_height }]]
  set die [list 0 0 [expr { 2 * $core_margin + $core_width }] [expr { 2 * $core_margin + $core_height }]]
  initialize_floorplan -die_area $die -core_area $core -site $site
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  lassign $core core_left core_bottom core_right core_top

  # Column macros face their pins, on the left edge of the master, toward the cells.
  set y $core_bottom
  foreach name $west_column {
    place_at $name $core_left $y MY
    set y [snap_up [snap_up [expr { $y + [macro_height $name] }] $row_height] $macro_pin_step]
  }
  set y $core_bottom
  foreach name $east_column {
    place_at $name [snap [expr { $core_right - [macro_width $name] }] $site_width] $y R0
    set y [snap_up [snap_up [expr { $y + [macro_height $name] }] $row_height] $macro_pin_step]
  }

  # The outer pair stands back to back, pins facing out, in the middle of the outer edge.
  lassign $outer_pair west_name east_name
  set middle [snap [expr { ($core_left + $core_right) / 2 }] $site_width]
  set y [snap [expr { $core_top - [macro_height $west_name] }] $macro_pin_step]
  place_at $west_name [snap [expr { $middle - [macro_width $west_name] - $pair_gap }] $site_width] $y R0
  place_at $east_name $middle $y MY

  # Port groups share the band edge between the column halos in proportion to their size. Each
  # gets a few slots more, because the gaps left for the straps below cut small groups most.
  set first [expr { $core_left + [macro_width [lindex $west_column 0]] + $macro_halo_x }]
  set last [expr { $core_right - [macro_width [lindex $east_column 0]] - $macro_halo_x }]
  set groups {}
  set total 0
  foreach patterns $pin_groups {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    if { ![llength $names] } { error "pin group $patterns matches no port" }
    lappend groups $names
    incr total [llength $names]
  }
  if { $total != [llength [get_ports *]] } {
    error "pin groups hold $total of [llength [get_ports *]] ports"
  }
  set weight [expr { $total + [llength $groups] * $pin_group_reserve }]
  set start $first
  foreach names $groups {
    set end [expr { $start + ($last - $first) * ([llength $names] + $pin_group_reserve) / $weight }]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $pin_edge $start $end]
    set start $end
  }
  # The core reaches the band edge, so the grid's M5 straps end among the pins and would hem them in.
  set excluded {}
  set strap_span [expr { 2 * $m5_width + $m5_spacing }]
  for { set x [expr { $core_left + $m5_offset }] } { $x < $core_right } { set x [expr { $x + $m5_pitch }] } {
    lappend excluded -exclude [format "%s:%.3f-%.3f" $pin_edge [expr { $x - $strap_clearance }] [expr { $x + $strap_span + $strap_clearance }]]
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing -min_distance_in_tracks \
    {*}$excluded

} elseif { $level eq "kmb_top" } {

  # Slices stand on a 0.432 um step, so that their M3 and M5 pins meet the parent's tracks.
  set step 0.432
  set slice_width [macro_width [lindex $upper_row 0]]
  set slice_height [macro_height [lindex $upper_row 0]]
  set core_left [snap $edge_margin_x $step]
  set core_bottom [snap $edge_margin_y $row_height]
  set x $core_left
  set columns {}
  foreach channel [concat $channels 0] {
    lappend columns $x
    set x [expr { $x + [snap_up $slice_width $step] + [snap $channel $step] }]
  }
  set column_left [snap_up [expr { [lindex $columns end] + $slice_width + $slice_halo_x }] $site_width]
  set core_right [snap_up [expr { $column_left + $column_width }] $site_width]
  set upper_y [snap_up [expr { $core_bottom + $slice_height + $band_height }] $row_height]
  set core_top [snap_up [expr { $upper_y + $slice_height }] $row_height]
  set die_right [expr { $core_right + $edge_margin_x }]
  set die_top [expr { $core_top + $edge_margin_y }]
  initialize_floorplan -die_area [list 0 0 $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top] -site $site
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

  # The lower row is mirrored, so that every slice faces the band with its ports.
  foreach name $upper_row x $columns {
    place_at $name $x $upper_y R0
  }
  foreach name $lower_row x $columns {
    place_at $name $x $core_bottom MX
  }

  # The camera PLL keeps out cells and wires at the south-east corner.
  set pll [list [expr { $die_right - $pll_size }] 0 $die_right $pll_size]
  create_blockage -region $pll
  lassign [lmap value $pll { dbu $value }] pll_left pll_bottom pll_right pll_top
  foreach row [[db_block] getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $pll_bottom || [$box yMin] >= $pll_top || [$box xMax] <= $pll_left } { continue }
    lassign [$row getOrigin] x y
    set spacing [$row getSpacing]
    set sites [expr { ($pll_left - $x) / $spacing }]
    set cut [list [db_block] [$row getName] [$row getSite] $x $y [$row getOrient] HORIZONTAL $sites $spacing]
    odb::dbRow_destroy $row
    odb::dbRow_create {*}$cut
  }
  foreach layer [[[::ord::get_db] getTech] getLayers] {
    if { [$layer getType] eq "ROUTING" } {
      odb::dbObstruction_create [db_block] $layer {*}[lmap value $pll { dbu $value }]
    }
  }

  set band_bottom [expr { $core_bottom + $slice_height + $slice_halo_y }]
  set band_top [expr { $upper_y - $slice_halo_y }]

  # The link's output bank stands in a strip along the north edge of the column, under the kernel-map pins.
  set bank_bottom [snap [expr { $core_top - $output_bank_depth }] $row_height]
  make_region output_bank [list $column_left $bank_bottom $core_right $core_top] [members $output_bank {}]

  # Each port's register stands behind its pin: the voxel interface's along the west edge of
  # the band, the link's credit registers in the output bank, and the register port's at the
  # mouth of the south channel, since the channel itself holds no rows.
  make_region voxel_ports [list $core_left $band_bottom [expr { $core_left + $port_register_depth }] $band_top] \
    [port_registers $voxel_ports]
  set bank [lindex [[[db_block] findRegion output_bank] getGroups] 0]
  foreach inst [port_registers $link_input_ports] { $bank addInst $inst }
  set south_left [expr { [lindex $columns $south_channel] + $slice_width }]
  set south_right [lindex $columns [expr { $south_channel + 1 }]]
  set channel_middle [expr { ($south_left + $south_right) / 2 }]
  make_region register_ports [list [expr { $channel_middle - $port_register_width / 2 }] $band_bottom \
    [expr { $channel_middle + $port_register_width / 2 }] [expr { $band_bottom + $port_register_depth }]] \
    [port_registers $register_ports]

  # The core reset leaves its synchronizer in the middle of the band, which halves its reach.
  set middle [expr { ($core_left + $core_right) / 2 }]
  set reset_box [list [expr { $middle - $reset_region_width / 2 }] $band_bottom [expr { $middle + $reset_region_width / 2 }] $band_top]
  make_region core_reset $reset_box [members $core_reset_sync {}]

  # ports
  set placed 0
  foreach { patterns region } [list \
    $west_pins [format "left:%.3f-%.3f" $band_bottom $band_top] \
    $north_pins [format "top:%.3f-%.3f" $column_left $core_right] \
    $south_pins [format "bottom:%.3f-%.3f" $south_left $south_right]] {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    if { ![llength $names] } { error "pins $patterns match no port" }
    set_io_pin_constraint -pin_names $names -region $region
    incr placed [llength $names]
  }
  if { $placed != [llength [get_ports *]] } {
    error "pin regions hold $placed of [llength [get_ports *]] ports"
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

  set macro_halo_x $slice_halo_x
  set macro_halo_y $slice_halo_y

} else {
  error "no floorplan for $level"
}

# taps, with rows cut around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source $::env(FLOW_DIR)/scan_swap.tcl

set report [open $results/2_floorplan.rpt w]
puts $report [format "die %.3f x %.3f um" [microns [[[db_block] getDieArea] dx]] [microns [[[db_block] getDieArea] dy]]]
puts $report [format "core %.3f x %.3f um" [microns [[[db_block] getCoreArea] dx]] [microns [[[db_block] getCoreArea] dy]]]
puts $report [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $report [format "starting utilization %.3f" [expr { ($cell_area + $macro_area) / ([microns [[[db_block] getCoreArea] dx]] * [microns [[[db_block] getCoreArea] dy]]) }]]
foreach inst [macros] {
  puts $report [format "%s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]] [$inst getOrient]]
}
puts $report "scan flops $scan_swapped, left out $scan_left_out"
foreach region [[db_block] getRegions] {
  set box [lindex [$region getBoundaries] 0]
  puts $report [format "region %s %.3f %.3f %.3f %.3f, %d members" [$region getName] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]] [llength [[lindex [$region getGroups] 0] getInsts]]]
}
close $report

save_stage 2_floorplan
