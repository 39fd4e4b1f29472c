module kmb_top (core_clk, scan_en, vox_valid, vox_ready);
  input core_clk;
  input scan_en;
  input vox_valid;
  output vox_ready;
  wire [7:0] ready;

  kmb_slice u_slice0 (.core_clk(core_clk), .scan_en(scan_en), .ins_valid(vox_valid), .out_valid(ready[0]));
  kmb_slice u_slice1 (.core_clk(core_clk), .scan_en(scan_en), .ins_valid(vox_valid), .out_valid(ready[1]));
  kmb_slice u_slice2 (.core_clk(core_clk), .scan_en(scan_en), .ins_valid(vox_valid), .out_valid(ready[2]));
  kmb_slice u_slice3 (.core_clk(core_clk), .scan_en(scan_en), .ins_valid(vox_valid), .out_valid(ready[3]));
  kmb_slice u_slice4 (.core_clk(core_clk), .scan_en(scan_en), .ins_valid(vox_valid), .out_valid(ready[4]));
  kmb_slice u_slice5 (.core_clk(core_clk), .scan_en(scan_en), .ins_valid(vox_valid), .out_valid(ready[5]));
  kmb_slice u_slice6 (.core_clk(core_clk), .scan_en(scan_en), .ins_valid(vox_valid), .out_valid(ready[6]));
  kmb_slice u_slice7 (.core_clk(core_clk), .scan_en(scan_en), .ins_valid(vox_valid), .out_valid(ready[7]));
  kmb_reduce u_reduce (.ready(ready), .all(vox_ready));
endmodule

module kmb_reduce (ready, all);
  input [7:0] ready;
  output all;
  wire low;
  wire high;
  wire both;

  AND4x1_ASAP7_75t_SL u_low (.A(ready[0]), .B(ready[1]), .C(ready[2]), .D(ready[3]), .Y(low));
  AND4x1_ASAP7_75t_L u_high (.A(ready[4]), .B(ready[5]), .C(ready[6]), .D(ready[7]), .Y(high));
  AND2x2_ASAP7_75t_L u_all (.A(low), .B(high), .Y(both));
  BUFx2_ASAP7_75t_R u_out (.A(both), .Y(all));
endmodule

module kmb_slice (core_clk, scan_en, ins_valid, out_valid);
  input core_clk;
  input scan_en;
  input ins_valid;
  output out_valid;
endmodule
