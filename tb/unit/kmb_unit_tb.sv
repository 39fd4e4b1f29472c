module kmb_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import kmb_unit_pkg::*;

  localparam realtime PERIOD = 1.176ns;
  localparam longint DEFAULT_PATTERNS = 300000;
  localparam int QUIET_LIMIT = 2000;

`ifdef MUTANT_SLICE
  localparam int MUTANT_INDEX = `MUTANT_SLICE;
`else
  localparam int MUTANT_INDEX = -1;
`endif

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b0;
  logic full_windows = 1'b0;
  int hit_percent = 0;
  logic [SLICES-1:0] active = '0;
  int gap_limit = 0;
  int hot_owner = -1;
  longint activate_at [SLICES];

  // Models and checkers take reset and the walk settings as the design saw
  // them at the last rising edge, so that the order in which a simulator runs
  // the processes of one falling edge cannot change what they see.
  logic rst_n_seen = 1'b0;
  logic run_seen = 1'b0;
  logic full_windows_seen = 1'b0;
  int hit_percent_seen = 0;
  int gap_limit_seen = 0;
  int hot_owner_seen = -1;

  // request and response networks, wired as the top wires them
  logic [SLICES-1:0]        xq_out_valid;
  logic [SLICES-1:0][2:0]   xq_out_dest;
  logic [SLICES-1:0][34:0]  xq_out_data;
  logic [SLICES-1:0]        xq_out_credit;
  logic [SLICES-1:0]        xq_in_valid;
  logic [SLICES-1:0][2:0]   xq_in_src;
  logic [SLICES-1:0][34:0]  xq_in_data;
  logic [SLICES-1:0]        xq_in_credit;
  logic [SLICES-1:0]        xr_out_valid;
  logic [SLICES-1:0][2:0]   xr_out_dest;
  logic [SLICES-1:0][129:0] xr_out_data;
  logic [SLICES-1:0]        xr_out_credit;
  logic [SLICES-1:0]        xr_in_valid;
  logic [SLICES-1:0][2:0]   xr_in_src;
  logic [SLICES-1:0][129:0] xr_in_data;
  logic [SLICES-1:0]        xr_in_credit;

  longint windows [SLICES];
  longint requests [SLICES];
  logic [SLICES-1:0] walk_idle;
  logic [SLICES-1:0] server_idle;
  logic [4*SLICES-1:0] settled;
  logic request_empty;
  logic response_empty;
  longint request_transfers;
  longint response_transfers;
  longint request_wait;
  longint response_wait;
  longint peak [4 * SLICES];

  // patterns is read at the rising edge, patterns_seen at the falling edge
  longint patterns;
  longint patterns_seen = 0;
  longint progress_cycle = 0;
  longint budget = DEFAULT_PATTERNS;

  always #(PERIOD / 2) clk = ~clk;

  always_comb begin
    patterns = 0;
    for (int i = 0; i < SLICES; i++) begin
      patterns += windows[i];
    end
  end

  // cycle count, progress watchdog and server starts
  always @(posedge clk) begin
    cycle++;
    if (patterns != patterns_seen || !run) begin
      progress_cycle = cycle;
    end
    patterns_seen = patterns;
    if (cycle - progress_cycle > PROGRESS_LIMIT) begin
      fail(patterns, $sformatf("no window finished in %0d cycles", PROGRESS_LIMIT));
    end
    if (cycle > 40 * budget + 100000) begin
      fail(patterns, $sformatf("run still going after %0d cycles", cycle));
    end

    for (int i = 0; i < SLICES; i++) begin
      active[i] <= activate_at[i] >= 0 && cycle >= activate_at[i];
    end
    rst_n_seen <= rst_n;
    run_seen <= run;
    full_windows_seen <= full_windows;
    hit_percent_seen <= hit_percent;
    gap_limit_seen <= gap_limit;
    hot_owner_seen <= hot_owner;
  end

  // request network
  kmb_crossbar #(
    .WIDTH(35),
    .SEND_SOURCE(1'b1)
  ) u_request_xbar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(xq_out_valid),
    .in_dest(xq_out_dest),
    .in_data(xq_out_data),
    .in_credit(xq_out_credit),
    .out_valid(xq_in_valid),
    .out_src(xq_in_src),
    .out_data(xq_in_data),
    .out_credit(xq_in_credit)
  );

  kmb_unit_crossbar_check #(
    .NAME("request"),
    .WIDTH(35),
    .SEND_SOURCE(1'b1)
  ) u_request_check (
    .clk(clk),
    .rst_n(rst_n_seen),
    .patterns(patterns),
    .in_valid(xq_out_valid),
    .in_dest(xq_out_dest),
    .in_data(xq_out_data),
    .out_valid(xq_in_valid),
    .out_src(xq_in_src),
    .out_data(xq_in_data),
    .empty(request_empty),
    .transfers(request_transfers),
    .longest_wait(request_wait)
  );

  // response network
  kmb_crossbar #(
    .WIDTH(130),
    .SEND_SOURCE(1'b0)
  ) u_response_xbar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(xr_out_valid),
    .in_dest(xr_out_dest),
    .in_data(xr_out_data),
    .in_credit(xr_out_credit),
    .out_valid(xr_in_valid),
    .out_src(xr_in_src),
    .out_data(xr_in_data),
    .out_credit(xr_in_credit)
  );

  kmb_unit_crossbar_check #(
    .NAME("response"),
    .WIDTH(130),
    .SEND_SOURCE(1'b0)
  ) u_response_check (
    .clk(clk),
    .rst_n(rst_n_seen),
    .patterns(patterns),
    .in_valid(xr_out_valid),
    .in_dest(xr_out_dest),
    .in_data(xr_out_data),
    .out_valid(xr_in_valid),
    .out_src(xr_in_src),
    .out_data(xr_in_data),
    .empty(response_empty),
    .transfers(response_transfers),
    .longest_wait(response_wait)
  );

  // each slice's miss unit and server, with a walk model and memories of its own
  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    logic             advance;
    logic [PORTS-1:0] request;
    logic [32:0]      port_tag [PORTS];
    logic [2:0]       port_owner [PORTS];
    logic             waiting;
    logic             fill_valid;
    logic [32:0]      fill_tag;
    logic [127:0]     fill_row;
    logic             table_read;
    logic [7:0]       table_set [2];
    logic [63:0]      table_rdata [2];
    logic [3:0]       bank_read;
    logic [7:0]       bank_address;
    logic [127:0]     bank_rdata [4];

    kmb_unit_walk #(.SLICE(i)) u_walk (
      .clk(clk),
      .rst_n(rst_n_seen),
      .run(run_seen),
      .full_windows(full_windows_seen),
      .hit_percent(hit_percent_seen),
      .gap_limit(gap_limit_seen),
      .hot_owner(hot_owner_seen),
      .patterns(patterns),
      .advance(advance),
      .request(request),
      .port_tag(port_tag),
      .port_owner(port_owner),
      .fill_valid(fill_valid),
      .fill_tag(fill_tag),
      .fill_row(fill_row),
      .xq_out_valid(xq_out_valid[i]),
      .xq_out_dest(xq_out_dest[i]),
      .xq_out_data(xq_out_data[i]),
      .xr_in_valid(xr_in_valid[i]),
      .xr_in_data(xr_in_data[i]),
      .windows(windows[i]),
      .requests(requests[i]),
      .idle(walk_idle[i])
    );

    kmb_walk_miss #(.PORTS(PORTS)) u_miss (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .advance(advance),
      .request(request),
      .port_tag(port_tag),
      .port_owner(port_owner),
      .waiting(waiting),
      .fill_valid(fill_valid),
      .fill_tag(fill_tag),
      .fill_row(fill_row),
      .xq_out_valid(xq_out_valid[i]),
      .xq_out_dest(xq_out_dest[i]),
      .xq_out_data(xq_out_data[i]),
      .xq_out_credit(xq_out_credit[i]),
      .xr_in_valid(xr_in_valid[i]),
      .xr_in_data(xr_in_data[i]),
      .xr_in_credit(xr_in_credit[i])
    );

    kmb_unit_server #(.MUTANT(i == MUTANT_INDEX)) u_server (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .active(active[i]),
      .xq_in_valid(xq_in_valid[i]),
      .xq_in_src(xq_in_src[i]),
      .xq_in_data(xq_in_data[i]),
      .xq_in_credit(xq_in_credit[i]),
      .xr_out_valid(xr_out_valid[i]),
      .xr_out_dest(xr_out_dest[i]),
      .xr_out_data(xr_out_data[i]),
      .xr_out_credit(xr_out_credit[i]),
      .table_read(table_read),
      .table_set(table_set),
      .table_rdata(table_rdata),
      .bank_read(bank_read),
      .bank_address(bank_address),
      .bank_rdata(bank_rdata)
    );

    kmb_unit_memory #(.SLICE(i)) u_memory (
      .clk(clk),
      .table_read(table_read),
      .table_set(table_set),
      .table_rdata(table_rdata),
      .bank_read(bank_read),
      .bank_address(bank_address),
      .bank_rdata(bank_rdata)
    );

    kmb_unit_server_check #(.SLICE(i)) u_server_check (
      .clk(clk),
      .rst_n(rst_n_seen),
      .patterns(patterns),
      .active(active[i]),
      .xq_in_valid(xq_in_valid[i]),
      .xq_in_src(xq_in_src[i]),
      .xq_in_data(xq_in_data[i]),
      .xr_out_valid(xr_out_valid[i]),
      .xr_out_dest(xr_out_dest[i]),
      .xr_out_data(xr_out_data[i]),
      .table_read(table_read),
      .idle(server_idle[i])
    );

    // credits of the four links between this slice and the crossbars
    kmb_unit_credit_check #(.SLICE(i), .NAME("request out")) u_request_out (
      .clk(clk),
      .rst_n(rst_n_seen),
      .patterns(patterns),
      .valid(xq_out_valid[i]),
      .credit(xq_out_credit[i]),
      .settled(settled[4 * i]),
      .peak(peak[4 * i])
    );

    kmb_unit_credit_check #(.SLICE(i), .NAME("request in")) u_request_in (
      .clk(clk),
      .rst_n(rst_n_seen),
      .patterns(patterns),
      .valid(xq_in_valid[i]),
      .credit(xq_in_credit[i]),
      .settled(settled[4 * i + 1]),
      .peak(peak[4 * i + 1])
    );

    kmb_unit_credit_check #(.SLICE(i), .NAME("response out")) u_response_out (
      .clk(clk),
      .rst_n(rst_n_seen),
      .patterns(patterns),
      .valid(xr_out_valid[i]),
      .credit(xr_out_credit[i]),
      .settled(settled[4 * i + 2]),
      .peak(peak[4 * i + 2])
    );

    kmb_unit_credit_check #(.SLICE(i), .NAME("response in")) u_response_in (
      .clk(clk),
      .rst_n(rst_n_seen),
      .patterns(patterns),
      .valid(xr_in_valid[i]),
      .credit(xr_in_credit[i]),
      .settled(settled[4 * i + 3]),
      .peak(peak[4 * i + 3])
    );
  end

  function automatic string link_name(int kind);
    case (kind)
      0: return "request out";
      1: return "request in";
      2: return "response out";
      default: return "response in";
    endcase
  endfunction

  function automatic bit quiet();
    return run_seen == 1'b0 && &walk_idle && &server_idle && &settled && request_empty && response_empty;
  endfunction

  // every window finished, every request answered and every credit home
  task automatic wait_quiet();
    longint start;
    start = cycle;
    do begin
      @(posedge clk);
      if (cycle - start > QUIET_LIMIT) begin
        fail(patterns, $sformatf("traffic has not drained after %0d cycles", QUIET_LIMIT));
      end
    end while (!quiet());
    @(negedge clk);
  endtask

  task automatic wait_patterns(longint target);
    do begin
      @(posedge clk);
    end while (patterns < target);
    @(negedge clk);
  endtask

  initial begin
    random_source random;
    longint seed;
    int requested;
    string start_name;
    int start_only;
    int phases;
    int resets;
    int clears;
    int phase_starts [3];
    longint total_requests;

    seed = bench_seed();
    if ($value$plusargs("patterns=%d", requested)) begin
      budget = requested;
    end
    start_only = -1;
    if ($value$plusargs("start=%s", start_name)) begin
      case (start_name)
        "late": start_only = 0;
        "phase": start_only = 1;
        "staggered": start_only = 2;
        default: fail(0, $sformatf("+start=%s is none of late, phase and staggered", start_name));
      endcase
    end
    build_contents(seed);
    random = new(seed);
    phases = 0;
    resets = 0;
    clears = 0;
    phase_starts = '{0, 0, 0};
    for (int i = 0; i < SLICES; i++) begin
      activate_at[i] = -1;
    end
    $display("UNIT seed %0d, %0d patterns, %0d ports a slice%s", seed, budget, PORTS,
             MUTANT_INDEX >= 0 ? $sformatf(", mutant in slice %0d", MUTANT_INDEX) : "");

    repeat (4) @(negedge clk);
    rst_n <= 1'b1;

    while (patterns_seen < budget) begin
      longint target;
      int start_choice;
      int common_delay;
      int gap_choice;

      // length and load of the phase
      if (random.chance(10)) begin
        target = patterns_seen + 1000 + random.below(3000);
      end else begin
        target = patterns_seen + 20 + random.below(300);
      end
      if (target > budget) begin
        target = budget;
      end
      if (random.chance(50)) begin
        full_windows <= 1'b1;
        hit_percent <= 0;
        gap_limit <= 0;
      end else begin
        gap_choice = random.below(5);
        full_windows <= 1'b0;
        hit_percent <= 25;
        gap_limit <= gap_choice == 4 ? 30 : gap_choice == 3 ? 8 : gap_choice == 2 ? 2 : 0;
      end
      hot_owner <= random.chance(33) ? random.below(SLICES) : -1;

      // Servers that start together after requests have queued for them send
      // a burst of responses, and that is where a response waits longest at a
      // crossbar head. The others start with the phase or one by one.
      start_choice = random.below(3);
      if (start_only >= 0) begin
        start_choice = start_only;
      end
      common_delay = 16 + random.below(32);
      for (int i = 0; i < SLICES; i++) begin
        case (start_choice)
          0: activate_at[i] <= cycle + common_delay;
          1: activate_at[i] <= cycle;
          default: activate_at[i] <= cycle + random.below(48);
        endcase
      end
      phase_starts[start_choice]++;

      run <= 1'b1;
      wait_patterns(target);

      if (random.chance(25)) begin
        int length;
        length = 3 + random.below(4);
        rst_n <= 1'b0;
        for (int i = 0; i < SLICES; i++) begin
          activate_at[i] <= -1;
        end
        repeat (length) @(negedge clk);
        rst_n <= 1'b1;
        resets++;
      end else begin
        run <= 1'b0;
        wait_quiet();
        for (int i = 0; i < SLICES; i++) begin
          activate_at[i] <= -1;
        end
        repeat (1 + random.below(8)) @(negedge clk);
        clears++;
      end
      phases++;
    end

    run <= 1'b0;
    wait_quiet();

    total_requests = 0;
    for (int i = 0; i < SLICES; i++) begin
      total_requests += requests[i];
    end
    $display("UNIT cycles %0d", cycle);
    $display("UNIT phases %0d: servers started late %0d, with the phase %0d, staggered %0d", phases,
             phase_starts[0], phase_starts[1], phase_starts[2]);
    $display("UNIT phases ended by %0d clears and %0d resets", clears, resets);
    $display("UNIT requests %0d, request transfers %0d, response transfers %0d", total_requests,
             request_transfers, response_transfers);
    $display("UNIT longest wait at a crossbar head: requests %0d, responses %0d cycles", request_wait, response_wait);
    for (int k = 0; k < 4; k++) begin
      longint most;
      most = 0;
      for (int i = 0; i < SLICES; i++) begin
        if (most < peak[4 * i + k]) begin
          most = peak[4 * i + k];
        end
      end
      $display("UNIT most credits in use on a %s link: %0d", link_name(k), most);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
