module kmb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import kmb_tb_pkg::*;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;

  logic vox_valid = 1'b0;
  logic vox_ready;
  logic [63:0] vox_data = '0;
  logic vox_last = 1'b0;

  logic [7:0] km_valid;
  logic [511:0] km_data;
  logic [7:0] km_credit = '0;
  logic km_done;

  logic csr_req = 1'b0;
  logic csr_ack;
  logic csr_we = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic [31:0] csr_rdata;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [40:0] scan_in = '0;
  logic [40:0] scan_out;

  kmb_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .vox_valid(vox_valid),
    .vox_ready(vox_ready),
    .vox_data(vox_data),
    .vox_last(vox_last),
    .km_valid(km_valid),
    .km_data(km_data),
    .km_credit(km_credit),
    .km_done(km_done),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  real core_period = 1.176;
  localparam real REG_PERIOD = 10.0;
  localparam real REG_DRIVE_DELAY = 2.5;
  int max_errors = 1;
  int error_count = 0;
  longint progress_limit = 20000;
  longint cycle_limit = 3000000;
  localparam int CSR_TIMEOUT = 300;
  int csr_latency = 0;

  // reset and cycle tracking
  // Each domain is followed through a two-flop synchronizer of the bench's
  // own, which is also the receiver's, so a pulse that one edge samples is
  // followed like any other.
  longint core_cycle = 0;
  logic [1:0] core_sync = 2'b11;
  logic [1:0] reg_sync = 2'b11;
  int core_reset_age = 0;
  int core_tail = 0;
  int core_out_edges = 0;
  int reg_reset_age = 0;
  int reg_tail = 0;
  int reg_out_edges = 0;
  bit core_armed = 1'b0;
  bit reg_armed = 1'b0;
  logic csr_req_at_edge = 1'b0;

  // case data
  string case_name;
  logic [67:0] beat_mem [MAX_BEATS];
  logic [32:0] meta_mem [3];
  logic [32:0] stride_mem [MAX_LAYERS + 1];
  logic [64:0] expect_mem [16 * MAX_LAYERS + 1];
  logic [32:0] counter_mem [COUNTERS + 1];
  int layer_count = 0;
  int beat_count = 0;
  int layer_first_beat [MAX_LAYERS + 1];
  int expect_count [MAX_LAYERS][LANE_COUNT];
  logic [63:0] expect_signature [MAX_LAYERS][LANE_COUNT];

  // from this entry on a lane must send one entry a cycle (-1: not checked)
  int hit_from [MAX_LAYERS][LANE_COUNT];
  longint lane_previous_entry [LANE_COUNT];

  // voxel driver, requested by the sequence through drive_serial
  int drive_from = 0;
  int drive_to = 0;
  int drive_layer = 0;
  int drive_serial = 0;
  int drive_seen_serial = 0;
  int drive_ptr = 0;
  int gap_percent = 0;
  logic [31:0] vox_random = 32'h1;
  longint layer_first_cycle [MAX_LAYERS];

  // intake rate on runs of beats in one coarse block
  bit layer_dense [MAX_LAYERS];
  bit intake_closed = 1'b0;
  logic [35:0] run_key = '0;
  int run_next = -1;
  int run_beats = 0;
  int run_refused = 0;
  int rate_runs = 0;
  int rate_worst = 0;

  // receiver and link monitor
  int case_serial = 0;
  int monitor_seen_serial = 0;
  int monitor_layer = 0;
  int armed_layer = -1;
  int layers_done = 0;
  int held [LANE_COUNT];
  int lane_count [LANE_COUNT];
  logic [63:0] lane_signature [LANE_COUNT];
  logic [15:0] lane_own [LANE_COUNT];
  int credit_delay_percent = 0;
  logic [7:0] credit_hold_mask = '0;
  logic [7:0] starve_mask = '0;
  int starve_cycles = 0;
  int starve_left = 0;
  int turn_layer = -1;
  int turns_done = 0;
  longint lane_first_entry [LANE_COUNT];
  bit layer_seen_entry = 1'b0;
  bit credit_spam = 1'b0;
  logic [31:0] credit_random = 32'h2;
  bit km_done_previous = 1'b0;
  longint layer_done_cycle [MAX_LAYERS];

  // throughput window of the current layer
  int lanes_with_entries = 0;
  int lanes_started = 0;
  longint layer_entries = 0;
  longint window_base = 0;
  bit window_open = 1'b0;
  bit window_closed = 1'b0;
  longint window_start [MAX_LAYERS];
  longint window_end [MAX_LAYERS];
  longint window_entries [MAX_LAYERS];
  bit window_valid [MAX_LAYERS];
  realtime window_start_time [MAX_LAYERS];
  realtime window_end_time [MAX_LAYERS];

  // vox_ready rules
  int lasts_taken = 0;
  bit last_grace = 1'b0;
  int clear_left = 0;
  logic ready_previous = 1'b0;
  bit await_reopen = 1'b0;
  longint layer_reopen_cycle [MAX_LAYERS];
  longint layer_last_entry_cycle = -1;
  longint layer_first_entry_cycle = -1;
  longint layer_last_beat_cycle [MAX_LAYERS];

  // progress watchdog
  longint last_progress = 0;
  longint reg_progress = 0;

  // register port checker
  logic csr_ack_previous = 1'b0;
  logic [31:0] csr_rdata_previous = '0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL");
      $fatal(1, "%s", message);
    end
  endfunction

  // a beat or an entry now belongs to a layer that a reset will abort
  function automatic bit core_reset_pending();
    return !core_rst_n || core_sync != 2'b11 || core_reset_age > 0;
  endfunction

  // the receiver takes its reset at the coming edge, and so does the core
  function automatic bit core_reset_next();
    return core_sync[1] == 1'b0;
  endfunction

  // the coming edge is one at which a km_credit pulse must not count
  function automatic bit core_credit_ignored();
    return !core_rst_n || core_sync != 2'b11 || core_tail > 0;
  endfunction

  // edge counters
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_sync <= {core_sync[0], core_rst_n};
    if (!core_sync[1]) begin
      if (core_reset_age < 1000000) core_reset_age <= core_reset_age + 1;
      core_tail <= CORE_RESET_TAIL;
      core_out_edges <= 0;
    end else if (core_tail > 0) begin
      core_reset_age <= core_reset_age + 1;
      core_tail <= core_tail - 1;
    end else begin
      core_reset_age <= 0;
      if (core_out_edges < 1000000) core_out_edges <= core_out_edges + 1;
    end
  end

  always @(posedge reg_clk) begin
    csr_req_at_edge <= csr_req;
    reg_sync <= {reg_sync[0], reg_rst_n};
    if (!reg_sync[1]) begin
      if (reg_reset_age < 1000000) reg_reset_age <= reg_reset_age + 1;
      reg_tail <= REG_RESET_TAIL;
      reg_out_edges <= 0;
    end else if (reg_tail > 0) begin
      reg_reset_age <= reg_reset_age + 1;
      reg_tail <= reg_tail - 1;
    end else begin
      reg_reset_age <= 0;
      if (reg_out_edges < 1000000) reg_out_edges <= reg_out_edges + 1;
    end
  end

  // core-side checks and drivers, away from the rising edge
  always @(negedge core_clk) begin
    if (core_reset_age > 0) core_armed = 1'b1;
    check_unknowns();
    check_ready();
    watch_link();
    drive_voxels();
    watch_progress();
  end

  function automatic void check_unknowns();
    if (!core_armed) return;
    if ($isunknown(vox_ready)) fail("vox_ready is unknown");
    if ($isunknown(km_valid)) fail("km_valid is unknown");
    if ($isunknown(km_done)) fail("km_done is unknown");
  endfunction

  // vox_ready comes from a register, so one more beat may be taken in the
  // cycle right after a vox_last beat; from the next cycle it stays low
  // until the layer's clear is complete
  function automatic void check_ready();
    bit in_reset;
    bit after_reset;
    bit draining;
    // Before the bench's synchronizer has seen the first reset, the block's
    // registers hold their start state and vox_ready means nothing, as for
    // the unknown check.
    if (!core_armed) return;
    in_reset = core_reset_age > 0;
    after_reset = core_out_edges < CLEAR_GUARD;
    if (in_reset) begin
      lasts_taken = layers_done;
      last_grace = 1'b0;
      clear_left = 0;
      await_reopen = 1'b0;
      intake_closed = 1'b0;
    end
    draining = lasts_taken > layers_done && !last_grace;
    if (vox_ready === 1'b1) begin
      if (in_reset) fail("vox_ready is high while the core is in reset");
      else if (after_reset) fail($sformatf("vox_ready rose %0d cycles after the core reset ended, before the clear can have completed", core_out_edges));
      else if (draining) fail("vox_ready is high after the cycle that follows the vox_last beat, before km_done");
      else if (clear_left > 0) fail($sformatf("vox_ready rose %0d cycles after km_done, before the clear can have completed", CLEAR_GUARD - clear_left));
      if (ready_previous !== 1'b1) intake_closed = 1'b0;
      if (ready_previous !== 1'b1 && await_reopen) begin
        await_reopen = 1'b0;
        if (monitor_layer < MAX_LAYERS) layer_reopen_cycle[monitor_layer] = core_cycle;
      end
    end
    last_grace = 1'b0;
    ready_previous = vox_ready;
    if (clear_left > 0) clear_left--;
  endfunction

  function automatic void start_monitor_case();
    monitor_seen_serial = case_serial;
    monitor_layer = 0;
    armed_layer = -1;
    layers_done = 0;
    lasts_taken = 0;
    km_done_previous = 1'b0;
    for (int layer = 0; layer < MAX_LAYERS; layer++) begin
      layer_first_cycle[layer] = -1;
      layer_reopen_cycle[layer] = -1;
      layer_done_cycle[layer] = -1;
      window_valid[layer] = 1'b0;
    end
    reset_layer_state();
  endfunction

  function automatic void reset_layer_state();
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_count[lane] = 0;
      lane_signature[lane] = '0;
      lane_own[lane] = '0;
    end
    lanes_started = 0;
    lanes_with_entries = 0;
    if (monitor_layer < layer_count) begin
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (expect_count[monitor_layer][lane] > 0) lanes_with_entries++;
      end
    end
    layer_entries = 0;
    layer_last_entry_cycle = -1;
    layer_first_entry_cycle = -1;
    window_open = 1'b0;
    window_closed = 1'b0;
    layer_seen_entry = 1'b0;
    starve_left = 0;
  endfunction

  function automatic void watch_link();
    logic [7:0] arrived;
    logic [63:0] entry;
    int position;
    longint entries_before;
    bit aborted;
    bit spam;

    if (case_serial != monitor_seen_serial) start_monitor_case();

    // The receiver takes its reset at the same edge as the core, and the
    // entries of the cycle before are lost with it. Credits are sent only
    // for edges at which the interface says they do not count.
    spam = credit_spam && core_credit_ignored();
    if (core_reset_next()) begin
      for (int lane = 0; lane < LANE_COUNT; lane++) held[lane] = 0;
      km_credit = spam ? 8'hff : 8'h00;
      reset_layer_state();
      if (core_reset_age > 0 && (km_valid !== '0 || km_done !== 1'b0)) fail("km_valid or km_done is high while the core is in reset");
      km_done_previous = 1'b0;
      return;
    end
    if (core_reset_age > 0) begin
      km_credit = spam ? 8'hff : 8'h00;
      if (km_valid !== '0 || km_done !== 1'b0) fail("km_valid or km_done is high while the core is in reset");
      return;
    end

    // entries sent after a reset input was sampled and before the reset acts
    // belong to the aborted layer, so they only count against the credits
    aborted = core_reset_pending();

    // arrivals, checked against the credits returned in earlier cycles
    arrived = '0;
    entries_before = layer_entries;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (km_valid[lane] !== 1'b1) continue;
      arrived[lane] = 1'b1;
      entry = km_data[64 * lane +: 64];
      if (held[lane] >= LINK_CREDITS) fail($sformatf("lane %0d sent an entry with no credit left (%0d entries outstanding in the receiver)", lane, held[lane]));
      if ($isunknown(entry)) fail($sformatf("lane %0d sent an entry with unknown bits: %h", lane, entry));
      if (aborted) continue;
      if (monitor_layer > armed_layer || monitor_layer >= layer_count) begin
        fail($sformatf("lane %0d sent an entry outside a layer (after km_done of layer %0d)", lane, monitor_layer - 1));
        continue;
      end
      position = lane_count[lane] % ENTRIES_PER_VOXEL;
      if (position == 0) lane_own[lane] = entry[63:48];
      if (entry[63:48] == 16'hffff) fail($sformatf("layer %0d lane %0d entry %0d has own index 0xffff", monitor_layer, lane, lane_count[lane]));
      if (entry[63:48] != lane_own[lane]) fail($sformatf("layer %0d lane %0d entry %0d: own index %h changed within a voxel (was %h)", monitor_layer, lane, lane_count[lane], entry[63:48], lane_own[lane]));
      if (position == 4 && entry[31:16] != entry[63:48]) fail($sformatf("layer %0d lane %0d entry %0d: group 4 holds %h at dx = 0, not the own index %h", monitor_layer, lane, lane_count[lane], entry[31:16], entry[63:48]));
      lane_signature[lane] = signature_next(lane_signature[lane], entry);
      lane_count[lane]++;
      if (hit_from[monitor_layer][lane] >= 0 && lane_count[lane] > hit_from[monitor_layer][lane] + 1 && core_cycle != lane_previous_entry[lane] + 1) begin
        fail($sformatf("layer %0d lane %0d: entry %0d came %0d cycles after the one before, but every lookup from entry %0d on hits the row cache",
                       monitor_layer, lane, lane_count[lane] - 1, core_cycle - lane_previous_entry[lane], hit_from[monitor_layer][lane]));
      end
      lane_previous_entry[lane] = core_cycle;
      layer_entries++;
      layer_last_entry_cycle = core_cycle;
      if (layer_first_entry_cycle < 0) layer_first_entry_cycle = core_cycle;
      last_progress = core_cycle;
      if (lane_count[lane] > expect_count[monitor_layer][lane]) fail($sformatf("layer %0d lane %0d sent more than the %0d entries expected", monitor_layer, lane, expect_count[monitor_layer][lane]));
      if (lane_count[lane] == 1) begin
        lanes_started++;
        lane_first_entry[lane] = core_cycle;
      end
    end

    // throughput window: every lane that has entries in the layer is sending
    if (arrived != '0 && !aborted && monitor_layer <= armed_layer && monitor_layer < layer_count) begin
      if (!layer_seen_entry) begin
        layer_seen_entry = 1'b1;
        if (monitor_layer == 0) starve_left = starve_cycles;
      end
      if (!window_open && !window_closed && lanes_started == lanes_with_entries) begin
        window_open = 1'b1;
        window_start[monitor_layer] = core_cycle;
        window_start_time[monitor_layer] = $realtime;
        window_base = entries_before;
      end
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (arrived[lane] && !window_closed && lane_count[lane] == expect_count[monitor_layer][lane]) begin
          window_closed = 1'b1;
          window_valid[monitor_layer] = window_open;
          window_end[monitor_layer] = core_cycle;
          window_end_time[monitor_layer] = $realtime;
          window_entries[monitor_layer] = layer_entries - window_base;
        end
      end
    end

    // credits for entries received in earlier cycles
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      bit give;
      give = held[lane] > 0 && !credit_hold_mask[lane] && !(starve_left > 0 && starve_mask[lane]) && !turn_starved(lane);
      if (give && credit_delay_percent > 0) begin
        credit_random = random_next(credit_random);
        give = (credit_random % 100) >= credit_delay_percent;
      end
      km_credit[lane] = give;
      if (give) held[lane]--;
    end
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (arrived[lane]) held[lane]++;
    end
    if (spam) km_credit = 8'hff;
    if (starve_left > 0) starve_left--;
    check_turn();

    // layer end
    if (km_done === 1'b1 && !aborted) begin
      if (km_done_previous) fail("km_done was high for more than one cycle");
      else if (arrived != '0) fail($sformatf("km_done came in the same cycle as an entry of layer %0d", monitor_layer));
      else if (monitor_layer > armed_layer || monitor_layer >= layer_count) fail($sformatf("km_done came with no layer in progress (after km_done of layer %0d)", monitor_layer - 1));
      else begin
        if (layer_last_entry_cycle >= 0 && core_cycle < layer_last_entry_cycle + 2) fail($sformatf("km_done of layer %0d came %0d cycles after its last entry, not 2 or more", monitor_layer, core_cycle - layer_last_entry_cycle));
        finish_layer();
      end
      clear_left = CLEAR_GUARD - 1;
      await_reopen = 1'b1;
    end
    km_done_previous = km_done === 1'b1;
  endfunction

  // Lane i's turn starts TURN_PERIOD * i cycles after its own first entry,
  // so the lanes are starved one after another. A window closes one or two
  // entries, so a starved slice can stop with its entry queue one short of
  // full. The single credit in the middle of a turn lets one entry out, and
  // the queue is then seen completely full as well.
  function automatic longint turn_elapsed(int lane);
    if (monitor_layer != turn_layer || lane_count[lane] == 0) return -1;
    return core_cycle - lane_first_entry[lane] - TURN_PERIOD * lane;
  endfunction

  function automatic bit turn_starved(int lane);
    longint elapsed;
    elapsed = turn_elapsed(lane);
    return elapsed >= 0 && elapsed <= TURN_LENGTH + TURN_TAIL && elapsed != TURN_LENGTH;
  endfunction

  // a turn only tests the entry queue if the receiver filled up while the
  // slice still had entries to walk
  function automatic void check_turn();
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      longint elapsed;
      elapsed = turn_elapsed(lane);
      if (elapsed != TURN_LENGTH - 1 && elapsed != TURN_LENGTH + TURN_TAIL) continue;
      if (held[lane] < LINK_CREDITS) fail($sformatf("bench: lane %0d holds %0d entries in its starvation, not %0d", lane, held[lane], LINK_CREDITS));
      if (lane_count[lane] + TURN_BACKLOG > expect_count[monitor_layer][lane]) fail($sformatf("bench: lane %0d had sent %0d of its %0d entries in its starvation, so its walk was not in flow", lane, lane_count[lane], expect_count[monitor_layer][lane]));
      if (elapsed == TURN_LENGTH + TURN_TAIL) turns_done++;
    end
  endfunction

  function automatic void finish_layer();
    int mismatches;
    mismatches = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (lane_count[lane] != expect_count[monitor_layer][lane] || lane_signature[lane] != expect_signature[monitor_layer][lane]) begin
        mismatches++;
        $display("MISMATCH case %s layer %0d lane %0d: %0d entries, signature %h; expected %0d entries, signature %h",
                 case_name, monitor_layer, lane, lane_count[lane], lane_signature[lane],
                 expect_count[monitor_layer][lane], expect_signature[monitor_layer][lane]);
      end
    end
    if (mismatches > 0) fail($sformatf("case %s layer %0d: %0d lanes differ from the reference at km_done", case_name, monitor_layer, mismatches));
    if (!window_closed) window_valid[monitor_layer] = 1'b0;
    layer_done_cycle[monitor_layer] = core_cycle;
    $display("layer %0d of %s: beats in cycles %0d to %0d, intake open from cycle %0d, entries in cycles %0d to %0d, km_done in cycle %0d",
             monitor_layer, case_name, layer_first_cycle[monitor_layer], layer_last_beat_cycle[monitor_layer],
             layer_start_cycle(monitor_layer), layer_first_entry_cycle, layer_last_entry_cycle, core_cycle);
    last_progress = core_cycle;
    layers_done++;
    monitor_layer++;
    reset_layer_state();
  endfunction

  function automatic void drive_voxels();
    bit offer;
    if (drive_serial != drive_seen_serial) begin
      drive_seen_serial = drive_serial;
      drive_ptr = drive_from;
      armed_layer = drive_layer;
    end
    offer = 1'b0;
    if (drive_ptr < drive_to) begin
      if (gap_percent > 0) begin
        vox_random = random_next(vox_random);
        offer = (vox_random % 100) >= gap_percent;
      end else begin
        offer = 1'b1;
      end
    end
    if (offer) begin
      vox_valid = 1'b1;
      vox_data = beat_mem[drive_ptr][63:0];
      vox_last = beat_mem[drive_ptr][64];

      watch_rate(vox_ready === 1'b1 && !core_reset_pending());

      // a beat taken before the reset has acted is lost with the layer, so
      // the pointer only moves once the core is out of reset
      if (vox_ready === 1'b1 && !core_reset_pending()) begin
        if (drive_ptr == layer_first_beat[drive_layer]) layer_first_cycle[drive_layer] = core_cycle;
        if (vox_last) begin
          layer_last_beat_cycle[drive_layer] = core_cycle;
          lasts_taken++;
          last_grace = 1'b1;
          intake_closed = 1'b1;
          close_run();
        end
        drive_ptr++;
        last_progress = core_cycle;
      end
    end else begin
      vox_random = random_next(vox_random);
      vox_valid = 1'b0;
      vox_data = {vox_random, random_next(vox_random)};
      vox_last = vox_random[7];
    end
  endfunction

  function automatic logic [35:0] beat_block(int layer, int beat);
    logic [3:0] tag;
    logic [1:0] shift;
    tag = beat_mem[layer_first_beat[layer]][39:36];
    shift = shift_of_code(stride_mem[layer][2 * tag +: 2]);
    return {9'(layer), beat_mem[beat][35:27] >> shift, beat_mem[beat][23:15] >> shift, beat_mem[beat][11:3] >> shift};
  endfunction

  // A run of one block goes to one slice, which takes a voxel a cycle in
  // its open block. In a layer made only of long runs, every beat of a run
  // after its first must be taken in the cycle it is offered, but for the
  // few cycles that a block change can hold up the intake.
  function automatic void watch_rate(bit taken);
    logic [35:0] key;
    if (core_reset_pending()) begin
      run_beats = 0;
      run_next = -1;
      return;
    end
    key = beat_block(drive_layer, drive_ptr);
    if (drive_ptr == run_next && key == run_key) begin
      if (taken) begin
        run_beats++;
        run_next++;
      end else if (!intake_closed) begin
        run_refused++;
        if (run_refused == RATE_SLACK + 1 && layer_dense[drive_layer]) fail($sformatf("intake: beat %0d, %0d beats into a run of one coarse block, was refused in a %0dth cycle with vox_valid high", drive_ptr, run_beats, run_refused));
      end
      return;
    end
    if (!taken) return;
    close_run();
    run_key = key;
    run_next = drive_ptr + 1;
    run_beats = 1;
    run_refused = 0;
  endfunction

  function automatic void close_run();
    if (run_beats > 0 && layer_dense[int'(run_key[35:27])]) begin
      rate_runs++;
      if (run_refused > rate_worst) rate_worst = run_refused;
    end
    run_beats = 0;
    run_refused = 0;
    run_next = -1;
  endfunction

  function automatic void watch_progress();
    longint latest;
    latest = last_progress > reg_progress ? last_progress : reg_progress;
    if (core_cycle - latest > progress_limit) begin
      dump_state();
      fail($sformatf("no beat, entry, km_done or register acknowledge for %0d cycles", progress_limit));
      last_progress = core_cycle;
    end
    if (core_cycle > cycle_limit) begin
      dump_state();
      fail($sformatf("watchdog: the run exceeded %0d cycles", cycle_limit));
      cycle_limit = cycle_limit * 2;
    end
  endfunction

  function automatic void dump_state();
    $display("STATE case %s: beat %0d of range %0d..%0d (layer %0d), vox_ready %b, layer %0d collecting, %0d layers done",
             case_name, drive_ptr, drive_from, drive_to, drive_layer, vox_ready, monitor_layer, layers_done);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      $display("STATE lane %0d: %0d of %0d entries, %0d outstanding",
               lane, lane_count[lane], monitor_layer < layer_count ? expect_count[monitor_layer][lane] : 0, held[lane]);
    end
  endfunction

  // register port checker, away from the rising edge of reg_clk
  always @(negedge reg_clk) begin
    bit quiet;
    bit resetting;
    if (reg_reset_age > 0) reg_armed = 1'b1;
    quiet = reg_reset_age > 0;
    resetting = !reg_rst_n || reg_sync != 2'b11 || reg_reset_age > 0 || reg_out_edges < 2;
    if (reg_armed) begin
      if ($isunknown(csr_ack)) fail("csr_ack is unknown");
      if (quiet && csr_ack === 1'b1) fail("csr_ack is high while the register port is in reset");
      if (!resetting) begin
        if (csr_ack === 1'b1 && csr_ack_previous !== 1'b1 && csr_req_at_edge !== 1'b1) fail("csr_ack rose while csr_req was low");
        if (csr_ack === 1'b0 && csr_ack_previous === 1'b1 && csr_req_at_edge === 1'b1) fail("csr_ack fell while csr_req was still high");
        if (csr_ack === 1'b1 && $isunknown(csr_rdata)) fail("csr_rdata is unknown while csr_ack is high");
        if (csr_ack === 1'b1 && csr_ack_previous === 1'b1 && csr_rdata !== csr_rdata_previous) fail($sformatf("csr_rdata changed from %h to %h while csr_ack was high", csr_rdata_previous, csr_rdata));
      end
      if (csr_ack === 1'b1 && csr_ack_previous !== 1'b1 && !resetting && (core_reset_age > 0 || core_out_edges < CLEAR_GUARD)) begin
        fail($sformatf("csr_ack rose %0d core cycles after the core reset ended, before the clear that follows it can have completed", core_out_edges));
      end
      if (csr_ack === 1'b1 && csr_ack_previous !== 1'b1) reg_progress = core_cycle;
    end
    csr_ack_previous = csr_ack;
    csr_rdata_previous = csr_rdata;
  end

  // sequence steps
  task automatic core_step(int cycles = 1);
    repeat (cycles) @(posedge core_clk);
    #(core_period / 4.0);
  endtask

  task automatic reg_step(int cycles = 1);
    repeat (cycles) @(posedge reg_clk);
    #(REG_DRIVE_DELAY);
  endtask

  task automatic core_reset_assert();
    core_step();
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    core_step();
    core_rst_n = 1'b1;
  endtask

  // A pulse that one edge alone samples: the input falls three quarters of a
  // period after one rising edge and rises a quarter period after the next.
  task automatic core_reset_edge();
    @(posedge core_clk);
    #(core_period * 0.75);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b1;
  endtask

  // the same on reg_clk, which abandons the access in progress
  task automatic reg_reset_edge();
    @(posedge reg_clk);
    #(REG_PERIOD - REG_DRIVE_DELAY);
    reg_rst_n = 1'b0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    @(posedge reg_clk);
    #(REG_DRIVE_DELAY);
    reg_rst_n = 1'b1;

    // the port takes the reset at the second edge from here and keeps it for
    // REG_RESET_TAIL edges more, so the next drive point is the first cycle
    // after it
    reg_step(2 + REG_RESET_TAIL);
  endtask

  task automatic reg_reset_pulse();
    reg_step();
    reg_rst_n = 1'b0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    reg_step(4);
    reg_rst_n = 1'b1;
    reg_step(2 + REG_RESET_TAIL);
  endtask

  task automatic wait_ready(string what);
    int waited;
    waited = 0;
    while (vox_ready !== 1'b1) begin
      core_step();
      waited++;
      if (waited > 5000) fail($sformatf("vox_ready did not rise within 5000 cycles %s", what));
    end
  endtask

  // register access, split so that resets can meet it at each step
  task automatic csr_start_now(logic write, logic [7:0] address, logic [31:0] data);
    if (csr_ack !== 1'b0) fail("a register access was started while csr_ack was still high");
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
  endtask

  task automatic csr_start(logic write, logic [7:0] address, logic [31:0] data);
    int waited;
    waited = 0;
    reg_step();
    while (csr_ack !== 1'b0) begin
      reg_step();
      waited++;
      if (waited > CSR_TIMEOUT) fail("csr_ack stayed high before a new access");
    end
    csr_start_now(write, address, data);
  endtask

  task automatic csr_wait_ack(output logic [31:0] data);
    int waited;
    int steps;
    waited = 0;
    steps = 0;
    forever begin
      reg_step();
      steps++;
      if (csr_ack === 1'b1) begin
        csr_latency = steps;
        break;
      end
      if (core_rst_n && reg_rst_n) waited++;
      if (waited > CSR_TIMEOUT) begin
        fail($sformatf("no csr_ack within %0d reg_clk cycles for the access to 0x%02h", CSR_TIMEOUT, csr_addr));
        break;
      end
    end
    data = csr_rdata;
    if (csr_we && csr_rdata !== 32'h0) fail($sformatf("csr_rdata is %h for a write to 0x%02h, not zero", csr_rdata, csr_addr));
  endtask

  task automatic csr_finish();
    int waited;
    waited = 0;
    csr_req = 1'b0;
    forever begin
      reg_step();
      if (csr_ack === 1'b0) break;
      if (core_rst_n && reg_rst_n) waited++;
      if (waited > CSR_TIMEOUT) begin
        fail("csr_ack did not fall after csr_req fell");
        break;
      end
    end
  endtask

  task automatic csr_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    csr_start(1'b1, address, data);
    csr_wait_ack(ignored);
    csr_finish();
  endtask

  task automatic csr_read(logic [7:0] address, output logic [31:0] data);
    csr_start(1'b0, address, '0);
    csr_wait_ack(data);
    csr_finish();
  endtask

  task automatic csr_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    csr_read(address, data);
    if (data !== expected) fail($sformatf("%s: register 0x%02h reads %h, expected %h", what, address, data, expected));
  endtask

  // case files
  function automatic bit file_present(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string base;
    int lasts;
    case_name = name;
    base = {"tests/cases/", name, "/"};
    if (!file_present({base, "meta.hex"}) || !file_present({base, "beats.hex"}) || !file_present({base, "stride.hex"})
        || !file_present({base, "expect.hex"}) || !file_present({base, "counters.hex"})) return;

    // sentinels above the data width show lines that the files did not fill
    foreach (meta_mem[i]) meta_mem[i] = '1;
    foreach (stride_mem[i]) stride_mem[i] = '1;
    foreach (expect_mem[i]) expect_mem[i] = '1;
    foreach (counter_mem[i]) counter_mem[i] = '1;
    foreach (beat_mem[i]) beat_mem[i] = '1;
    foreach (hit_from[layer, lane]) hit_from[layer][lane] = -1;
    $readmemh({base, "meta.hex"}, meta_mem);
    if (meta_mem[0][32] !== 1'b0 || meta_mem[1][32] !== 1'b0 || meta_mem[2][32] !== 1'b1) begin
      fail($sformatf("%smeta.hex does not hold exactly two lines", base));
      return;
    end
    layer_count = int'(meta_mem[0][31:0]);
    beat_count = int'(meta_mem[1][31:0]);
    if (layer_count < 1 || layer_count > MAX_LAYERS || beat_count < 1 || beat_count >= MAX_BEATS) begin
      fail($sformatf("case %s has %0d layers and %0d beats, outside what the bench holds", name, layer_count, beat_count));
      return;
    end
    $readmemh({base, "beats.hex"}, beat_mem);
    $readmemh({base, "stride.hex"}, stride_mem);
    $readmemh({base, "expect.hex"}, expect_mem);
    $readmemh({base, "counters.hex"}, counter_mem);

    // beats: exactly the stated count, one vox_last a layer, the last beat closing the last layer
    lasts = 0;
    layer_first_beat[0] = 0;
    for (int beat = 0; beat < beat_count; beat++) begin
      if (beat_mem[beat][67:65] !== 3'b000) begin
        fail($sformatf("%sbeats.hex line %0d is missing or wider than 65 bits", base, beat));
        return;
      end
      if (beat_mem[beat][64]) begin
        lasts++;
        if (lasts <= layer_count) layer_first_beat[lasts] = beat + 1;
      end
    end
    if (beat_mem[beat_count][67:65] !== 3'b111) fail($sformatf("%sbeats.hex holds more than %0d lines", base, beat_count));
    if (lasts != layer_count || beat_mem[beat_count - 1][64] !== 1'b1) fail($sformatf("%sbeats.hex has %0d layer ends for %0d layers", base, lasts, layer_count));
    for (int layer = 0; layer <= layer_count; layer++) begin
      if ((stride_mem[layer][32] === 1'b0) != (layer < layer_count)) fail($sformatf("%sstride.hex does not hold %0d lines", base, layer_count));
    end
    for (int line = 0; line <= 16 * layer_count; line++) begin
      if ((expect_mem[line][64] === 1'b0) != (line < 16 * layer_count)) fail($sformatf("%sexpect.hex does not hold %0d lines", base, 16 * layer_count));
    end
    for (int line = 0; line <= COUNTERS; line++) begin
      if ((counter_mem[line][32] === 1'b0) != (line < COUNTERS)) fail($sformatf("%scounters.hex does not hold %0d lines", base, COUNTERS));
    end
    for (int layer = 0; layer < layer_count; layer++) begin
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        expect_count[layer][lane] = int'(expect_mem[16 * layer + 2 * lane][63:0]);
        expect_signature[layer][lane] = expect_mem[16 * layer + 2 * lane + 1][63:0];
        if (expect_count[layer][lane] % ENTRIES_PER_VOXEL != 0) fail($sformatf("%sexpect.hex: layer %0d lane %0d has %0d entries, not a multiple of 9", base, layer, lane, expect_count[layer][lane]));
      end
    end
    for (int layer = 0; layer < layer_count; layer++) begin
      int run;
      layer_dense[layer] = 1'b1;
      run = 1;
      for (int beat = layer_first_beat[layer] + 1; beat <= layer_first_beat[layer + 1]; beat++) begin
        if (beat < layer_first_beat[layer + 1] && beat_block(layer, beat) == beat_block(layer, beat - 1)) begin
          run++;
        end else begin
          if (run < RATE_RUN) layer_dense[layer] = 1'b0;
          run = 1;
        end
      end
    end
    $display("case %s: %0d layers, %0d beats", name, layer_count, beat_count);
  endtask

  // the STRIDE value of a layer, with the fields of the other tags filled
  // from a pattern so that a lost or reset write shows
  function automatic logic [31:0] stride_with_pattern(int layer, logic [31:0] pattern);
    logic [3:0] tag;
    logic [31:0] field;
    tag = beat_mem[layer_first_beat[layer]][39:36];
    field = 32'h3 << (2 * tag);
    return (stride_mem[layer][31:0] & field) | (pattern & ~field);
  endfunction

  // layers of the loaded case
  task automatic new_case();
    case_serial++;
    core_step(2);
  endtask

  task automatic drive_beats(int layer, int first, int last);
    drive_from = first;
    drive_to = last;
    drive_layer = layer;
    drive_serial++;
  endtask

  task automatic start_layer(int layer);
    drive_beats(layer, layer_first_beat[layer], layer_first_beat[layer + 1]);
  endtask

  task automatic wait_beats_taken(int layer);
    while (drive_ptr < layer_first_beat[layer + 1] || drive_seen_serial != drive_serial) core_step();
  endtask

  task automatic wait_layers_done(int layers);
    while (layers_done < layers) core_step();
  endtask

  // drive every layer and wait for each km_done; layer 0 may already be
  // written and started by the caller. A layer whose STRIDE equals the one
  // before is offered right after the vox_last beat, so its first beat can be
  // the one the intake holds through the walk and clear. Otherwise STRIDE is
  // written first, because whether a held beat latches the stride when taken
  // or when it opens the layer is left open.
  task automatic run_layers(bit first_started);
    for (int layer = 0; layer < layer_count; layer++) begin
      if (!(layer == 0 && first_started)) begin
        if (layer == 0 || stride_mem[layer] != stride_mem[layer - 1]) csr_write(REG_STRIDE, stride_mem[layer][31:0]);
        start_layer(layer);
      end
      wait_beats_taken(layer);
    end
    wait_layers_done(layer_count);
    if (rate_runs > 0) $display("intake: %0d runs of one block in dense layers, at most %0d cycles refused in one", rate_runs, rate_worst);
  endtask

  task automatic check_counters(string what);
    logic [31:0] data;
    int mismatches;
    mismatches = 0;
    for (int index = 0; index < COUNTERS; index++) begin
      csr_read(REG_BEATS + 8'(index), data);
      if (data !== counter_mem[index][31:0]) begin
        mismatches++;
        $display("MISMATCH case %s counter %s (0x%02h): read %h, expected %h", case_name, counter_name(index), int'(REG_BEATS) + index, data, counter_mem[index][31:0]);
      end
    end
    if (mismatches > 0) fail($sformatf("case %s %s: %0d counters differ from the reference", case_name, what, mismatches));
  endtask

  task automatic run_case(string name, int gaps, int delays, logic [7:0] starve, int starve_length);
    load_case(name);
    gap_percent = gaps;
    credit_delay_percent = delays;
    starve_mask = starve;
    starve_cycles = starve_length;
    wait_ready("after reset");
    new_case();
    run_layers(1'b0);
    check_counters("after its last layer");
  endtask

  // every lane starved in turn while the all-hit layer walks
  task automatic run_displace();
    turn_layer = 1;
    run_case("displace", 0, 0, '0, 0);
    if (turns_done != LANE_COUNT) fail($sformatf("bench: %0d of %0d lanes were starved in turn", turns_done, LANE_COUNT));
  endtask

  function automatic real per_kcycle(longint entries, longint cycles);
    if (cycles <= 0) return 0.0;
    return (real'(entries) / ENTRIES_PER_VOXEL) * 1000.0 / real'(cycles);
  endfunction

  function automatic longint layer_expected_entries(int layer);
    longint sum;
    sum = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++) sum += longint'(expect_count[layer][lane]);
    return sum;
  endfunction

  // a layer starts at its first beat, or when the intake reopens if that
  // beat was held through the previous layer's walk and clear
  function automatic longint layer_start_cycle(int layer);
    return layer_reopen_cycle[layer] > layer_first_cycle[layer] ? layer_reopen_cycle[layer] : layer_first_cycle[layer];
  endfunction

  task automatic run_workload();
    run_case("workload", 0, 0, '0, 0);
    if (!window_valid[0]) begin
      fail("workload layer 0: no cycle in which every lane had started and none had finished");
      return;
    end
    $display("FIGURE voxels_per_kcycle %0.1f", per_kcycle(window_entries[0], window_end[0] - window_start[0] + 1));

    // every lookup of layer 0 hits, so each lane sends one entry a cycle
    if (window_entries[0] < LANE_COUNT * (window_end[0] - window_start[0] + 1)) begin
      fail($sformatf("workload layer 0: %0d entries in %0d cycles of all-hit walk, fewer than 8 voxels every 9 cycles",
                     window_entries[0], window_end[0] - window_start[0] + 1));
    end
    $display("FIGURE layer0_window_start_ns %0.1f", window_start_time[0]);
    $display("FIGURE layer0_window_end_ns %0.1f", window_end_time[0]);
    $display("FIGURE layer0_voxels_per_kcycle %0.1f", per_kcycle(layer_expected_entries(0), layer_done_cycle[0] - layer_start_cycle(0)));
    if (layer_count > 1) $display("FIGURE room_voxels_per_kcycle %0.1f", per_kcycle(layer_expected_entries(1), layer_done_cycle[1] - layer_start_cycle(1)));
  endtask

  function automatic bit reuse_voxel(int x, int y, int z);
    return y == 0 && x >= 1 && x <= 6 && z >= 1 && z <= 4;
  endfunction

  // local index of a neighbor in the scene's block, or none
  function automatic logic [15:0] reuse_index(logic [15:0] index [8][8][8], int x, int y, int z);
    if (x < 0 || x > 7 || y < 0 || y > 7 || z < 0 || z > 7) return 16'hffff;
    return index[x][y][z];
  endfunction

  // One layer a slice, all voxels in one block, so arrival order, Morton
  // order and walk order are the same and voxel k is numbered k. Every
  // neighbor outside the block is absent.
  function automatic void build_reuse_case();
    logic [15:0] index [8][8][8];
    logic [15:0] first_rows;
    logic [15:0] later_rows;
    int beat;
    case_name = "reuse";
    layer_count = LANE_COUNT;
    beat_count = LANE_COUNT * REUSE_VOXELS;
    foreach (hit_from[layer, lane]) hit_from[layer][lane] = -1;
    beat = 0;
    for (int slice = 0; slice < LANE_COUNT; slice++) begin
      logic [8:0] cx;
      logic [8:0] cz;
      logic [63:0] signature;
      int voxels;
      bit found;

      // a block of this slice with the block below it in range
      found = 1'b0;
      for (int z = 0; z < 16 && !found; z++) begin
        for (int x = 0; x < 16 && !found; x++) begin
          if (block_owner(9'(x), 9'd1, 9'(z)) == 3'(slice)) begin
            cx = 9'(x);
            cz = 9'(z);
            found = 1'b1;
          end
        end
      end
      if (!found) fail($sformatf("bench: no block of slice %0d found for the reuse scene", slice));
      if (block_owner(cx, 9'd0, cz) == 3'(slice)) fail($sformatf("bench: slice %0d owns the block below its reuse block", slice));

      // beats in Morton order
      layer_first_beat[slice] = beat;
      stride_mem[slice] = '0;
      voxels = 0;
      foreach (index[x, y, z]) index[x][y][z] = 16'hffff;
      for (int code = 0; code < 512; code++) begin
        int x;
        int y;
        int z;
        x = {code[6], code[3], code[0]};
        y = {code[7], code[4], code[1]};
        z = {code[8], code[5], code[2]};
        if (!reuse_voxel(x, y, z)) continue;
        index[x][y][z] = 16'(voxels);
        beat_mem[beat] = {3'b000, 1'b0, 24'h0, 4'h0, 12'(8 * cz + z), 12'(8 + y), 12'(8 * cx + x)};
        beat++;
        voxels++;
      end
      beat_mem[beat - 1][64] = 1'b1;
      if (voxels != REUSE_VOXELS) fail($sformatf("bench: the reuse scene has %0d voxels, not %0d", voxels, REUSE_VOXELS));

      // entries, and the rows of the block below that each part looks up
      signature = '0;
      first_rows = '0;
      later_rows = '0;
      for (int code = 0; code < 512; code++) begin
        int x;
        int y;
        int z;
        x = {code[6], code[3], code[0]};
        y = {code[7], code[4], code[1]};
        z = {code[8], code[5], code[2]};
        if (!reuse_voxel(x, y, z)) continue;
        for (int group = 0; group < 9; group++) begin
          int dy;
          int dz;
          dz = group / 3 - 1;
          dy = group % 3 - 1;
          signature = signature_next(signature, {index[x][y][z], reuse_index(index, x + 1, y + dy, z + dz),
                                                 reuse_index(index, x, y + dy, z + dz), reuse_index(index, x - 1, y + dy, z + dz)});
          if (y + dy < 0) begin
            for (int dx = -1; dx <= 1; dx++) begin
              int row;
              row = 4 * ((x + dx) / 2) + (z + dz) / 2;
              if (index[x][y][z] < REUSE_FIRST) first_rows[row] = 1'b1;
              else later_rows[row] = 1'b1;
            end
          end
        end
      end
      if ($countones(first_rows) <= CACHE_ROWS / 2 || $countones(first_rows) > CACHE_ROWS || (later_rows & ~first_rows) != '0) begin
        fail($sformatf("bench: the reuse scene's first voxels fetch %0d rows, and its later ones %0d rows that they did not",
                       $countones(first_rows), $countones(later_rows & ~first_rows)));
      end

      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        expect_count[slice][lane] = lane == slice ? ENTRIES_PER_VOXEL * REUSE_VOXELS : 0;
        expect_signature[slice][lane] = lane == slice ? signature : '0;
      end
      hit_from[slice][slice] = ENTRIES_PER_VOXEL * REUSE_FIRST;
      layer_dense[slice] = 1'b0;
      $display("reuse: slice %0d block (%0d, 1, %0d), %0d rows of the block below", slice, cx, cz, $countones(first_rows));
    end
    layer_first_beat[layer_count] = beat;
    stride_mem[layer_count] = '1;

    for (int counter = 0; counter < COUNTERS; counter++) counter_mem[counter] = '0;
    counter_mem[0] = 33'(beat_count);
    counter_mem[1] = 33'(beat_count);
    counter_mem[11] = 33'(layer_count);
    counter_mem[12] = 33'(ENTRIES_PER_VOXEL * beat_count);
    counter_mem[13] = 33'(REUSE_VOXELS);
  endfunction

  // The row cache holds 16 rows and is only refilled in turn, so a row
  // fetched once in a walk that fetches no more than 16 is never fetched
  // again. Counters start from a CONTROL clear.
  task automatic run_reuse();
    build_reuse_case();
    gap_percent = 0;
    credit_delay_percent = 0;
    starve_mask = '0;
    starve_cycles = 0;
    wait_ready("after the cache case");
    csr_write(REG_CONTROL, 32'h1);
    new_case();
    run_layers(1'b0);
    check_counters("after the reuse scene");
  endtask

  task automatic run_cache();
    run_case("cache", 10, 20, '0, 0);
    run_reuse();
  endtask

  // core reset alone in mid-insert, mid-walk and mid-clear
  task automatic core_reset_restart(bit spam, bit one_edge);
    logic [31:0] stride;

    // The layer's first beat is offered through the reset, and STRIDE is
    // written in the first reg_clk cycle after the input rises. The write is
    // acknowledged only after the clear, so the beat may be taken first,
    // which is allowed only for a layer that needs the reset value.
    if (stride_with_pattern(0, '0) !== '0) fail("bench: the layer needs a STRIDE value other than the reset value, so its first beat cannot be offered through a reset");
    stride = stride_with_pattern(0, 32'haaaa_aaaa);
    credit_spam = spam;
    if (one_edge) begin
      core_reset_edge();
      new_case();
      start_layer(0);
    end else begin
      core_reset_assert();
      new_case();
      start_layer(0);
      core_step(37);
      core_rst_n = 1'b1;
    end

    fork
      csr_write(REG_STRIDE, stride);
      begin
        while (core_reset_pending()) core_step();
        credit_spam = 1'b0;
        credit_hold_mask = '0;
      end
    join
    run_layers(1'b1);
    csr_expect(REG_STRIDE, stride, "STRIDE written in the first reg_clk cycle after a core reset");
  endtask

  // a layer run to its middle: half its beats taken, or a quarter of its
  // entries sent
  task automatic layer_to_insert_middle();
    new_case();
    csr_write(REG_STRIDE, stride_with_pattern(0, 32'h5555_5555));
    start_layer(0);
    while (drive_seen_serial != drive_serial || drive_ptr < (layer_first_beat[0] + layer_first_beat[1]) / 2) core_step();
  endtask

  task automatic layer_to_walk_middle(string what);
    new_case();
    csr_write(REG_STRIDE, stride_with_pattern(0, 32'h5555_5555));
    start_layer(0);
    wait_beats_taken(0);
    while (layer_entries < layer_expected_entries(0) / 4 && layers_done == 0) core_step();
    if (layers_done != 0) fail($sformatf("bench: the layer finished before the %s", what));
  endtask

  task automatic layer_to_clear(string what);
    new_case();
    run_layers(1'b0);
    core_step(100);
    if (vox_ready !== 1'b0) fail($sformatf("bench: the clear had ended before the %s", what));
  endtask

  task automatic run_core_reset();
    load_case("reset_layer");
    gap_percent = 0;
    credit_delay_percent = 10;
    starve_mask = 8'hff;
    starve_cycles = 200;
    wait_ready("after reset");

    // mid-insert
    layer_to_insert_middle();
    core_reset_restart(1'b0, 1'b0);
    check_counters("after a core reset in mid-insert");

    // mid-walk, with entries outstanding on lanes 0 to 3
    wait_ready("after the layer");
    new_case();
    csr_write(REG_STRIDE, stride_with_pattern(0, 32'h5555_5555));
    credit_hold_mask = 8'h0f;
    start_layer(0);
    wait_beats_taken(0);
    for (int lane = 0; lane < 4; lane++) begin
      int waited;
      waited = 0;
      while (held[lane] < LINK_CREDITS && held[lane] < expect_count[0][lane]) begin
        core_step();
        waited++;
        if (waited > 20000) fail($sformatf("lane %0d did not fill its receiver", lane));
      end
    end
    if (layers_done != 0) fail("bench: the layer finished before the mid-walk reset");
    core_step(20);
    $display("core reset in mid-walk with %0d, %0d, %0d and %0d entries outstanding on lanes 0 to 3", held[0], held[1], held[2], held[3]);
    core_reset_restart(1'b1, 1'b0);
    check_counters("after a core reset in mid-walk");

    // mid-clear
    wait_ready("after the layer");
    layer_to_clear("mid-clear reset");
    core_reset_restart(1'b0, 1'b0);
    check_counters("after a core reset in mid-clear");

    // shortest reset that the integration allows, in mid-walk, with entries,
    // requests and responses crossing between the top and the slices
    wait_ready("after the layer");
    layer_to_walk_middle("short reset");
    $display("core reset of %0d cycles in mid-walk after %0d entries", SHORT_RESET, layer_entries);
    core_reset_assert();
    credit_spam = 1'b1;
    core_step(SHORT_RESET);
    core_rst_n = 1'b1;
    while (core_reset_pending()) core_step();
    credit_spam = 1'b0;
    new_case();
    run_layers(1'b0);
    check_counters("after a short core reset in mid-walk");

    // pulses that one edge samples, in mid-insert, mid-walk and mid-clear
    wait_ready("after the layer");
    layer_to_insert_middle();
    $display("one-edge core reset in mid-insert after %0d beats", drive_ptr - layer_first_beat[0]);
    core_reset_restart(1'b0, 1'b1);
    check_counters("after a one-edge core reset in mid-insert");

    wait_ready("after the layer");
    layer_to_walk_middle("one-edge reset");
    $display("one-edge core reset in mid-walk after %0d entries", layer_entries);
    core_reset_restart(1'b1, 1'b1);
    check_counters("after a one-edge core reset in mid-walk");

    wait_ready("after the layer");
    layer_to_clear("one-edge mid-clear reset");
    $display("one-edge core reset in mid-clear");
    core_reset_restart(1'b0, 1'b1);
    check_counters("after a one-edge core reset in mid-clear");
  endtask

  // register reset alone, and register accesses that meet a core reset
  task automatic run_reg_reset();
    logic [31:0] data;
    logic [31:0] stride_a;
    logic [31:0] stride_b;
    logic [31:0] value;
    int halfway;
    load_case("reset_layer");
    gap_percent = 10;
    credit_delay_percent = 10;
    starve_mask = '0;
    starve_cycles = 0;
    wait_ready("after reset");
    stride_a = stride_with_pattern(0, 32'h5a5a_5a5a);
    stride_b = stride_with_pattern(0, 32'ha5a5_a5a5);
    csr_write(REG_STRIDE, stride_a);
    csr_expect(REG_STRIDE, stride_a, "STRIDE after a write");

    // the layer runs while the register port is reset twice
    new_case();
    start_layer(0);
    fork
      begin
        wait_beats_taken(0);
        wait_layers_done(1);
      end
      begin
        csr_start(1'b0, REG_ID, '0);
        reg_step(2);
        reg_reset_pulse();
        csr_start_now(1'b0, REG_STRIDE, '0);
        csr_wait_ack(data);
        csr_finish();
        if (data !== stride_a) fail($sformatf("a read in the first cycle after a register reset that abandoned a read of ID returned %h, expected STRIDE %h", data, stride_a));

        csr_start(1'b1, REG_STRIDE, stride_b);
        csr_wait_ack(data);
        reg_reset_pulse();
        csr_start_now(1'b0, REG_STRIDE, '0);
        csr_wait_ack(data);
        csr_finish();
        if (data !== stride_b) fail($sformatf("STRIDE reads %h after a register reset met its acknowledged write, expected %h", data, stride_b));
      end
    join
    check_counters("with register resets during the layer");

    // one-edge register resets while a layer runs: in mid-insert, meeting a
    // read, in mid-walk, meeting an acknowledged write, and in mid-clear,
    // each followed by a read in the first cycle after the reset
    csr_write(REG_CONTROL, 32'h1);
    new_case();
    start_layer(0);
    fork
      begin
        wait_beats_taken(0);
        wait_layers_done(1);
      end
      begin
        while (drive_seen_serial != drive_serial || drive_ptr < (layer_first_beat[0] + layer_first_beat[1]) / 2) reg_step();
        csr_start(1'b0, REG_ID, '0);
        reg_step();
        if (layer_first_cycle[0] < 0 || drive_ptr >= layer_first_beat[1]) fail("bench: the one-edge register reset came outside the insert");
        reg_reset_edge();
        csr_start_now(1'b0, REG_STRIDE, '0);
        csr_wait_ack(data);
        csr_finish();
        if (data !== stride_b) fail($sformatf("STRIDE reads %h in the first cycle after a one-edge register reset in mid-insert, expected %h", data, stride_b));

        while (layer_entries < layer_expected_entries(0) / 4 && layers_done == 0) reg_step();
        csr_start(1'b1, REG_STRIDE, stride_a);
        csr_wait_ack(data);
        if (layers_done != 0 || layer_entries == 0) fail("bench: the one-edge register reset came outside the walk");
        reg_reset_edge();
        csr_start_now(1'b0, REG_STRIDE, '0);
        csr_wait_ack(data);
        csr_finish();
        if (data !== stride_a) fail($sformatf("STRIDE reads %h in the first cycle after a one-edge register reset met its acknowledged write, expected %h", data, stride_a));

        wait_layers_done(1);
        reg_step();
        if (vox_ready !== 1'b0) fail("bench: the one-edge register reset came after the clear");
        reg_reset_edge();
        csr_start_now(1'b0, REG_STRIDE, '0);
        csr_wait_ack(data);
        csr_finish();
        if (data !== stride_a) fail($sformatf("STRIDE reads %h in the first cycle after a one-edge register reset in mid-clear, expected %h", data, stride_a));
      end
    join
    check_counters("with one-edge register resets during the layer");

    // core reset before the core acts: a read, then a write
    csr_write(REG_STRIDE, stride_a);
    core_reset_assert();
    reg_step(3);
    csr_start(1'b0, REG_STRIDE, '0);
    for (int step = 0; step < 10; step++) begin
      reg_step();
      if (csr_ack !== 1'b0) fail("csr_ack rose for a read while the core was in reset");
    end
    core_reset_release();
    csr_wait_ack(data);
    csr_finish();
    if (data !== 32'h0) fail($sformatf("a read of STRIDE that met a core reset returned %h, not the value after the reset", data));

    core_reset_assert();
    reg_step(3);
    csr_start(1'b1, REG_STRIDE, stride_b);
    for (int step = 0; step < 10; step++) begin
      reg_step();
      if (csr_ack !== 1'b0) fail("csr_ack rose for a write while the core was in reset");
    end
    core_reset_release();
    csr_wait_ack(data);
    csr_finish();
    csr_expect(REG_STRIDE, stride_b, "STRIDE written while the core was in reset");

    // core reset after the core acted, halfway to csr_ack, well outside the
    // last reg_clk cycle before csr_ack in which the reset can be missed
    wait_ready("after a core reset");
    csr_read(REG_ID, data);
    halfway = csr_latency / 2 > 1 ? csr_latency / 2 : 1;
    $display("register access latency %0d reg_clk cycles, core reset %0d cycles after the request", csr_latency, halfway);
    csr_start(1'b1, REG_STRIDE, stride_a);
    reg_step(halfway);
    core_reset_assert();
    reg_step(3);
    for (int step = 0; step < 10; step++) begin
      reg_step();
      if (csr_ack !== 1'b0) fail("csr_ack rose for a write after the core acted and was reset");
    end
    core_reset_release();
    csr_wait_ack(data);
    csr_finish();
    csr_expect(REG_STRIDE, stride_a, "STRIDE after its write met a core reset");

    wait_ready("after a core reset");
    csr_start(1'b0, REG_STRIDE, '0);
    reg_step(halfway);
    core_reset_assert();
    reg_step(13);
    core_reset_release();
    csr_wait_ack(data);
    csr_finish();
    if (data !== 32'h0) fail($sformatf("a read of STRIDE that met a core reset after the core acted returned %h, not the value after the reset", data));

    // one-edge core resets that meet an access after the core acted, a write
    // and then a read, and a write before the core acts
    wait_ready("after a core reset");
    csr_start(1'b1, REG_STRIDE, stride_b);
    reg_step(halfway);
    core_reset_edge();
    csr_wait_ack(data);
    csr_finish();
    csr_expect(REG_STRIDE, stride_b, "STRIDE after its write met a one-edge core reset");

    wait_ready("after a core reset");
    csr_start(1'b0, REG_STRIDE, '0);
    reg_step(halfway);
    core_reset_edge();
    csr_wait_ack(data);
    csr_finish();
    if (data !== 32'h0) fail($sformatf("a read of STRIDE that met a one-edge core reset after the core acted returned %h, not the value after the reset", data));

    wait_ready("after a core reset");
    csr_start(1'b1, REG_STRIDE, stride_a);
    core_reset_edge();
    csr_wait_ack(data);
    csr_finish();
    csr_expect(REG_STRIDE, stride_a, "STRIDE after its write met a one-edge core reset before the core acted");

    // core reset while csr_ack is high
    wait_ready("after a core reset");
    csr_write(REG_STRIDE, stride_b);
    csr_start(1'b0, REG_STRIDE, '0);
    csr_wait_ack(value);
    if (value !== stride_b) fail($sformatf("STRIDE reads %h, expected %h", value, stride_b));
    core_reset_assert();
    reg_step(10);
    if (csr_ack !== 1'b1 || csr_rdata !== value) fail("csr_ack or csr_rdata changed during a core reset while csr_req was high");
    csr_req = 1'b0;
    reg_step(5);
    core_reset_release();
    csr_finish();
    csr_expect(REG_STRIDE, 32'h0, "STRIDE after a core reset");

    // the core still maps a layer, with counters cleared by the last reset
    run_case("reset_layer", 10, 10, '0, 0);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [3:0] tag;
    logic [1:0] shift;
    logic [7:0] unlisted [8];
    load_case("reset_layer");
    gap_percent = 0;
    credit_delay_percent = 0;
    starve_mask = '0;
    starve_cycles = 0;
    wait_ready("after reset");

    // identification and idle state
    csr_expect(REG_ID, ID_VALUE, "ID");
    csr_read(REG_LANES, data);
    if (data !== LOOKUP_LANES) fail($sformatf("LANES reads %h, expected %0d", data, LOOKUP_LANES));
    csr_expect(REG_STATUS, 32'h0, "STATUS after reset");
    csr_expect(REG_STRIDE, 32'h0, "STRIDE after reset");

    // STRIDE holds every bit
    csr_write(REG_STRIDE, 32'hffff_ffff);
    csr_expect(REG_STRIDE, 32'hffff_ffff, "STRIDE");
    csr_write(REG_STRIDE, 32'ha5a5_5a5a);
    csr_expect(REG_STRIDE, 32'ha5a5_5a5a, "STRIDE");
    csr_write(REG_STRIDE, 32'h0);
    csr_expect(REG_STRIDE, 32'h0, "STRIDE");

    // unlisted addresses read zero and ignore writes
    unlisted = '{8'h05, 8'h06, 8'h07, 8'h16, 8'h17, 8'h40, 8'h80, 8'hff};
    foreach (unlisted[index]) begin
      csr_write(unlisted[index], 32'hffff_ffff);
      csr_expect(unlisted[index], 32'h0, "unlisted address");
    end
    csr_expect(REG_STRIDE, 32'h0, "STRIDE after writes to unlisted addresses");

    // STATUS through a layer: open after its first beat, walking while the
    // receiver holds every credit, clearing after km_done
    new_case();
    csr_write(REG_STRIDE, stride_with_pattern(0, 32'h9999_9999));
    tag = beat_mem[layer_first_beat[0]][39:36];
    shift = shift_of_code(stride_mem[0][2 * tag +: 2]);
    drive_beats(0, layer_first_beat[0], layer_first_beat[0] + 1);
    while (drive_ptr < drive_to || drive_seen_serial != drive_serial) core_step();
    csr_read(REG_STATUS, status);
    if (status !== {22'h0, shift, tag, 1'b0, 1'b1, PHASE_INSERT}) fail($sformatf("STATUS reads %h after the first beat, expected phase insert, layer open, tag %0d, shift %0d", status, tag, shift));

    credit_hold_mask = 8'hff;
    drive_beats(0, layer_first_beat[0] + 1, layer_first_beat[1]);
    wait_beats_taken(0);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      while (held[lane] < LINK_CREDITS && held[lane] < expect_count[0][lane]) core_step();
    end
    csr_read(REG_STATUS, status);
    if (status[1:0] !== PHASE_WALK || status[9:4] !== {shift, tag} || status[31:10] !== '0 || status[3] !== 1'b0) fail($sformatf("STATUS reads %h while the walk waits for credits, expected phase walk, tag %0d, shift %0d", status, tag, shift));
    credit_hold_mask = '0;
    wait_layers_done(1);
    csr_read(REG_STATUS, status);
    if (status[1:0] !== PHASE_CLEAR) fail($sformatf("STATUS reads %h just after km_done, expected phase clear", status));
    wait_ready("after the layer");
    csr_read(REG_STATUS, status);
    if (status[2:0] !== {1'b0, PHASE_INSERT}) fail($sformatf("STATUS reads %h after the clear, expected phase insert with no layer open", status));
    check_counters("after the STATUS layer");

    // read-only registers and a CONTROL write without bit 0 change nothing
    csr_write(REG_CONTROL, 32'hffff_fffe);
    for (int address = int'(REG_ID); address <= int'(REG_LAYER_VOXELS); address++) begin
      if (address != int'(REG_CONTROL) && address != int'(REG_STRIDE) && !(address > int'(REG_STRIDE) && address < int'(REG_BEATS))) csr_write(8'(address), 32'hffff_ffff);
    end
    csr_expect(REG_ID, ID_VALUE, "ID after a write");
    csr_expect(REG_LANES, LOOKUP_LANES, "LANES after a write");
    csr_read(REG_STATUS, status);
    if (status[2:0] !== {1'b0, PHASE_INSERT}) fail($sformatf("STATUS reads %h after a write, expected phase insert with no layer open", status));
    check_counters("after writes to read-only registers");

    // CONTROL bit 0 clears every counter; LAYER_VOXELS is a register of the
    // last layer, not a counter, so it is left unchecked here
    csr_write(REG_CONTROL, 32'h1);
    for (int index = 0; index < COUNTERS - 1; index++) begin
      csr_expect(REG_BEATS + 8'(index), 32'h0, {counter_name(index), " after CONTROL"});
    end

    // and the counters count again from zero
    new_case();
    run_layers(1'b0);
    check_counters("after CONTROL cleared the counters");
  endtask

  function automatic int name_seed(string name);
    int seed;
    seed = 17;
    for (int index = 0; index < name.len(); index++) seed = seed * 31 + int'(name[index]);
    return seed;
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("max_errors=%d", max_errors));
    seed = name_seed(test_name);
    void'($value$plusargs("seed=%d", seed));
    vox_random = 32'(seed) | 32'h1;
    credit_random = random_next(32'(seed) ^ 32'h5bd1_e995) | 32'h1;
    if (core_period < 0.2 || core_period > 100.0) begin
      $display("BENCH FAIL");
      $fatal(1, "core period %f ns is out of range", core_period);
    end
    $display("test %s, core period %0.3f ns, seed %0d", test_name, core_period, seed);

    // reg_clk edges are offset so that they never meet a core_clk edge or drive point
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #3.301;
        forever begin
          reg_clk = ~reg_clk;
          #(REG_PERIOD / 2.0);
        end
      end
    join_none

    // both resets from power-up
    core_step(20);
    core_rst_n = 1'b1;
    reg_step(3);
    reg_rst_n = 1'b1;
    reg_step(2);

    case (test_name)
      "workload": run_workload();
      "strides": run_case("strides", 30, 20, 8'h4a, 2000);
      "drops": run_case("drops", 10, 20, '0, 0);
      "index_full": run_case("index_full", 3, 5, '0, 0);
      "collide": run_case("collide", 10, 20, '0, 0);
      "cache": run_cache();
      "edges": run_case("edges", 10, 20, '0, 0);
      "remote": run_case("remote", 0, 10, '0, 0);
      "displace": run_displace();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "registers": run_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    core_step(10);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count > 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", error_count);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
