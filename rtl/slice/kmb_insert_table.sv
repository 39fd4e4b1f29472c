module kmb_insert_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        head_valid,
  input  logic [26:0] head_key,
  input  logic [7:0]  head_set0,
  input  logic [7:0]  head_set1,
  input  logic [2:0]  head_brick,
  input  logic        take,
  input  logic        allocate,
  input  logic        store_full,
  input  logic [6:0]  next_base,
  output logic        block_ready,
  output logic        open_dropped,
  output logic [7:0]  open_mask,
  output logic [6:0]  open_base,
  output logic [1:0]  tbl_ce,
  output logic        tbl_we,
  output logic [7:0]  tbl_addr [2],
  output logic [63:0] tbl_wdata,
  input  logic [63:0] tbl_rdata [2],
  output logic        displaced,
  output logic        block_dropped
);

  typedef enum logic [2:0] {
    RUN,
    READ,
    LOOKUP,
    MOVE_READ,
    MOVE_LOOKUP
  } state_t;

  state_t      state_q;
  logic        open_valid_q;
  logic        open_dropped_q;
  logic        open_written_q;
  logic [26:0] open_key_q;
  logic        open_way_q;
  logic [7:0]  open_set_q;
  logic [7:0]  open_mask_q;
  logic [6:0]  open_base_q;
  logic [42:0] occupant_q;
  logic [1:0]  ce_q;
  logic        we_q;
  logic [7:0]  addr_q [2];
  logic [42:0] wdata_q;
  logic        displaced_q;
  logic        block_dropped_q;

  logic        same_block;
  logic        entry_write;
  logic [7:0]  next_mask;
  logic [1:0]  entry_valid;
  logic [7:0]  moved_set;

  assign same_block = open_valid_q && open_key_q == head_key;
  assign block_ready = state_q == RUN && head_valid && same_block;

  // the open entry is written through on its first voxel and on every new
  // brick, so the table is current when the next block reads it.
  assign entry_write = take && !open_dropped_q && (allocate || !open_written_q);
  assign next_mask = store_full ? open_mask_q : open_mask_q | (8'd1 << head_brick);

  // table words read one cycle after their request
  assign entry_valid[0] = tbl_rdata[0][27];
  assign entry_valid[1] = tbl_rdata[1][27];

  // only the way-0 occupant can move: a block sits in way 1 because its
  // way-0 set was taken, and no entry is freed during a layer
  kmb_insert_hash #(
    .WAY(1)
  ) u_hash_occupant (
    .key(tbl_rdata[0][26:0]),
    .set(moved_set)
  );

  // block change sequence
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state_q <= RUN;
      open_valid_q <= 1'b0;
      ce_q <= 2'b00;
      we_q <= 1'b0;
      displaced_q <= 1'b0;
      block_dropped_q <= 1'b0;
    end else begin
      ce_q <= 2'b00;
      we_q <= 1'b0;
      displaced_q <= 1'b0;
      block_dropped_q <= 1'b0;
      case (state_q)
        RUN: begin
          if (entry_write) begin
            ce_q[open_way_q] <= 1'b1;
            we_q <= 1'b1;
          end else if (head_valid && !same_block) begin
            ce_q <= 2'b11;
            open_valid_q <= 1'b0;
            state_q <= READ;
          end
        end
        READ: begin
          state_q <= LOOKUP;
        end
        LOOKUP: begin
          if (entry_valid != 2'b11) begin
            open_valid_q <= 1'b1;
            state_q <= RUN;
          end else begin
            ce_q <= 2'b10;
            state_q <= MOVE_READ;
          end
        end
        MOVE_READ: begin
          state_q <= MOVE_LOOKUP;
        end
        // move lookup
        default: begin
          ce_q[1] <= !entry_valid[1];
          we_q <= 1'b1;
          displaced_q <= !entry_valid[1];
          block_dropped_q <= entry_valid[1];
          open_valid_q <= 1'b1;
          state_q <= RUN;
        end
      endcase
    end
  end

  // request address and data
  always_ff @(posedge clk) begin
    if (state_q == RUN) begin
      if (same_block) begin
        addr_q[open_way_q] <= open_set_q;
        wdata_q <= {open_base_q, next_mask, 1'b1, open_key_q};
      end else begin
        addr_q[0] <= head_set0;
        addr_q[1] <= head_set1;
      end
    end
    if (state_q == LOOKUP) begin
      addr_q[1] <= moved_set;
      occupant_q <= tbl_rdata[0][42:0];
    end
    if (state_q == MOVE_LOOKUP) begin
      wdata_q <= occupant_q;
    end
  end

  // new or dropped block
  always_ff @(posedge clk) begin
    if (state_q == LOOKUP) begin
      open_key_q <= head_key;
      open_dropped_q <= 1'b0;
      open_written_q <= 1'b0;
      open_way_q <= entry_valid[0];
      open_set_q <= entry_valid[0] ? head_set1 : head_set0;
      open_mask_q <= '0;
      open_base_q <= next_base;
    end
    if (state_q == MOVE_LOOKUP) begin
      open_way_q <= 1'b0;
      open_set_q <= head_set0;
      open_dropped_q <= entry_valid[1];
    end
    if (take) begin
      open_mask_q <= next_mask;
      open_written_q <= 1'b1;
    end
  end

  assign open_dropped = open_dropped_q;
  assign open_mask = open_mask_q;
  assign open_base = open_base_q;
  assign tbl_ce = ce_q;
  assign tbl_we = we_q;
  assign tbl_addr = addr_q;
  assign tbl_wdata = {21'b0, wdata_q};
  assign displaced = displaced_q;
  assign block_dropped = block_dropped_q;

endmodule
