set_units -time ps -capacitance fF

# core clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# before the tree, port budgets count from an ideal edge at the registers, as they do
# from the mean arrival after it, because synthesis would otherwise shift them by its
# own estimate of the tree's depth
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 0 [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the functional mode holds scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

# chains 0 to 39 shift on core_clk, chain 40 on reg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# voxel stream
set voxel_inputs [get_ports {vox_valid vox_data* vox_last}]
set voxel_outputs [get_ports vox_ready]
set_input_delay {*}$core_edge -max 588 $voxel_inputs
set_input_delay {*}$core_edge -min 0 $voxel_inputs
set_output_delay {*}$core_edge -max 588 $voxel_outputs
set_output_delay {*}$core_edge -min 0 $voxel_outputs

# kernel-map link, on the east edge
set link_inputs [get_ports km_credit*]
set link_outputs [get_ports {km_valid* km_data* km_done}]
set_input_delay {*}$core_edge -max 647 $link_inputs
set_input_delay {*}$core_edge -min 0 $link_inputs
set_output_delay {*}$core_edge -max 647 $link_outputs
set_output_delay {*}$core_edge -min 0 $link_outputs

# core scan ports
set core_inputs [get_ports $core_scan_in]
set core_outputs [get_ports $core_scan_out]
set_input_delay {*}$core_edge -max 470 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 470 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# register port and register scan ports
set reg_inputs [get_ports {csr_req csr_we csr_addr* csr_wdata* scan_in[40]}]
set reg_outputs [get_ports {csr_ack csr_rdata* scan_out[40]}]
set_input_delay {*}$reg_edge -max 4500 $reg_inputs
set_input_delay {*}$reg_edge -min 0 $reg_inputs
set_output_delay {*}$reg_edge -max 4500 $reg_outputs
set_output_delay {*}$reg_edge -min 0 $reg_outputs

source constraints/kmb_top.crossings.sdc
