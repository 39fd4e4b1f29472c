# floorplan
set utilization 0.54
# two rows of slices at this height, with the band and the column, give an outline about twice as wide as tall
set core_height_target 137.16
set core_margin 0.0
set width_step 0.432

# macro columns south to north, and the pair back to back at the outer edge
set west_column {u_bank0 u_table_way0}
set east_column {u_bank1 u_table_way1}
set outer_pair {u_bank2 u_bank3}
set macro_master_pattern {fakeram_.*}
set macro_halo_x 2.0
set macro_halo_y 1.0

# ports on the band edge, west to east
set pin_edge bottom
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_groups {
  ins_*
  out_*
  num_*
  cfg_*
  sts_*
  {core_clk core_rst_n scan_en scan_in* scan_out*}
  xq_out_* xq_in_*
  xr_out_* xr_in_*
  ent_*
}

# scan
set scan_clocks {core_clk {0 1 2 3}}
set scan_enable scan_en
set scan_exclude {*stage1_q*}
set scan_chain_limit 1100

# power grid
set grid_pin_layer M6
set strap_pitch 5.4
set m5_width 0.12
set m5_spacing 0.072
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_offset 0.513

# placement
set port_buffer BUFx4_ASAP7_75t_L
set place_density 0.62
set routing_layers M2-M6
set clock_routing_layers M4-M6
