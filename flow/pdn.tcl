source $::env(FLOW_DIR)/setup.tcl

load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if { $level eq "kmb_slice" } {

  # rails and straps, pinned on the top layer for the parent
  define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset $m6_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # The memories' supply pins run on M4 under the core's M5 straps.
  define_pdn_grid -name memories -macro -cells $macro_master_pattern -voltage_domains CORE \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
  add_pdn_connect -grid memories -layers {M4 M5}

} elseif { $level eq "kmb_top" } {

  # rails and straps for the band and the column, the M7 straps and the M8 and M9 mesh everywhere
  define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset $m6_offset
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr { $m7_pitch / 4 }]
  add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
  add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Cut pitches keep the stacked cuts above M6 apart as the kit's rules ask.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

  # each slice's M6 pins meet the M7 straps
  define_pdn_grid -name slices -macro -cells {kmb_slice} -voltage_domains CORE \
    -halo [list $slice_halo_x $slice_halo_y $slice_halo_x $slice_halo_y]
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

} else {
  error "no power grid for $level"
}

pdngen

# Straps that end on the die edge come out as pin shapes of their own layer.
# The parent joins the grid only on its pin layer, so the pins keep that layer alone.
foreach net { VDD VSS } {
  foreach bterm [[[db_block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] eq $grid_pin_layer } {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if { [llength $kept] == [llength [$bpin getBoxes]] } { continue }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      if { ![llength $kept] } { continue }
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $kept { odb::dbBox_create $bpin {*}$shape }
      $bpin setPlacementStatus $status
    }
  }
}

save_stage 3_pdn
