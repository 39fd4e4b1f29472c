module kmb_insert_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         clear_start,
  input  logic         ins_valid,
  input  logic [35:0]  ins_data,
  output logic         ins_credit,
  output logic         out_valid,
  output logic [1:0]   out_code,
  input  logic         num_valid,
  input  logic [15:0]  num_base,
  input  logic [7:0]   num_mark,
  input  logic [7:0]   num_own,
  input  logic         num_drain,
  output logic         sts_drained,
  output logic         sts_displaced,
  output logic         sts_block_drop,
  output logic [1:0]   tbl_ce,
  output logic         tbl_we,
  output logic [7:0]   tbl_addr [2],
  output logic [63:0]  tbl_wdata,
  input  logic [63:0]  tbl_rdata [2],
  output logic [3:0]   bank_we,
  output logic [7:0]   bank_addr,
  output logic [127:0] bank_wdata
);

  logic        head_valid;
  logic [26:0] head_key;
  logic [7:0]  head_set0;
  logic [7:0]  head_set1;
  logic [2:0]  head_brick;
  logic [2:0]  head_row;
  logic [2:0]  head_slot;
  logic        take;
  logic        block_ready;
  logic        open_dropped;
  logic [7:0]  open_mask;
  logic [6:0]  open_base;
  logic        allocate;
  logic        store_full;
  logic [6:0]  next_base;
  logic        push_valid;
  logic [12:0] push_position;
  logic        number_room;
  logic        drain_request;
  logic        number_valid;
  logic [12:0] number_position;
  logic [15:0] number_value;
  logic        numbers_empty;
  logic        drain_pending_q;
  logic        drained_q;
  logic        flush;

  kmb_insert_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .ins_valid(ins_valid),
    .ins_data(ins_data),
    .ins_credit(ins_credit),
    .take(take),
    .head_valid(head_valid),
    .head_key(head_key),
    .head_set0(head_set0),
    .head_set1(head_set1),
    .head_brick(head_brick),
    .head_row(head_row),
    .head_slot(head_slot)
  );

  // a voxel waits while its block is being opened or the number queue is nearly full
  assign take = block_ready && number_room;

  kmb_insert_table u_table (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear_start),
    .head_valid(head_valid),
    .head_key(head_key),
    .head_set0(head_set0),
    .head_set1(head_set1),
    .head_brick(head_brick),
    .take(take),
    .allocate(allocate),
    .store_full(store_full),
    .next_base(next_base),
    .block_ready(block_ready),
    .open_dropped(open_dropped),
    .open_mask(open_mask),
    .open_base(open_base),
    .tbl_ce(tbl_ce),
    .tbl_we(tbl_we),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_rdata(tbl_rdata),
    .displaced(sts_displaced),
    .block_dropped(sts_block_drop)
  );

  kmb_insert_brick u_brick (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear_start),
    .take(take),
    .head_brick(head_brick),
    .head_row(head_row),
    .head_slot(head_slot),
    .open_dropped(open_dropped),
    .open_mask(open_mask),
    .open_base(open_base),
    .allocate(allocate),
    .store_full(store_full),
    .next_base(next_base),
    .out_valid(out_valid),
    .out_code(out_code),
    .push_valid(push_valid),
    .push_position(push_position)
  );

  kmb_number_queue u_numbers (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .push_valid(push_valid),
    .push_position(push_position),
    .room(number_room),
    .num_valid(num_valid),
    .num_base(num_base),
    .num_mark(num_mark),
    .num_own(num_own),
    .num_drain(num_drain),
    .drain_request(drain_request),
    .head_valid(number_valid),
    .head_position(number_position),
    .head_number(number_value),
    .empty(numbers_empty)
  );

  kmb_row_assembly u_rows (
    .clk(clk),
    .rst_n(rst_n),
    .entry_valid(number_valid),
    .entry_position(number_position),
    .entry_number(number_value),
    .flush(flush),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata)
  );

  // the open table entry is always written through, so the drain only has to
  // wait for every number to reach its row and then write the open row.
  assign flush = drain_pending_q && numbers_empty && !push_valid && !head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pending_q <= 1'b0;
      drained_q <= 1'b0;
    end else begin
      drain_pending_q <= (drain_pending_q && !flush) || drain_request;
      drained_q <= flush;
    end
  end

  assign sts_drained = drained_q;

endmodule
