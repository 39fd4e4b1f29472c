set scan_clocks {core_clk {0 1 2 3}}
set scan_exclude {*stage1_q*}
