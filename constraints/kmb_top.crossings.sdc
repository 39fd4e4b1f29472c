# the request is held until acknowledged and meets only a two-flop synchronizer,
# so one core period bounds it and no hold check applies
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_cells u_register_file.u_request_sync.stage1_q*]
set_false_path -hold -from [get_clocks reg_clk] -to [get_cells u_register_file.u_request_sync.stage1_q*]

# the access fields are held from the request to the acknowledge and are captured
# only after the request has passed its synchronizer, so one core period bounds them
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_cells {u_register_file.write_q* u_register_file.address_q* u_register_file.wdata_q*}]
set_false_path -hold -from [get_clocks reg_clk] -to [get_cells {u_register_file.write_q* u_register_file.address_q* u_register_file.wdata_q*}]

# the acknowledge and the core-ready status meet only two-flop synchronizers in
# the register domain, so one core period bounds them and no hold check applies
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_register_port.u_ack_sync.stage1_q* u_register_port.u_core_ready_sync.stage1_q*}]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {u_register_port.u_ack_sync.stage1_q* u_register_port.u_core_ready_sync.stage1_q*}]

# the read data are held while the acknowledge is high and are captured only after
# the acknowledge has passed its synchronizer, so one core period bounds them
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells u_register_port.rdata_q*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_register_port.rdata_q*]

# each reset input is asynchronous and meets only the first stage of its own
# synchronizer, so one core period bounds it and no hold check applies
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_core_reset_sync.stage1_q*]
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_core_reset_sync.stage1_q*]
set_max_delay 1176 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_cells u_reg_reset_sync.stage1_q*]
set_false_path -hold -from [get_ports reg_rst_n] -to [get_cells u_reg_reset_sync.stage1_q*]
