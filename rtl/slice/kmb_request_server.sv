module kmb_request_server
  import kmb_pkg::XBAR_CREDITS;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         active,
  input  logic         xq_in_valid,
  input  logic [2:0]   xq_in_src,
  input  logic [34:0]  xq_in_data,
  output logic         xq_in_credit,
  output logic         xr_out_valid,
  output logic [2:0]   xr_out_dest,
  output logic [129:0] xr_out_data,
  input  logic         xr_out_credit,
  output logic         table_read,
  output logic [7:0]   table_set [2],
  input  logic [63:0]  table_rdata [2],
  output logic [3:0]   bank_read,
  output logic [7:0]   bank_address,
  input  logic [127:0] bank_rdata [4]
);

  logic         arrival_q;
  logic [37:0]  arrival_data_q;
  logic [37:0]  buffer_q [2];
  logic         buffer_write_q;
  logic         buffer_read_q;
  logic [1:0]   buffer_count_q;
  logic [37:0]  head;
  logic [1:0]   credits_q;
  logic         credit_q;

  logic         lookup_q;
  logic [2:0]   lookup_src_q;
  logic [1:0]   lookup_tag_q;
  logic [26:0]  lookup_key_q;
  logic [2:0]   lookup_brick_q;
  logic [2:0]   lookup_row_q;

  logic [1:0]   way_hit;
  logic [1:0]   way_held;
  logic [6:0]   way_address [2];

  logic         read_q;
  logic [2:0]   read_src_q;
  logic [1:0]   read_tag_q;
  logic         read_held_q;
  logic [1:0]   read_bank_q;
  logic [7:0]   read_address_q;

  logic         reply_q;
  logic [2:0]   reply_src_q;
  logic [1:0]   reply_tag_q;
  logic         reply_held_q;
  logic [1:0]   reply_bank_q;
  logic         reply_clk;

  // request port and its two-entry buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_q <= 1'b0;
    end else begin
      arrival_q <= xq_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (xq_in_valid) begin
      arrival_data_q <= {xq_in_src, xq_in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_q) begin
      buffer_q[buffer_write_q] <= arrival_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_q <= 1'b0;
      buffer_read_q <= 1'b0;
      buffer_count_q <= '0;
      xq_in_credit <= 1'b0;
    end else begin
      buffer_write_q <= buffer_write_q ^ arrival_q;
      buffer_read_q <= buffer_read_q ^ table_read;
      buffer_count_q <= buffer_count_q + 2'(arrival_q) - 2'(table_read);
      xq_in_credit <= table_read;
    end
  end

  assign head = buffer_q[buffer_read_q];

  // table read
  // The response credit is taken here, so no stage behind the tables ever
  // waits and the read data never need holding.
  assign table_read = active && buffer_count_q != '0 && credits_q != '0;

  kmb_insert_hash #(.WAY(0)) u_set0 (
    .key(head[32:6]),
    .set(table_set[0])
  );

  kmb_insert_hash #(.WAY(1)) u_set1 (
    .key(head[32:6]),
    .set(table_set[1])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_q <= 1'b0;
      credit_q <= 1'b0;
      credits_q <= 2'(XBAR_CREDITS);
    end else begin
      lookup_q <= table_read;
      credit_q <= xr_out_credit;
      credits_q <= credits_q + 2'(credit_q) - 2'(table_read);
    end
  end

  always_ff @(posedge clk) begin
    if (table_read) begin
      lookup_src_q <= head[37:35];
      lookup_tag_q <= head[34:33];
      lookup_key_q <= head[32:6];
      lookup_brick_q <= head[5:3];
      lookup_row_q <= head[2:0];
    end
  end

  // key compare and brick address, both ways side by side
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [7:0] mask;
      mask = table_rdata[w][35:28];
      way_hit[w] = table_rdata[w][27] && table_rdata[w][26:0] == lookup_key_q;
      way_held[w] = mask[lookup_brick_q];
      way_address[w] = table_rdata[w][42:36];
      for (int k = 0; k < 7; k++) begin
        if (3'(k) < lookup_brick_q) begin
          way_address[w] = way_address[w] + 7'(mask[k]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= lookup_q;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_q) begin
      read_src_q <= lookup_src_q;
      read_tag_q <= lookup_tag_q;
      read_held_q <= (way_hit[0] && way_held[0]) || (!way_hit[0] && way_hit[1] && way_held[1]);
      read_bank_q <= lookup_row_q[1:0];
      read_address_q <= {way_hit[0] ? way_address[0] : way_address[1], lookup_row_q[2]};
    end
  end

  // bank read
  always_comb begin
    bank_read = '0;
    bank_read[read_bank_q] = read_q && read_held_q;
  end

  assign bank_address = read_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_q <= 1'b0;
    end else begin
      reply_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      reply_src_q <= read_src_q;
      reply_tag_q <= read_tag_q;
      reply_held_q <= read_held_q;
      reply_bank_q <= read_bank_q;
    end
  end

  // response port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xr_out_valid <= 1'b0;
    end else begin
      xr_out_valid <= reply_q;
    end
  end

  kmb_clock_gate u_reply_gate (
    .clk(clk),
    .enable(reply_q),
    .test_enable(scan_en),
    .gated_clk(reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    xr_out_dest <= reply_src_q;
    xr_out_data <= {reply_tag_q, reply_held_q ? bank_rdata[reply_bank_q] : {128{1'b1}}};
  end

endmodule
