module kmb_clear_engine (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       busy,
  output logic [7:0] address,
  output logic       done
);

  logic       busy_q;
  logic [7:0] address_q;
  logic       done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      address_q <= '0;
      done_q <= 1'b0;
    end else begin
      done_q <= busy_q && address_q == 8'd255;
      if (start) begin
        busy_q <= 1'b1;
        address_q <= '0;
      end else if (busy_q) begin
        busy_q <= address_q != 8'd255;
        address_q <= address_q + 8'd1;
      end
    end
  end

  assign busy = busy_q;
  assign address = address_q;
  assign done = done_q;

endmodule
