module kmb_sequencer
  import kmb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     alloc_valid,
  input  logic [2:0]               alloc_slice,
  input  logic                     alloc_voxel,
  input  logic                     alloc_last,
  output logic                     rob_full,
  output logic                     rob_high,

  input  logic [SLICES-1:0]        out_valid,
  input  logic [SLICES-1:0][1:0]   out_code,

  output logic                     num_valid,
  output logic [15:0]              num_base,
  output logic [7:0]               num_mark,
  output logic [SLICES-1:0][7:0]   num_own,
  output logic                     num_drain,

  input  logic [SLICES-1:0]        sts_drained,
  input  logic [SLICES-1:0]        sts_cleared,
  input  logic                     walk_done,
  output logic                     cfg_walk,
  output logic                     cfg_clear,

  output logic [1:0]               phase,
  output logic                     insert_phase,
  output logic                     layer_reset,
  output logic [15:0]              index_count,

  output logic [3:0]               numbered_count,
  output logic [3:0]               drop_index_count,
  output logic [3:0]               drop_way_count,
  output logic [3:0]               drop_brick_count
);

  localparam int WINDOW = 8;

  typedef enum logic [1:0] {
    PHASE_INSERT = 2'd0,
    PHASE_DRAIN = 2'd1,
    PHASE_WALK = 2'd2,
    PHASE_CLEAR = 2'd3
  } phase_t;

  // reorder buffer, place 0 is the oldest
  logic [ROB_DEPTH-1:0]       place_valid_q;
  logic [ROB_DEPTH-1:0][2:0]  place_slice_q;
  logic [ROB_DEPTH-1:0]       place_ready_q;
  logic [ROB_DEPTH-1:0]       place_accepted_q;
  logic [ROB_DEPTH-1:0]       place_last_q;
  logic [5:0]                 count_q;

  logic [SLICES-1:0]          outcome_valid_q;
  logic [SLICES-1:0][1:0]     outcome_code_q;

  logic [SLICES-1:0][ROB_DEPTH-1:0] oldest_waiting;
  logic [ROB_DEPTH-1:0]       set_ready;
  logic [ROB_DEPTH-1:0]       set_accepted;

  logic [WINDOW-1:0]          retire;
  logic [WINDOW-1:0]          eligible;
  logic [WINDOW-1:0]          numbered;
  logic [WINDOW:0]            shift_select;
  logic [3:0]                 retire_count;
  logic [3:0]                 eligible_total;
  logic [3:0]                 number_total;
  logic [3:0]                 room;
  logic [WINDOW:0][3:0]       accepted_before;
  logic                       near_end;
  logic                       mark_retires;
  logic [15:0]                index_q;

  logic [ROB_DEPTH-1:0]       pre_valid;
  logic [ROB_DEPTH-1:0][2:0]  pre_slice;
  logic [ROB_DEPTH-1:0]       pre_ready;
  logic [ROB_DEPTH-1:0]       pre_accepted;
  logic [ROB_DEPTH-1:0]       pre_last;

  logic [ROB_DEPTH-1:0]       next_valid;
  logic [ROB_DEPTH-1:0][2:0]  next_slice;
  logic [ROB_DEPTH-1:0]       next_ready;
  logic [ROB_DEPTH-1:0]       next_accepted;
  logic [ROB_DEPTH-1:0]       next_last;

  phase_t                     phase_q;
  logic [SLICES-1:0]          drained_in_q;
  logic [SLICES-1:0]          cleared_in_q;
  logic [SLICES-1:0]          drained_q;
  logic [SLICES-1:0]          cleared_q;
  logic [1:0]                 reset_wait_q;
  logic                       clear_pending_q;
  logic                       cfg_walk_q;
  logic                       cfg_clear_q;
  logic                       layer_reset_q;
  logic [3:0]                 way_total;
  logic [3:0]                 brick_total;

  // outcomes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_valid_q <= '0;
    end else begin
      outcome_valid_q <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    outcome_code_q <= out_code;
  end

  // each slice answers in its own arrival order, so an outcome belongs to
  // the oldest place of that slice that is still waiting
  always_comb begin
    logic found;
    oldest_waiting = '0;
    for (int s = 0; s < SLICES; s++) begin
      found = 1'b0;
      for (int j = 0; j < ROB_DEPTH; j++) begin
        if (!found && place_valid_q[j] && !place_ready_q[j] && place_slice_q[j] == 3'(s)) begin
          oldest_waiting[s][j] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  always_comb begin
    set_ready = '0;
    set_accepted = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (outcome_valid_q[s]) begin
        set_ready = set_ready | oldest_waiting[s];
        if (outcome_code_q[s] == 2'd0) begin
          set_accepted = set_accepted | oldest_waiting[s];
        end
      end
    end
  end

  // retirement window
  always_comb begin
    logic ready_run;
    ready_run = 1'b1;
    for (int k = 0; k < WINDOW; k++) begin
      shift_select[k] = ready_run & ~place_ready_q[k];
      ready_run = ready_run & place_ready_q[k];
      retire[k] = ready_run;
      eligible[k] = ready_run & place_accepted_q[k];
    end
    shift_select[WINDOW] = ready_run;
  end

  // the counter stops at 0xFFFF, so near the end only the first few
  // accepted places of the window receive a number; every place ahead of a
  // retiring one retires too, so the counts come from the accepted bits
  // alone and the retirement length only selects among them
  assign near_end = (index_q[15:4] == 12'hfff);
  assign room = ~index_q[3:0];

  always_comb begin
    logic [3:0] running;
    running = '0;
    for (int k = 0; k <= WINDOW; k++) begin
      accepted_before[k] = running;
      if (k < WINDOW) begin
        running = running + {3'd0, place_accepted_q[k]};
      end
    end
  end

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      numbered[k] = eligible[k] & (~near_end | (accepted_before[k] < room));
    end
    retire_count = '0;
    eligible_total = '0;
    for (int step = 0; step <= WINDOW; step++) begin
      if (shift_select[step]) begin
        retire_count = retire_count | 4'(step);
        eligible_total = eligible_total | accepted_before[step];
      end
    end
    number_total = eligible_total;
    if (near_end && eligible_total > room) begin
      number_total = room;
    end
    mark_retires = 1'b0;
    for (int k = 0; k < WINDOW; k++) begin
      mark_retires = mark_retires | (retire[k] & place_last_q[k]);
    end
  end

  // allocation and outcome update
  always_comb begin
    pre_valid = place_valid_q;
    pre_slice = place_slice_q;
    pre_ready = place_ready_q | set_ready;
    pre_accepted = place_accepted_q | set_accepted;
    pre_last = place_last_q;
    for (int j = 0; j < ROB_DEPTH; j++) begin
      if (alloc_valid && count_q == 6'(j)) begin
        pre_valid[j] = 1'b1;
        pre_slice[j] = alloc_slice;
        pre_ready[j] = ~alloc_voxel;
        pre_accepted[j] = 1'b0;
        pre_last[j] = alloc_last;
      end
    end
  end

  // shift out the retired places
  always_comb begin
    next_valid = '0;
    next_slice = '0;
    next_ready = '0;
    next_accepted = '0;
    next_last = '0;
    for (int j = 0; j < ROB_DEPTH; j++) begin
      for (int step = 0; step <= WINDOW; step++) begin
        if (shift_select[step] && j + step < ROB_DEPTH) begin
          next_valid[j] = pre_valid[j + step];
          next_slice[j] = pre_slice[j + step];
          next_ready[j] = pre_ready[j + step];
          next_accepted[j] = pre_accepted[j + step];
          next_last[j] = pre_last[j + step];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid_q <= '0;
      place_ready_q <= '0;
      count_q <= '0;
    end else begin
      place_valid_q <= next_valid;
      place_ready_q <= next_ready;
      count_q <= count_q + {5'd0, alloc_valid} - {2'd0, retire_count};
    end
  end

  always_ff @(posedge clk) begin
    place_slice_q <= next_slice;
    place_accepted_q <= next_accepted;
    place_last_q <= next_last;
  end

  assign rob_full = (count_q == 6'(ROB_DEPTH));
  assign rob_high = (count_q == 6'(ROB_DEPTH - 1));

  // index counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_q <= '0;
    end else if (layer_reset_q) begin
      index_q <= '0;
    end else begin
      index_q <= index_q + {12'd0, number_total};
    end
  end

  assign index_count = index_q;

  // number broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      num_valid <= 1'b0;
      num_drain <= 1'b0;
    end else begin
      num_valid <= |retire;
      num_drain <= mark_retires;
    end
  end

  always_ff @(posedge clk) begin
    num_base <= index_q;
    num_mark <= numbered;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < WINDOW; k++) begin
        num_own[s][k] <= eligible[k] & (place_slice_q[k] == 3'(s));
      end
    end
  end

  // counter events
  always_comb begin
    way_total = '0;
    brick_total = '0;
    for (int s = 0; s < SLICES; s++) begin
      way_total = way_total + {3'd0, outcome_valid_q[s] & (outcome_code_q[s] == 2'd1)};
      brick_total = brick_total + {3'd0, outcome_valid_q[s] & (outcome_code_q[s] == 2'd2)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      numbered_count <= '0;
      drop_index_count <= '0;
      drop_way_count <= '0;
      drop_brick_count <= '0;
    end else begin
      numbered_count <= number_total;
      drop_index_count <= eligible_total - number_total;
      drop_way_count <= way_total;
      drop_brick_count <= brick_total;
    end
  end

  // phase control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_in_q <= '0;
      cleared_in_q <= '0;
    end else begin
      drained_in_q <= sts_drained;
      cleared_in_q <= sts_cleared;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= PHASE_CLEAR;
      drained_q <= '0;
      cleared_q <= '0;
      reset_wait_q <= '0;
      clear_pending_q <= 1'b1;
      cfg_walk_q <= 1'b0;
      cfg_clear_q <= 1'b0;
      layer_reset_q <= 1'b0;
    end else begin
      cfg_walk_q <= 1'b0;
      cfg_clear_q <= 1'b0;
      layer_reset_q <= 1'b0;
      if (reset_wait_q != 2'd3) begin
        reset_wait_q <= reset_wait_q + 2'd1;
      end
      if (clear_pending_q && reset_wait_q == 2'd3) begin
        clear_pending_q <= 1'b0;
        cfg_clear_q <= 1'b1;
      end
      case (phase_q)
        PHASE_INSERT: begin
          if (mark_retires) begin
            phase_q <= PHASE_DRAIN;
          end
        end
        PHASE_DRAIN: begin
          drained_q <= drained_q | drained_in_q;
          if (&drained_q) begin
            drained_q <= '0;
            cfg_walk_q <= 1'b1;
            phase_q <= PHASE_WALK;
          end
        end
        PHASE_WALK: begin
          if (walk_done) begin
            clear_pending_q <= 1'b1;
            phase_q <= PHASE_CLEAR;
          end
        end
        PHASE_CLEAR: begin
          cleared_q <= cleared_q | cleared_in_q;
          if (&cleared_q) begin
            cleared_q <= '0;
            layer_reset_q <= 1'b1;
            phase_q <= PHASE_INSERT;
          end
        end
      endcase
    end
  end

  assign phase = phase_q;
  assign insert_phase = (phase_q == PHASE_INSERT);
  assign layer_reset = layer_reset_q;
  assign cfg_walk = cfg_walk_q;
  assign cfg_clear = cfg_clear_q;

endmodule
