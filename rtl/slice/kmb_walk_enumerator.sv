module kmb_walk_enumerator
  import kmb_pkg::NO_INDEX;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         walk_start,
  input  logic         table_busy,
  output logic         table_read,
  output logic [7:0]   table_set,
  input  logic [63:0]  table_rdata [2],
  input  logic [3:0]   bank_busy,
  output logic         bank_read,
  output logic [1:0]   bank_index,
  output logic [7:0]   bank_address,
  input  logic [127:0] bank_rdata [4],
  output logic         voxel_valid,
  output logic [15:0]  voxel_index,
  output logic [11:0]  voxel_x,
  output logic [11:0]  voxel_y,
  output logic [11:0]  voxel_z,
  output logic [6:0]   voxel_base,
  output logic [7:0]   voxel_mask,
  input  logic         voxel_take,
  output logic         idle
);

  localparam int BLOCKS = 4;

  logic         scanning_q;
  logic [7:0]   scan_set_q;
  logic         scan_pending_q;
  logic [1:0]   found;
  logic [41:0]  way_block [2];

  logic [41:0]  block_q [BLOCKS];
  logic [1:0]   block_write_q;
  logic [1:0]   block_read_q;
  logic [2:0]   block_count_q;
  logic [1:0]   block_push;
  logic         block_pop;
  logic [41:0]  block_head;

  logic         open_q;
  logic [26:0]  open_key_q;
  logic [6:0]   open_base_q;
  logic [7:0]   open_mask_q;
  logic [7:0]   remaining_q;
  logic [6:0]   brick_pointer_q;
  logic [2:0]   row_q;
  logic [2:0]   brick;
  logic [7:0]   remaining_next;
  logic         closing;

  logic         fetch_q;
  logic [1:0]   fetch_bank_q;
  logic [47:0]  fetch_place_q;
  logic [127:0] fetch_word;
  logic [7:0]   occupied;
  logic         capture;

  logic [127:0] row_data_q [2];
  logic [7:0]   row_occupied_q [2];
  logic [47:0]  row_place_q [2];
  logic         row_write_q;
  logic         row_read_q;
  logic [1:0]   row_count_q;
  logic [2:0]   slot;
  logic [7:0]   head_left;
  logic         emit;
  logic         row_pop;
  logic [47:0]  place;
  logic [66:0]  voxel;

  logic [66:0]  voxel_q [2];
  logic         voxel_write_q;
  logic         voxel_read_q;
  logic [1:0]   voxel_count_q;

  // table scan, one set a cycle while the block queue has room for two
  assign table_read = scanning_q && !table_busy && (block_count_q + {1'b0, scan_pending_q, 1'b0}) <= 3'd2;
  assign table_set = scan_set_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning_q <= 1'b0;
      scan_set_q <= '0;
      scan_pending_q <= 1'b0;
    end else begin
      scan_pending_q <= table_read;
      if (walk_start) begin
        scanning_q <= 1'b1;
        scan_set_q <= '0;
      end else if (table_read) begin
        scanning_q <= scan_set_q != 8'hff;
        scan_set_q <= scan_set_q + 8'd1;
      end
    end
  end

  // blocks found, way 0 first
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      found[w] = scan_pending_q && table_rdata[w][27] && table_rdata[w][35:28] != '0;
      way_block[w] = {table_rdata[w][42:36], table_rdata[w][35:28], table_rdata[w][26:0]};
    end
  end

  assign block_push = found;

  always_ff @(posedge clk) begin
    if (found[0]) begin
      block_q[block_write_q] <= way_block[0];
    end
    if (found[1]) begin
      block_q[block_write_q + 2'(found[0])] <= way_block[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_write_q <= '0;
      block_read_q <= '0;
      block_count_q <= '0;
    end else begin
      block_write_q <= block_write_q + 2'(block_push[0]) + 2'(block_push[1]);
      block_read_q <= block_read_q + 2'(block_pop);
      block_count_q <= block_count_q + 3'(block_push[0]) + 3'(block_push[1]) - 3'(block_pop);
    end
  end

  assign block_head = block_q[block_read_q];

  // row reads of the open block, bricks in ascending order
  always_comb begin
    brick = '0;
    for (int b = 7; b >= 0; b--) begin
      if (remaining_q[b]) begin
        brick = 3'(b);
      end
    end
  end

  assign remaining_next = remaining_q & ~(8'd1 << brick);
  assign bank_index = row_q[1:0];
  assign bank_address = {brick_pointer_q, row_q[2]};
  assign bank_read = open_q && (row_count_q + 2'(fetch_q)) < 2'd2 && !bank_busy[bank_index];
  assign closing = bank_read && row_q == 3'd7 && remaining_next == '0;
  assign block_pop = block_count_q != '0 && (!open_q || closing);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (block_pop) begin
      open_q <= 1'b1;
    end else if (closing) begin
      open_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_pop) begin
      open_key_q <= block_head[26:0];
      open_mask_q <= block_head[34:27];
      open_base_q <= block_head[41:35];
      remaining_q <= block_head[34:27];
      brick_pointer_q <= block_head[41:35];
      row_q <= '0;
    end else if (bank_read) begin
      row_q <= row_q + 3'd1;
      if (row_q == 3'd7) begin
        remaining_q <= remaining_next;
        brick_pointer_q <= brick_pointer_q + 7'd1;
      end
    end
  end

  // row word capture, empty rows dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_q <= 1'b0;
    end else begin
      fetch_q <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_read) begin
      fetch_bank_q <= bank_index;
      fetch_place_q <= {open_base_q, open_mask_q, open_key_q, brick, row_q};
    end
  end

  assign fetch_word = bank_rdata[fetch_bank_q];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      occupied[s] = fetch_word[16*s +: 16] != NO_INDEX;
    end
  end

  assign capture = fetch_q && occupied != '0;

  for (genvar e = 0; e < 2; e++) begin : g_row
    logic         gated_clk;
    logic [127:0] data_q;
    logic [47:0]  place_q;

    kmb_clock_gate u_gate (
      .clk(clk),
      .enable(capture && row_write_q == 1'(e)),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= fetch_word;
      place_q <= fetch_place_q;
    end

    assign row_data_q[e] = data_q;
    assign row_place_q[e] = place_q;
  end

  // voxels of the head row, slots in ascending order
  always_comb begin
    slot = '0;
    for (int s = 7; s >= 0; s--) begin
      if (row_occupied_q[row_read_q][s]) begin
        slot = 3'(s);
      end
    end
  end

  assign head_left = row_occupied_q[row_read_q] & ~(8'd1 << slot);
  assign emit = row_count_q != '0 && voxel_count_q != 2'd2;
  assign row_pop = emit && head_left == '0;

  always_ff @(posedge clk) begin
    if (capture) begin
      row_occupied_q[row_write_q] <= occupied;
    end
    if (emit) begin
      row_occupied_q[row_read_q] <= head_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write_q <= 1'b0;
      row_read_q <= 1'b0;
      row_count_q <= '0;
    end else begin
      row_write_q <= row_write_q ^ capture;
      row_read_q <= row_read_q ^ row_pop;
      row_count_q <= row_count_q + 2'(capture) - 2'(row_pop);
    end
  end

  // place is {base, mask, key, brick, row}, and a coordinate is
  // {coarse, brick bit, row bit, slot bit}
  assign place = row_place_q[row_read_q];
  assign voxel = {
    place[47:41],
    place[40:33],
    place[32:24], place[5], place[2], slot[2],
    place[23:15], place[4], place[1], slot[1],
    place[14:6], place[3], place[0], slot[0],
    row_data_q[row_read_q][16*slot +: 16]
  };

  // voxel queue
  always_ff @(posedge clk) begin
    if (emit) begin
      voxel_q[voxel_write_q] <= voxel;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      voxel_write_q <= 1'b0;
      voxel_read_q <= 1'b0;
      voxel_count_q <= '0;
    end else begin
      voxel_write_q <= voxel_write_q ^ emit;
      voxel_read_q <= voxel_read_q ^ voxel_take;
      voxel_count_q <= voxel_count_q + 2'(emit) - 2'(voxel_take);
    end
  end

  assign voxel_valid = voxel_count_q != '0;
  assign voxel_base = voxel_q[voxel_read_q][66:60];
  assign voxel_mask = voxel_q[voxel_read_q][59:52];
  assign voxel_z = voxel_q[voxel_read_q][51:40];
  assign voxel_y = voxel_q[voxel_read_q][39:28];
  assign voxel_x = voxel_q[voxel_read_q][27:16];
  assign voxel_index = voxel_q[voxel_read_q][15:0];

  assign idle = !scanning_q && !scan_pending_q && block_count_q == '0 && !open_q
             && !fetch_q && row_count_q == '0 && voxel_count_q == '0;

endmodule
