set_units -time ps -capacitance fF

# core clock, at the tester's shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# before the tree, port budgets count from an ideal edge at the registers, as they do
# from the mean arrival after it, because synthesis would otherwise shift them by its
# own estimate of the tree's depth
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 0 [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the fakeram views are typical only, so their delays and checks carry a 10% derate
set rams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $rams
set_timing_derate -cell_delay -late 1.10 $rams
set_timing_derate -cell_check -late 1.10 $rams

# the shift mode holds scan_en high, so every chain shifts and the clock gates pass the clock
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# every port but the clock and the scan enable
set inputs [get_ports {core_rst_n scan_in* ins_valid ins_data* num_* xq_out_credit xq_in_valid xq_in_src* xq_in_data* xr_out_credit xr_in_valid xr_in_data* ent_credit cfg_*}]
set outputs [get_ports {scan_out* ins_credit out_* xq_out_valid xq_out_dest* xq_out_data* xq_in_credit xr_out_valid xr_out_dest* xr_out_data* xr_in_credit ent_valid ent_data* sts_*}]
set_input_delay {*}$core_edge -max 4500 $inputs
set_input_delay {*}$core_edge -min 0 $inputs
set_output_delay {*}$core_edge -max 4500 $outputs
set_output_delay {*}$core_edge -min 0 $outputs
