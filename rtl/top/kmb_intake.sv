module kmb_intake
  import kmb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              vox_valid,
  output logic              vox_ready,
  input  logic [39:0]       vox_data,
  input  logic              vox_last,

  input  logic [31:0]       stride,
  input  logic              insert_phase,
  input  logic              layer_reset,

  input  logic [SLICES-1:0] queue_full,
  input  logic [SLICES-1:0] queue_high,
  input  logic              rob_full,
  input  logic              rob_high,
  output logic              dispatch_valid,
  output logic [2:0]        dispatch_owner,
  output logic [35:0]       dispatch_coords,
  output logic              dispatch_voxel,
  output logic              dispatch_last,

  output logic              layer_open,
  output logic [3:0]        layer_tag,
  output logic [1:0]        layer_shift,

  output logic              beat_event,
  output logic              drop_tag_event,
  output logic              drop_align_event,
  output logic              drop_duplicate_event,
  output logic              drop_order_event
);

  // every beat taken is either dropped or pushed into the skid buffer, so
  // it holds all beats in the pipeline plus the two that the registered
  // ready can still admit
  localparam int SKID_DEPTH = 8;

  logic        ready_q;
  logic        pin_valid_q;
  logic        pin_ready_q;
  logic [39:0] pin_data_q;
  logic        pin_last_q;
  logic        beat_taken;

  logic        beat_valid_q;
  logic [39:0] beat_data_q;
  logic        beat_last_q;
  logic        beat_hold;
  logic        beat_process;
  logic        closed_q;
  logic        layer_open_q;
  logic [3:0]  layer_tag_q;
  logic [1:0]  layer_shift_q;

  logic [3:0]  beat_tag;
  logic [1:0]  tag_code;
  logic [1:0]  tag_shift;
  logic [1:0]  beat_shift;
  logic [11:0] beat_x;
  logic [11:0] beat_y;
  logic [11:0] beat_z;
  logic        beat_drop_tag;
  logic        beat_drop_align;

  logic        check_valid_q;
  logic [35:0] check_coords;
  logic        check_drop_tag_q;
  logic        check_drop_align_q;
  logic        check_last_q;

  logic [11:0] scaled_x;
  logic [11:0] scaled_y;
  logic [11:0] scaled_z;
  logic [11:0] beat_scaled_x;
  logic [11:0] beat_scaled_y;
  logic [11:0] beat_scaled_z;
  logic [35:0] beat_code;
  logic [35:0] check_code_q;
  logic        ahead_pass_q;
  logic        equal_ahead_q;
  logic        below_ahead_q;
  logic        equal_reference_q;
  logic        below_reference_q;
  logic [35:0] reference_q;
  logic        reference_valid_q;
  logic        early_drop;
  logic        duplicate;
  logic        out_of_order;
  logic        pass;
  logic        push;

  logic [8:0]  coarse_x;
  logic [8:0]  coarse_y;
  logic [8:0]  coarse_z;
  logic [7:0]  owner_mix;
  logic [2:0]  owner;

  logic [SKID_DEPTH-1:0][35:0] skid_coords;
  logic [SKID_DEPTH-1:0][2:0]  skid_owner;
  logic [SKID_DEPTH-1:0]       skid_voxel;
  logic [SKID_DEPTH-1:0]       skid_last;
  logic [3:0]  skid_write_q;
  logic [3:0]  skid_read_q;
  logic [3:0]  skid_used;
  logic        skid_empty;
  logic        take;
  logic [2:0]  head_owner;
  logic        same_owner;
  logic        queue_blocked;
  logic        rob_blocked;
  logic        head_voxel;
  logic        dispatch_valid_q;
  logic [2:0]  dispatch_owner_q;
  logic [35:0] dispatch_coords_q;
  logic        dispatch_voxel_q;
  logic        dispatch_last_q;

  logic [1:0]  in_flight_q;
  logic [4:0]  reserved;
  logic        ready_next;

  // pin registers
  always_ff @(posedge clk) begin
    pin_valid_q <= vox_valid;
    pin_data_q <= vox_data;
    pin_last_q <= vox_last;
    pin_ready_q <= ready_q;
  end

  assign beat_taken = pin_valid_q & pin_ready_q;

  // beat stage
  // a beat in the cycle after a vox_last beat is taken before the
  // registered ready can fall, so it waits here and opens the next layer
  assign beat_hold = beat_valid_q & closed_q;
  assign beat_process = beat_valid_q & ~closed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else if (!beat_hold) begin
      beat_valid_q <= beat_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!beat_hold) begin
      beat_data_q <= pin_data_q;
      beat_last_q <= pin_last_q;
    end
  end

  assign beat_x = beat_data_q[11:0];
  assign beat_y = beat_data_q[23:12];
  assign beat_z = beat_data_q[35:24];
  assign beat_tag = beat_data_q[39:36];
  assign tag_code = stride[2 * beat_tag +: 2];
  assign tag_shift = {tag_code[1], tag_code[0] & ~tag_code[1]};
  assign beat_shift = layer_open_q ? layer_shift_q : tag_shift;
  assign beat_drop_tag = layer_open_q & (beat_tag != layer_tag_q);

  always_comb begin
    beat_drop_align = 1'b0;
    if (beat_shift[0]) begin
      beat_drop_align = beat_x[0] | beat_y[0] | beat_z[0];
    end
    if (beat_shift[1]) begin
      beat_drop_align = (|beat_x[1:0]) | (|beat_y[1:0]) | (|beat_z[1:0]);
    end
  end

  // layer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_open_q <= 1'b0;
      layer_tag_q <= '0;
      layer_shift_q <= '0;
      closed_q <= 1'b0;
    end else if (layer_reset) begin
      layer_open_q <= 1'b0;
      closed_q <= 1'b0;
    end else if (beat_process) begin
      if (!layer_open_q) begin
        layer_open_q <= 1'b1;
        layer_tag_q <= beat_tag;
        layer_shift_q <= tag_shift;
      end
      if (beat_last_q) begin
        closed_q <= 1'b1;
      end
    end
  end

  assign layer_open = layer_open_q;
  assign layer_tag = layer_tag_q;
  assign layer_shift = layer_shift_q;

  // order checks
  // the reference of a beat is the code of the beat just ahead of it if
  // that one passes, else the reference register; both compares are made
  // a stage early so that the one-cycle reference loop only selects
  assign beat_scaled_x = beat_x >> beat_shift;
  assign beat_scaled_y = beat_y >> beat_shift;
  assign beat_scaled_z = beat_z >> beat_shift;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      beat_code[3 * i] = beat_scaled_x[i];
      beat_code[3 * i + 1] = beat_scaled_y[i];
      beat_code[3 * i + 2] = beat_scaled_z[i];
    end
  end

  // check stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid_q <= 1'b0;
      ahead_pass_q <= 1'b0;
    end else begin
      check_valid_q <= beat_process;
      ahead_pass_q <= pass;
    end
  end

  always_ff @(posedge clk) begin
    check_code_q <= beat_code;
    check_drop_tag_q <= beat_drop_tag;
    check_drop_align_q <= beat_drop_align;
    check_last_q <= beat_last_q;
    equal_ahead_q <= (beat_code == check_code_q);
    below_ahead_q <= (beat_code < check_code_q);
    equal_reference_q <= reference_valid_q & (beat_code == reference_q);
    below_reference_q <= reference_valid_q & (beat_code < reference_q);
  end

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      scaled_x[i] = check_code_q[3 * i];
      scaled_y[i] = check_code_q[3 * i + 1];
      scaled_z[i] = check_code_q[3 * i + 2];
    end
  end

  assign check_coords = {scaled_z, scaled_y, scaled_x};

  assign early_drop = check_drop_tag_q | check_drop_align_q;
  assign duplicate = ahead_pass_q ? equal_ahead_q : equal_reference_q;
  assign out_of_order = ahead_pass_q ? below_ahead_q : below_reference_q;
  assign pass = check_valid_q & ~early_drop & ~duplicate & ~out_of_order;
  assign push = pass | (check_valid_q & check_last_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_valid_q <= 1'b0;
    end else if (layer_reset) begin
      reference_valid_q <= 1'b0;
    end else if (pass) begin
      reference_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass) begin
      reference_q <= check_code_q;
    end
  end

  // owner hash
  assign coarse_x = scaled_x[11:3];
  assign coarse_y = scaled_y[11:3];
  assign coarse_z = scaled_z[11:3];
  assign owner_mix = coarse_x[8:1] ^ {coarse_y[5:1], coarse_y[8:6]} ^ {coarse_z[2:1], coarse_z[8:3]};
  assign owner = {coarse_z[0], coarse_y[0], coarse_x[0]} ^ owner_mix[2:0] ^ owner_mix[5:3] ^ {1'b0, owner_mix[7:6]};

  // drop events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_event <= 1'b0;
      drop_tag_event <= 1'b0;
      drop_align_event <= 1'b0;
      drop_duplicate_event <= 1'b0;
      drop_order_event <= 1'b0;
    end else begin
      beat_event <= beat_taken;
      drop_tag_event <= check_valid_q & check_drop_tag_q;
      drop_align_event <= check_valid_q & ~check_drop_tag_q & check_drop_align_q;
      drop_duplicate_event <= check_valid_q & ~early_drop & duplicate;
      drop_order_event <= check_valid_q & ~early_drop & out_of_order;
    end
  end

  // skid buffer
  assign skid_used = skid_write_q - skid_read_q;
  assign skid_empty = (skid_write_q == skid_read_q);
  assign head_owner = skid_owner[skid_read_q[2:0]];
  assign head_voxel = skid_voxel[skid_read_q[2:0]];
  // the queue and buffer counts are a cycle old, so the dispatch still on
  // its way counts against them
  assign same_owner = dispatch_valid_q & dispatch_voxel_q & (dispatch_owner_q == head_owner);
  assign queue_blocked = queue_full[head_owner] | (queue_high[head_owner] & same_owner);
  assign rob_blocked = rob_full | (rob_high & dispatch_valid_q);
  assign take = ~skid_empty & ~rob_blocked & ~(head_voxel & queue_blocked);

  for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_skid
    logic        entry_clk;
    logic [35:0] coords_q;
    logic [2:0]  owner_q;
    logic        voxel_q;
    logic        last_q;

    kmb_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push & (skid_write_q[2:0] == 3'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      coords_q <= check_coords;
      owner_q <= owner;
      voxel_q <= pass;
      last_q <= check_last_q;
    end

    assign skid_coords[e] = coords_q;
    assign skid_owner[e] = owner_q;
    assign skid_voxel[e] = voxel_q;
    assign skid_last[e] = last_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_q <= '0;
      skid_read_q <= '0;
    end else begin
      if (push) begin
        skid_write_q <= skid_write_q + 4'd1;
      end
      if (take) begin
        skid_read_q <= skid_read_q + 4'd1;
      end
    end
  end

  // dispatch registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid_q <= 1'b0;
    end else begin
      dispatch_valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    dispatch_owner_q <= head_owner;
    dispatch_coords_q <= skid_coords[skid_read_q[2:0]];
    dispatch_voxel_q <= head_voxel;
    dispatch_last_q <= skid_last[skid_read_q[2:0]];
  end

  assign dispatch_valid = dispatch_valid_q;
  assign dispatch_owner = dispatch_owner_q;
  assign dispatch_coords = dispatch_coords_q;
  assign dispatch_voxel = dispatch_voxel_q;
  assign dispatch_last = dispatch_last_q;

  // ready
  // beats between the pins and the skid buffer count as if all were pushed
  assign reserved = {1'b0, skid_used} + {3'd0, in_flight_q} + {4'd0, beat_taken} + {4'd0, ready_q};
  assign ready_next = insert_phase & ~closed_q & ~(beat_taken & pin_last_q) & ~(beat_valid_q & beat_last_q) & (reserved < 5'(SKID_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_q <= '0;
      ready_q <= 1'b0;
    end else begin
      in_flight_q <= in_flight_q + {1'b0, beat_taken} - {1'b0, check_valid_q};
      ready_q <= ready_next;
    end
  end

  assign vox_ready = ready_q;

endmodule
