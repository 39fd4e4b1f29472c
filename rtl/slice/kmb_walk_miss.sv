module kmb_walk_miss
  import kmb_pkg::XBAR_CREDITS;
#(
  parameter int PORTS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic [PORTS-1:0] request,
  input  logic [32:0]  port_tag [PORTS],
  input  logic [2:0]   port_owner [PORTS],
  output logic         waiting,
  output logic         fill_valid,
  output logic [32:0]  fill_tag,
  output logic [127:0] fill_row,
  output logic         xq_out_valid,
  output logic [2:0]   xq_out_dest,
  output logic [34:0]  xq_out_data,
  input  logic         xq_out_credit,
  input  logic         xr_in_valid,
  input  logic [129:0] xr_in_data,
  output logic         xr_in_credit
);

  localparam int TAG_BITS = PORTS > 2 ? 2 : 1;

  logic [PORTS-1:0] requested_q;
  logic [PORTS-1:0] candidate;
  logic [1:0]       pick;
  logic [2:0]       pick_owner;
  logic [32:0]      pick_tag;
  logic             fire;
  logic [TAG_BITS-1:0] request_port_q;
  logic [32:0]      request_row_q;
  logic [1:0]       credits_q;
  logic             credit_q;
  logic             response_q;
  logic             response_clk;
  logic [129:0]     response_data_q;
  logic [1:0]       fill_port;

  // one request a missing row, lowest port first
  assign candidate = request & ~requested_q;

  always_comb begin
    pick = '0;
    pick_owner = port_owner[0];
    pick_tag = port_tag[0];
    for (int i = PORTS - 1; i >= 0; i--) begin
      if (candidate[i]) begin
        pick = 2'(i);
        pick_owner = port_owner[i];
        pick_tag = port_tag[i];
      end
    end
  end

  assign fire = candidate != '0 && credits_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xq_out_valid <= 1'b0;
      credit_q <= 1'b0;
      credits_q <= 2'(XBAR_CREDITS);
    end else begin
      xq_out_valid <= fire;
      credit_q <= xq_out_credit;
      credits_q <= credits_q + 2'(credit_q) - 2'(fire);
    end
  end

  // the request tag is the port, so two ports need one bit of it
  always_ff @(posedge clk) begin
    if (fire) begin
      xq_out_dest <= pick_owner;
      request_port_q <= TAG_BITS'(pick);
      request_row_q <= pick_tag;
    end
  end

  assign xq_out_data = {2'(request_port_q), request_row_q};

  // A port whose row is evicted by another port's fill before the window
  // moves on asks again, so its mark drops with its own fill.
  always_ff @(posedge clk) begin
    if (!rst_n || advance) begin
      requested_q <= '0;
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        if (fire && pick == 2'(i)) begin
          requested_q[i] <= 1'b1;
        end else if (fill_valid && fill_port == 2'(i)) begin
          requested_q[i] <= 1'b0;
        end
      end
    end
  end

  assign waiting = requested_q != '0;

  // responses are filled in the cycle after arrival and never held back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_q <= 1'b0;
      xr_in_credit <= 1'b0;
    end else begin
      response_q <= xr_in_valid;
      xr_in_credit <= response_q;
    end
  end

  kmb_clock_gate u_response_gate (
    .clk(clk),
    .enable(xr_in_valid),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data_q <= xr_in_data;
  end

  assign fill_valid = response_q;
  assign fill_port = response_data_q[129:128];
  assign fill_row = response_data_q[127:0];

  always_comb begin
    fill_tag = port_tag[0];
    for (int i = 1; i < PORTS; i++) begin
      if (fill_port == 2'(i)) begin
        fill_tag = port_tag[i];
      end
    end
  end

endmodule
