module kmb_insert_brick (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        take,
  input  logic [2:0]  head_brick,
  input  logic [2:0]  head_row,
  input  logic [2:0]  head_slot,
  input  logic        open_dropped,
  input  logic [7:0]  open_mask,
  input  logic [6:0]  open_base,
  output logic        allocate,
  output logic        store_full,
  output logic [6:0]  next_base,
  output logic        out_valid,
  output logic [1:0]  out_code,
  output logic        push_valid,
  output logic [12:0] push_position
);

  localparam logic [1:0] ACCEPTED = 2'd0;
  localparam logic [1:0] DROPPED_WAY = 2'd1;
  localparam logic [1:0] DROPPED_BRICK = 2'd2;

  logic [7:0]  pointer_q;
  logic        out_valid_q;
  logic [1:0]  out_code_q;
  logic        push_valid_q;
  logic [12:0] push_position_q;

  logic        brick_held;
  logic [1:0]  code;
  logic [2:0]  bricks_below;
  logic [6:0]  brick_address;

  assign brick_held = open_mask[head_brick];
  assign store_full = pointer_q[7];
  assign allocate = take && !open_dropped && !brick_held && !store_full;

  always_comb begin
    if (open_dropped) begin
      code = DROPPED_WAY;
    end else if (!brick_held && store_full) begin
      code = DROPPED_BRICK;
    end else begin
      code = ACCEPTED;
    end
  end

  // a new brick counts no mask bit above it, so the sum also gives its address
  always_comb begin
    bricks_below = '0;
    for (int b = 0; b < 7; b++) begin
      if (b < int'(head_brick)) begin
        bricks_below = bricks_below + 3'(open_mask[b]);
      end
    end
  end

  assign brick_address = open_base + 7'(bricks_below);

  // brick pointer, restarted for every layer
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pointer_q <= '0;
    end else if (allocate) begin
      pointer_q <= pointer_q + 8'd1;
    end
  end

  // outcome and number queue entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_code_q <= ACCEPTED;
      push_valid_q <= 1'b0;
    end else begin
      out_valid_q <= take;
      out_code_q <= code;
      push_valid_q <= take && code == ACCEPTED;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      push_position_q <= {brick_address, head_row, head_slot};
    end
  end

  assign next_base = pointer_q[6:0];
  assign out_valid = out_valid_q;
  assign out_code = out_code_q;
  assign push_valid = push_valid_q;
  assign push_position = push_position_q;

endmodule
