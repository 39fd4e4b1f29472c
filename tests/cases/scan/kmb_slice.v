module kmb_slice (core_clk,
    core_rst_n,
    ins_credit,
    ins_valid,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 output ins_credit;
 input ins_valid;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire clknet_0_core_clk;
 wire clknet_1_core_clk;
 wire gated_clk;
 wire gate_enable;
 wire scan_enable;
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
 wire _06_;
 wire _07_;
 wire _08_;
 wire _09_;
 wire _10_;
 wire _11_;
 wire _12_;
 wire _13_;

 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_0 ();
 BUFx4_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 BUFx2_ASAP7_75t_R clkbuf_1_core_clk (.A(clknet_0_core_clk),
    .Y(clknet_1_core_clk));
 BUFx2_ASAP7_75t_R input1 (.A(scan_en),
    .Y(scan_enable));
 AND2x2_ASAP7_75t_SL _14_ (.A(ins_valid),
    .B(core_rst_n),
    .Y(gate_enable));
 ICGx1_ASAP7_75t_R \u_walk.u_gate.u_icg  (.CLK(clknet_1_core_clk),
    .ENA(gate_enable),
    .SE(scan_enable),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_R input2 (.A(scan_in[0]),
    .Y(net1));
 SDFHx1_ASAP7_75t_L \u_insert.count_q[0]$_DFF_P_  (.CLK(clknet_1_core_clk),
    .QN(_00_),
    .D(ins_valid),
    .SE(scan_enable),
    .SI(net1));
 SDFHx1_ASAP7_75t_L \u_insert.count_q[1]$_DFF_P_  (.CLK(clknet_1_core_clk),
    .QN(_01_),
    .D(_00_),
    .SE(scan_enable),
    .SI(_00_));
 HB1xp67_ASAP7_75t_R hold1 (.A(_01_),
    .Y(net2));
 SDFHx2_ASAP7_75t_L \u_insert.count_q[2]$_DFF_P_  (.CLK(clknet_1_core_clk),
    .QN(_02_),
    .D(_01_),
    .SE(scan_enable),
    .SI(net2));
 SDFHx1_ASAP7_75t_R \u_insert.count_q[3]$_DFF_P_  (.CLK(clknet_1_core_clk),
    .QN(_03_),
    .D(_02_),
    .SE(scan_enable),
    .SI(_02_));
 SDFHx1_ASAP7_75t_SL \u_insert.count_q[4]$_DFF_P_  (.CLK(clknet_0_core_clk),
    .QN(_04_),
    .D(_03_),
    .SE(scan_enable),
    .SI(_03_));
 BUFx2_ASAP7_75t_R output3 (.A(_04_),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \u_walk.state_q[0]$_DFF_P_  (.CLK(clknet_1_core_clk),
    .QN(_05_),
    .D(core_rst_n),
    .SE(scan_enable),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_SL _15_ (.A(_05_),
    .Y(net3));
 SDFHx1_ASAP7_75t_L \u_walk.state_q[1]$_DFF_P_  (.CLK(clknet_1_core_clk),
    .QN(_06_),
    .D(_05_),
    .SE(scan_enable),
    .SI(net3));
 BUFx2_ASAP7_75t_R output4 (.A(_06_),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L \u_walk.row_q[0]$_DFFE_PP_  (.CLK(gated_clk),
    .QN(_07_),
    .D(_06_),
    .SE(scan_enable),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \u_walk.row_q[1]$_DFFE_PP_  (.CLK(gated_clk),
    .QN(_08_),
    .D(_07_),
    .SE(scan_enable),
    .SI(_07_));
 SDFHx1_ASAP7_75t_L \u_walk.row_q[2]$_DFFE_PP_  (.CLK(gated_clk),
    .QN(_09_),
    .D(_08_),
    .SE(scan_enable),
    .SI(_08_));
 SDFHx1_ASAP7_75t_L \u_walk.row_q[3]$_DFFE_PP_  (.CLK(gated_clk),
    .QN(_10_),
    .D(_09_),
    .SE(scan_enable),
    .SI(_09_));
 BUFx2_ASAP7_75t_R output5 (.A(_10_),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R input6 (.A(scan_in[3]),
    .Y(net4));
 SDFHx1_ASAP7_75t_L credit_q$_DFF_P_ (.CLK(clknet_1_core_clk),
    .QN(_11_),
    .D(_13_),
    .SE(scan_enable),
    .SI(net4));
 NAND2x1_ASAP7_75t_R _16_ (.A(_04_),
    .B(_10_),
    .Y(_13_));
 INVx1_ASAP7_75t_R _17_ (.A(_11_),
    .Y(_12_));
 BUFx2_ASAP7_75t_R output7 (.A(_12_),
    .Y(ins_credit));
 BUFx2_ASAP7_75t_R output8 (.A(_11_),
    .Y(net5));
 BUFx2_ASAP7_75t_R output9 (.A(net5),
    .Y(scan_out[3]));
endmodule
