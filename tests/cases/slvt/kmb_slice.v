module kmb_slice (core_clk, scan_en, ins_valid, out_valid);
  input core_clk;
  input scan_en;
  input ins_valid;
  output out_valid;
  wire n1;
  wire n2;
  wire \u_walk/state_q ;
  wire [7:0] rd;

  BUFx2_ASAP7_75t_L u_inbuf (.A(ins_valid), .Y(n1));
  NAND2xp33_ASAP7_75t_SL u_nand (.A(n1), .B(\u_walk/state_q ), .Y(n2));
  INVx1_ASAP7_75t_R u_inv (.A(n2), .Y(out_valid));
  SDFHx1_ASAP7_75t_L \u_walk/state_q_reg (.CLK(core_clk), .D(n2), .SE(scan_en), .SI(1'b0), .QN(\u_walk/state_q ));
  AND2x2_ASAP7_75t_L u_and0 (.A(n1), .B(n2), .Y()), u_and1 (.A(n2), .B(n1), .Y());
  OR2x2_ASAP7_75t_R u_or (.A(n1), .B(n2), .Y());
  HB1xp67_ASAP7_75t_L u_hold (.A(n1), .Y());
  XOR2xp5_ASAP7_75t_L u_xor (.A(n1), .B(n2), .Y());
  TAPCELL_ASAP7_75t_R TAP_0 ();
  TAPCELL_ASAP7_75t_R TAP_1 ();
  fakeram_256x64 \u_table_way0/u_ram (.clk(core_clk), .ce_in(n1), .we_in(n2), .addr_in(8'h00), .wd_in(64'd0), .rd_out());
  assign rd = 8'b0;
endmodule
