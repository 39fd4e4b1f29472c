module kmb_unit_walk
  import kmb_unit_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             full_windows,
  input  int               hit_percent,
  input  int               gap_limit,
  input  int               hot_owner,
  input  longint           patterns,
  output logic             advance,
  output logic [PORTS-1:0] request,
  output logic [32:0]      port_tag [PORTS],
  output logic [2:0]       port_owner [PORTS],
  input  logic             fill_valid,
  input  logic [32:0]      fill_tag,
  input  logic [127:0]     fill_row,
  input  logic             xq_out_valid,
  input  logic [2:0]       xq_out_dest,
  input  logic [34:0]      xq_out_data,
  input  logic             xr_in_valid,
  input  logic [129:0]     xr_in_data,
  output longint           windows,
  output longint           requests,
  output logic             idle
);

  localparam int PRESENT = 0;
  localparam int MISSING = 1;
  localparam int REQUESTED = 2;

  localparam int SHARE_PERCENT = 50;
  localparam int HOT_PERCENT = 50;
  localparam int HOLD_PERCENT = 12;
  localparam int EVICT_PERCENT = 6;
  localparam int EVICTIONS = 2;

  random_source random;

  bit          window_valid = 1'b0;
  longint      window_start = 0;
  int          gap = 0;
  int          hold = 0;
  int          evictions = 0;
  int          rows = 0;
  logic [32:0] row_tag [WINDOW_ROWS];
  logic [2:0]  row_owner [WINDOW_ROWS];
  int          row_state [WINDOW_ROWS];
  int          row_first [WINDOW_ROWS];
  bit          row_arrived [WINDOW_ROWS];
  int          port_row [PORTS];
  logic [32:0] tag_drive [PORTS];
  logic [2:0]  owner_drive [PORTS];
  int          evict_row = -1;
  longint      window_count = 0;
  longint      request_count = 0;

  bit           fill_due = 1'b0;
  int           fill_index = 0;
  logic [127:0] fill_data = '0;
  bit           check_tag = 1'b0;
  logic [32:0]  expect_tag = '0;

  initial begin
    for (int r = 0; r < WINDOW_ROWS; r++) begin
      row_state[r] = PRESENT;
    end
  end

  // draws one at a time, so that every simulator takes them in the same order
  function automatic logic [32:0] draw_row_tag(output logic [2:0] owner);
    logic [32:0] drawn;
    if (hot_owner >= 0 && random.chance(HOT_PERCENT)) begin
      owner = 3'(hot_owner);
    end else begin
      owner = 3'(random.below(SLICES));
    end
    drawn[32:6] = block_key[owner][random.below(KEYS)];
    drawn[5:3] = 3'(random.below(8));
    drawn[2:0] = 3'(random.below(8));
    return drawn;
  endfunction

  // up to three distinct rows, each looked up by one or more ports; the
  // other ports are absent or local and carry any tag
  function automatic void open_window();
    rows = full_windows ? WINDOW_ROWS : random.below(WINDOW_ROWS + 1);
    for (int r = 0; r < rows; r++) begin
      bit fresh;
      do begin
        row_tag[r] = draw_row_tag(row_owner[r]);
        fresh = 1'b1;
        for (int q = 0; q < r; q++) begin
          if (row_tag[q] == row_tag[r]) begin
            fresh = 1'b0;
          end
        end
      end while (!fresh);
      row_state[r] = random.chance(hit_percent) ? PRESENT : MISSING;
      row_arrived[r] = 1'b0;
    end

    for (int p = 0; p < PORTS; p++) begin
      port_row[p] = -1;
    end
    for (int r = 0; r < rows; r++) begin
      int p;
      do begin
        p = random.below(PORTS);
      end while (port_row[p] >= 0);
      port_row[p] = r;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (port_row[p] < 0 && rows > 0 && random.chance(SHARE_PERCENT)) begin
        port_row[p] = random.below(rows);
      end
    end
    for (int r = 0; r < rows; r++) begin
      row_first[r] = -1;
      for (int p = PORTS - 1; p >= 0; p--) begin
        if (port_row[p] == r) begin
          row_first[r] = p;
        end
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      if (port_row[p] >= 0) begin
        tag_drive[p] = row_tag[port_row[p]];
        owner_drive[p] = row_owner[port_row[p]];
      end else begin
        tag_drive[p] = 33'(random.next());
        owner_drive[p] = 3'(random.below(SLICES));
      end
    end

    hold = random.chance(HOLD_PERCENT) ? 1 + random.below(3) : 0;
    evictions = 0;
    window_valid = 1'b1;
    window_start = cycle;
  endfunction

  function automatic bit all_present();
    for (int r = 0; r < rows; r++) begin
      if (row_state[r] != PRESENT) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // the port that must have asked for a row, or -1
  function automatic int asking_row(int port, int state);
    int r;
    if (!window_valid || port >= PORTS) begin
      return -1;
    end
    r = port_row[port];
    if (r < 0 || row_first[r] != port || row_state[r] != state) begin
      return -1;
    end
    return r;
  endfunction

  always @(negedge clk) begin
    // the seed goes through a variable because an expression with a call
    // in it reaches the constructor wrongly in Verilator
    if (random == null) begin
      longint stream;
      stream = longint'(bench_seed()) * 1000003 + SLICE + 1;
      random = new(stream);
    end

    if (!rst_n) begin
      window_valid = 1'b0;
      gap = 0;
      rows = 0;
      fill_due = 1'b0;
      check_tag = 1'b0;
      evict_row = -1;
      advance <= 1'b0;
      request <= '0;
    end else begin
      // a fill in the cycle before evicted a row that this window had hit
      if (evict_row >= 0) begin
        row_state[evict_row] = MISSING;
        evict_row = -1;
      end

      // request out
      if (xq_out_valid !== 1'b0) begin
        int port;
        int r;
        port = int'(xq_out_data[34:33]);
        r = asking_row(port, MISSING);
        if (xq_out_valid !== 1'b1 || r < 0) begin
          fail(patterns, $sformatf("slice %0d sent a request for port %0d, which has no missing row to ask for",
                                   SLICE, port));
        end
        if (xq_out_data[32:0] !== row_tag[r] || xq_out_dest !== row_owner[r]) begin
          fail(patterns, $sformatf("slice %0d asked slice %0d for row %h on port %0d, which misses row %h of slice %0d",
                                   SLICE, xq_out_dest, xq_out_data[32:0], port, row_tag[r], row_owner[r]));
        end
        row_state[r] = REQUESTED;
        request_count++;
      end

      // fill of the response that arrived in the cycle before
      check_tag = 1'b0;
      if (fill_valid !== fill_due) begin
        fail(patterns, $sformatf("slice %0d: fill is %b in the cycle after %s", SLICE, fill_valid,
                                 fill_due ? "a response" : "no response"));
      end
      if (fill_due) begin
        if (fill_row !== fill_data) begin
          fail(patterns, $sformatf("slice %0d filled row %h from response %h", SLICE, fill_row, fill_data));
        end
        row_state[fill_index] = PRESENT;
        row_arrived[fill_index] = 1'b0;
        expect_tag = row_tag[fill_index];
        check_tag = 1'b1;
        if (evictions < EVICTIONS && random.chance(EVICT_PERCENT)) begin
          int victim;
          victim = random.below(WINDOW_ROWS);
          if (victim < rows && victim != fill_index && row_state[victim] == PRESENT) begin
            evict_row = victim;
            evictions++;
          end
        end
      end
      fill_due = 1'b0;

      // response in
      if (xr_in_valid !== 1'b0) begin
        int port;
        int r;
        port = int'(xr_in_data[129:128]);
        r = asking_row(port, REQUESTED);
        if (xr_in_valid !== 1'b1 || r < 0 || row_arrived[r]) begin
          fail(patterns, $sformatf("slice %0d received a response for port %0d, which has no request out",
                                   SLICE, port));
        end
        if (xr_in_data[127:0] !== expected_row(row_owner[r], row_tag[r])) begin
          fail(patterns, $sformatf("slice %0d received row %h for %h of slice %0d, which holds %h", SLICE,
                                   xr_in_data[127:0], row_tag[r], row_owner[r], expected_row(row_owner[r], row_tag[r])));
        end
        row_arrived[r] = 1'b1;
        fill_due = 1'b1;
        fill_index = r;
        fill_data = xr_in_data[127:0];
      end

      // window
      if (!window_valid) begin
        if (gap > 0) begin
          gap--;
        end else if (run) begin
          open_window();
        end
      end

      if (window_valid && cycle - window_start > WAIT_LIMIT) begin
        fail(patterns, $sformatf("slice %0d has waited %0d cycles for the rows of one window", SLICE, WAIT_LIMIT));
      end

      for (int p = 0; p < PORTS; p++) begin
        int r;
        r = port_row[p];
        request[p] <= window_valid && r >= 0 && row_first[r] == p && row_state[r] != PRESENT;
        port_tag[p] <= tag_drive[p];
        port_owner[p] <= owner_drive[p];
      end

      advance <= 1'b0;
      if (window_valid && all_present()) begin
        if (hold > 0) begin
          hold--;
        end else begin
          advance <= 1'b1;
          window_valid = 1'b0;
          evict_row = -1;
          window_count++;
          gap = gap_limit > 0 ? random.below(gap_limit + 1) : 0;
        end
      end
    end
  end

  // fill_tag follows the port of the response through the window's tags
  always @(posedge clk) begin
    if (check_tag && fill_tag !== expect_tag) begin
      fail(patterns, $sformatf("slice %0d filled tag %h for a row of tag %h", SLICE, fill_tag, expect_tag));
    end
  end

  assign idle = !window_valid && !fill_due;
  assign windows = window_count;
  assign requests = request_count;

endmodule
