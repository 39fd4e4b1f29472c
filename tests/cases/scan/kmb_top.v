module kmb_top (core_clk,
    core_rst_n,
    csr_ack,
    csr_req,
    reg_clk,
    reg_rst_n,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 output csr_ack;
 input csr_req;
 input reg_clk;
 input reg_rst_n;
 input scan_en;
 input scan_mode;
 input [9:0] scan_in;
 output [9:0] scan_out;

 wire clknet_0_core_clk;
 wire clknet_0_reg_clk;
 wire clknet_1_reg_clk;
 wire scan_enable;
 wire request_meta;
 wire credit0;
 wire credit1;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;

 BUFx4_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 CKINVDCx5p33_ASAP7_75t_R clkbuf_0_reg_clk (.A(reg_clk),
    .Y(clknet_0_reg_clk));
 INVx2_ASAP7_75t_L clkbuf_1_reg_clk (.A(clknet_0_reg_clk),
    .Y(clknet_1_reg_clk));
 BUFx2_ASAP7_75t_R input1 (.A(scan_en),
    .Y(scan_enable));
 BUFx2_ASAP7_75t_R input2 (.A(scan_in[2]),
    .Y(net1));
 kmb_slice u_slice0 (.core_clk(clknet_0_core_clk),
    .core_rst_n(core_rst_n),
    .ins_credit(credit0),
    .ins_valid(csr_req),
    .scan_en(scan_enable),
    .scan_in({scan_in[3],
    net1,
    scan_in[1:0]}),
    .scan_out(scan_out[3:0]));
 INVx1_ASAP7_75t_R _06_ (.A(net2),
    .Y(scan_out[5]));
 kmb_slice u_slice1 (.core_clk(clknet_0_core_clk),
    .core_rst_n(core_rst_n),
    .ins_credit(credit1),
    .ins_valid(credit0),
    .scan_en(scan_enable),
    .scan_in(scan_in[7:4]),
    .scan_out({scan_out[7],
    scan_out[6],
    net2,
    scan_out[4]}));
 SDFHx1_ASAP7_75t_L \u_sequencer.count_q[0]$_DFF_P_  (.CLK(clknet_0_core_clk),
    .QN(_00_),
    .D(credit1),
    .SE(scan_enable),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_L \u_sequencer.count_q[1]$_DFF_P_  (.CLK(clknet_0_core_clk),
    .QN(_01_),
    .D(_00_),
    .SE(scan_enable),
    .SI(_00_));
 SDFHx1_ASAP7_75t_SL \u_sequencer.count_q[2]$_DFF_P_  (.CLK(clknet_0_core_clk),
    .QN(_02_),
    .D(_01_),
    .SE(scan_enable),
    .SI(_01_));
 BUFx2_ASAP7_75t_R output3 (.A(_02_),
    .Y(scan_out[8]));
 DFFHQNx1_ASAP7_75t_L \u_register_port.u_request_sync.stage1_q[0]$_DFF_P_  (.CLK(clknet_1_reg_clk),
    .QN(request_meta),
    .D(csr_req));
 SDFHx1_ASAP7_75t_L \u_register_port.u_request_sync.stage2_q[0]$_DFF_P_  (.CLK(clknet_1_reg_clk),
    .QN(_03_),
    .D(request_meta),
    .SE(scan_enable),
    .SI(net3));
 BUFx2_ASAP7_75t_R input4 (.A(scan_in[9]),
    .Y(net3));
 SDFHx1_ASAP7_75t_L \u_register_port.ack_q$_DFF_P_  (.CLK(clknet_1_reg_clk),
    .QN(_04_),
    .D(_03_),
    .SE(scan_enable),
    .SI(_03_));
 INVx1_ASAP7_75t_R _07_ (.A(_04_),
    .Y(_05_));
 BUFx2_ASAP7_75t_R output5 (.A(_05_),
    .Y(csr_ack));
 BUFx2_ASAP7_75t_R output6 (.A(_04_),
    .Y(net4));
 BUFx2_ASAP7_75t_R output7 (.A(net4),
    .Y(net5));
 BUFx2_ASAP7_75t_R output8 (.A(net5),
    .Y(scan_out[9]));
endmodule
