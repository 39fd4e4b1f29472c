module kmb_walk_issue #(
  parameter int LANES = 3,
  parameter int PORTS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  shift,
  input  logic        voxel_valid,
  input  logic [15:0] voxel_index,
  input  logic [11:0] voxel_x,
  input  logic [11:0] voxel_y,
  input  logic [11:0] voxel_z,
  input  logic [6:0]  voxel_base,
  input  logic [7:0]  voxel_mask,
  output logic        voxel_take,
  input  logic [2:0]  room,
  input  logic        advance,
  output logic        issue,
  output logic [1:0]  issue_entries,
  output logic        busy,
  output logic        lookup_valid,
  output logic [3:0]  lookup_window,
  output logic [15:0] lookup_index,
  output logic [PORTS-1:0] port_absent,
  output logic [PORTS-1:0] port_local,
  output logic [32:0] port_tag [PORTS],
  output logic [2:0]  port_owner [PORTS],
  output logic [1:0]  port_bank [PORTS],
  output logic [7:0]  port_address [PORTS],
  output logic [1:0]  lane_port [LANES],
  output logic [2:0]  lane_slot [LANES]
);

  localparam int WINDOWS = (27 + LANES - 1) / LANES;

  // With three lanes a window is one group, whose two rows hold dx = +1
  // and dx = -1, so two row ports serve it and dx = 0 shares one of them.
  function automatic int port_lane(input int port);
    port_lane = (LANES == 3 && port == 1) ? 2 : port;
  endfunction

  logic        voxel_q;
  logic [3:0]  window_q;
  logic [15:0] index_q;
  logic [11:0] x_q;
  logic [11:0] y_q;
  logic [11:0] z_q;
  logic [6:0]  base_q;
  logic [7:0]  mask_q;

  logic              last_window;
  logic [11:0]       limit;
  logic [6:0]        brick_address [8];
  logic [LANES-1:0]  absent_next;
  logic [LANES-1:0]  local_next;
  logic [32:0]       tag_next [LANES];
  logic [2:0]        owner_next [LANES];
  logic [1:0]        bank_next [LANES];
  logic [7:0]        address_next [LANES];
  logic [2:0]        slot_next [LANES];

  function automatic logic [11:0] step(input logic [11:0] value, input logic plus, input logic minus);
    if (plus) begin
      step = value + 12'd1;
    end else if (minus) begin
      step = value - 12'd1;
    end else begin
      step = value;
    end
  endfunction

  function automatic logic [2:0] owner_of(input logic [26:0] key);
    logic [7:0] ux;
    logic [7:0] uy;
    logic [7:0] uz;
    logic [7:0] u;
    ux = key[8:1];
    uy = key[17:10];
    uz = key[26:19];
    u = ux ^ {uy[4:0], uy[7:5]} ^ {uz[1:0], uz[7:2]};
    owner_of = {key[18], key[9], key[0]} ^ u[2:0] ^ u[5:3] ^ {1'b0, u[7:6]};
  endfunction

  // window issue
  assign last_window = window_q == 4'(WINDOWS - 1);
  assign issue = voxel_q && (!lookup_valid || advance) && ({1'b0, issue_entries} <= room);
  assign voxel_take = voxel_valid && (!voxel_q || (issue && last_window));
  assign busy = voxel_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      voxel_q <= 1'b0;
      window_q <= '0;
    end else if (voxel_take) begin
      voxel_q <= 1'b1;
      window_q <= '0;
    end else if (issue) begin
      voxel_q <= !last_window;
      window_q <= window_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (voxel_take) begin
      index_q <= voxel_index;
      x_q <= voxel_x;
      y_q <= voxel_y;
      z_q <= voxel_z;
      base_q <= voxel_base;
      mask_q <= voxel_mask;
    end
  end

  // brick addresses of the own coarse block
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      brick_address[b] = base_q;
      for (int k = 0; k < b; k++) begin
        brick_address[b] = brick_address[b] + 7'(mask_q[k]);
      end
    end
  end

  assign limit = 12'hfff >> shift;

  // neighbors of the window
  always_comb begin
    issue_entries = '0;
    for (int i = 0; i < LANES; i++) begin
      logic [4:0]  lookup;
      logic [3:0]  group;
      logic [1:0]  column;
      logic [2:0]  plus;
      logic [2:0]  minus;
      logic [11:0] nx;
      logic [11:0] ny;
      logic [11:0] nz;
      logic        outside;
      logic        leaves_block;
      logic [2:0]  brick;

      lookup = 5'(32'(window_q) * LANES + i);
      group = 4'(lookup / 5'd3);
      column = 2'(lookup % 5'd3);
      plus = {group >= 4'd6, group == 4'd2 || group == 4'd5 || group == 4'd8, column == 2'd0};
      minus = {group <= 4'd2, group == 4'd0 || group == 4'd3 || group == 4'd6, column == 2'd2};

      nx = step(x_q, plus[0], minus[0]);
      ny = step(y_q, plus[1], minus[1]);
      nz = step(z_q, plus[2], minus[2]);

      outside = (plus[0] && x_q == limit) || (minus[0] && x_q == '0)
             || (plus[1] && y_q == limit) || (minus[1] && y_q == '0)
             || (plus[2] && z_q == limit) || (minus[2] && z_q == '0);
      leaves_block = (plus[0] && x_q[2:0] == 3'd7) || (minus[0] && x_q[2:0] == 3'd0)
                  || (plus[1] && y_q[2:0] == 3'd7) || (minus[1] && y_q[2:0] == 3'd0)
                  || (plus[2] && z_q[2:0] == 3'd7) || (minus[2] && z_q[2:0] == 3'd0);
      brick = {nz[2], ny[2], nx[2]};

      absent_next[i] = lookup >= 5'd27 || outside || (!leaves_block && !mask_q[brick]);
      local_next[i] = !leaves_block;
      tag_next[i] = {nz[11:3], ny[11:3], nx[11:3], brick, nz[1], ny[1], nx[1]};
      owner_next[i] = owner_of(tag_next[i][32:6]);
      bank_next[i] = {ny[1], nx[1]};
      address_next[i] = {brick_address[brick], nz[1]};
      slot_next[i] = {nz[0], ny[0], nx[0]};

      if (lookup < 5'd27 && column == 2'd2) begin
        issue_entries = issue_entries + 2'd1;
      end
    end
  end

  // lookup stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (!lookup_valid || advance) begin
      lookup_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      lookup_window <= window_q;
      lookup_index <= index_q;
      lane_slot <= slot_next;
      for (int p = 0; p < PORTS; p++) begin
        port_absent[p] <= absent_next[port_lane(p)];
        port_local[p] <= local_next[port_lane(p)];
        port_tag[p] <= tag_next[port_lane(p)];
        port_owner[p] <= owner_next[port_lane(p)];
        port_bank[p] <= bank_next[port_lane(p)];
        port_address[p] <= address_next[port_lane(p)];
      end
    end
  end

  // row port of each lane
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    if (LANES == 3 && i == 1) begin : g_shared
      logic odd_q;

      // x and x + 1 share a row when x is even, x and x - 1 when it is odd
      always_ff @(posedge clk) begin
        if (issue) begin
          odd_q <= x_q[0];
        end
      end

      assign lane_port[i] = {1'b0, odd_q};
    end else begin : g_own
      assign lane_port[i] = (LANES == 3 && i == 2) ? 2'd1 : 2'(i);
    end
  end

endmodule
