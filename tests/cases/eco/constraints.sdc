###############################################################################
# Created by write_sdc
###############################################################################
current_design kmb_top
create_clock -name core_clk -period 1176.0000 [get_ports {core_clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_link.valid_q/CLK}] [get_ports {km_credit[0]}]
set_input_delay 647.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_link.valid_q/CLK}] [get_ports {km_credit[0]}]
set_input_delay 470.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {scan_en}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_link.valid_q/CLK}] [get_ports {km_valid[0]}]
set_output_delay 647.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_link.valid_q/CLK}] [get_ports {km_valid[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_link.valid_q/CLK}] [get_ports {km_data[0]}]
set_output_delay 647.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_link.valid_q/CLK}] [get_ports {km_data[0]}]
set_load -pin_load 4.0000 [get_ports {km_data[0]}]
