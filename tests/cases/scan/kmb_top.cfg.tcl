set scan_clocks {core_clk {8} reg_clk {9}}
set scan_exclude {*stage1_q*}
