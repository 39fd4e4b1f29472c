module kmb_insert_queue
  import kmb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        ins_valid,
  input  logic [35:0] ins_data,
  output logic        ins_credit,
  input  logic        take,
  output logic        head_valid,
  output logic [26:0] head_key,
  output logic [7:0]  head_set0,
  output logic [7:0]  head_set1,
  output logic [2:0]  head_brick,
  output logic [2:0]  head_row,
  output logic [2:0]  head_slot
);

  localparam int DEPTH = INSERT_CREDITS;

  logic        port_valid_q;
  logic [35:0] port_data_q;
  logic [35:0] entries_q [DEPTH];
  logic [3:0]  write_pointer_q;
  logic [3:0]  read_pointer_q;
  logic        credit_q;
  logic        head_valid_q;
  logic [26:0] head_key_q;
  logic [7:0]  head_set0_q;
  logic [7:0]  head_set1_q;
  logic [2:0]  head_brick_q;
  logic [2:0]  head_row_q;
  logic [2:0]  head_slot_q;

  logic        queue_empty;
  logic        pop;
  logic [35:0] oldest;
  logic [11:0] xs;
  logic [11:0] ys;
  logic [11:0] zs;
  logic [26:0] oldest_key;
  logic [7:0]  oldest_set0;
  logic [7:0]  oldest_set1;

  // port register
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= ins_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data_q <= ins_data;
  end

  // queue, sized to the sender's credits
  assign queue_empty = write_pointer_q == read_pointer_q;
  assign pop = !queue_empty && (!head_valid_q || take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      credit_q <= 1'b0;
    end else begin
      if (port_valid_q) begin
        write_pointer_q <= write_pointer_q + 4'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 4'd1;
      end
      credit_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid_q) begin
      entries_q[write_pointer_q[2:0]] <= port_data_q;
    end
  end

  // coordinate fields and set hashes of the oldest voxel
  assign oldest = entries_q[read_pointer_q[2:0]];
  assign xs = oldest[11:0];
  assign ys = oldest[23:12];
  assign zs = oldest[35:24];
  assign oldest_key = {zs[11:3], ys[11:3], xs[11:3]};

  kmb_insert_hash #(
    .WAY(0)
  ) u_hash_way0 (
    .key(oldest_key),
    .set(oldest_set0)
  );

  kmb_insert_hash #(
    .WAY(1)
  ) u_hash_way1 (
    .key(oldest_key),
    .set(oldest_set1)
  );

  // head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (pop) begin
      head_valid_q <= 1'b1;
    end else if (take) begin
      head_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_key_q <= oldest_key;
      head_set0_q <= oldest_set0;
      head_set1_q <= oldest_set1;
      head_brick_q <= {zs[2], ys[2], xs[2]};
      head_row_q <= {zs[1], ys[1], xs[1]};
      head_slot_q <= {zs[0], ys[0], xs[0]};
    end
  end

  assign ins_credit = credit_q;
  assign head_valid = head_valid_q;
  assign head_key = head_key_q;
  assign head_set0 = head_set0_q;
  assign head_set1 = head_set1_q;
  assign head_brick = head_brick_q;
  assign head_row = head_row_q;
  assign head_slot = head_slot_q;

endmodule
