module kmb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // the raw reset is sampled like data, so every flip-flop behind it is
  // synchronously reset and the kit's scan flops, which have no reset pin, serve
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_in_n;
    stage2_q <= stage1_q;
  end

  assign rst_out_n = stage2_q;

endmodule
