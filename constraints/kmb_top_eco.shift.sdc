set_units -time ps -capacitance fF

# both clocks at the tester's shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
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

# the shift mode holds scan_en and scan_mode high, so every chain shifts
# and the clock gates pass the clock
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# core_clk ports
set core_inputs [get_ports [concat {vox_valid vox_data* vox_last km_credit*} $core_scan_in]]
set core_outputs [get_ports [concat {vox_ready km_valid* km_data* km_done} $core_scan_out]]
set_input_delay {*}$core_edge -max 4500 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4500 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# reg_clk ports
set reg_inputs [get_ports {csr_req csr_we csr_addr* csr_wdata* scan_in[40]}]
set reg_outputs [get_ports {csr_ack csr_rdata* scan_out[40]}]
set_input_delay {*}$reg_edge -max 4500 $reg_inputs
set_input_delay {*}$reg_edge -min 0 $reg_inputs
set_output_delay {*}$reg_edge -max 4500 $reg_outputs
set_output_delay {*}$reg_edge -min 0 $reg_outputs

source constraints/kmb_top.crossings.sdc
