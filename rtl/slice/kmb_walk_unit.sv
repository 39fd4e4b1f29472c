module kmb_walk_unit
  import kmb_pkg::NO_INDEX;
#(
  parameter int LANES = kmb_pkg::LANES
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         walk_start,
  input  logic         clear_start,
  input  logic [1:0]   shift,
  output logic         walk_done,
  output logic [1:0]   tbl_ce,
  output logic [7:0]   tbl_addr [2],
  input  logic [63:0]  tbl_rdata [2],
  output logic [3:0]   bank_ce,
  output logic [7:0]   bank_addr [4],
  input  logic [127:0] bank_rdata [4],
  output logic         xq_out_valid,
  output logic [2:0]   xq_out_dest,
  output logic [34:0]  xq_out_data,
  input  logic         xq_out_credit,
  input  logic         xq_in_valid,
  input  logic [2:0]   xq_in_src,
  input  logic [34:0]  xq_in_data,
  output logic         xq_in_credit,
  output logic         xr_out_valid,
  output logic [2:0]   xr_out_dest,
  output logic [129:0] xr_out_data,
  input  logic         xr_out_credit,
  input  logic         xr_in_valid,
  input  logic [129:0] xr_in_data,
  output logic         xr_in_credit,
  output logic         ent_valid,
  output logic [63:0]  ent_data,
  input  logic         ent_credit
);

  localparam int PORTS = LANES == 3 ? 2 : LANES;

  logic         walking_q;
  logic         finished;
  logic         active_q;
  logic         invalidate;

  logic         scan_read;
  logic [7:0]   scan_set;
  logic         row_read;
  logic [1:0]   row_bank;
  logic [7:0]   row_address;
  logic         voxel_valid;
  logic [15:0]  voxel_index;
  logic [11:0]  voxel_x;
  logic [11:0]  voxel_y;
  logic [11:0]  voxel_z;
  logic [6:0]   voxel_base;
  logic [7:0]   voxel_mask;
  logic         voxel_take;
  logic         enumerator_idle;

  logic [2:0]   room;
  logic         advance;
  logic         issue;
  logic [1:0]   issue_entries;
  logic         issue_busy;
  logic         lookup_valid;
  logic [3:0]   lookup_window;
  logic [15:0]  lookup_index;
  logic [PORTS-1:0] port_absent;
  logic [PORTS-1:0] port_local;
  logic [32:0]  port_tag [PORTS];
  logic [2:0]   port_owner [PORTS];
  logic [1:0]   port_bank [PORTS];
  logic [7:0]   port_address [PORTS];
  logic [1:0]   lane_port [LANES];
  logic [2:0]   lane_slot [LANES];

  logic [PORTS-1:0] cache_hit;
  logic [127:0] cache_row [PORTS];
  logic         waiting;
  logic         fill_valid;
  logic [32:0]  fill_tag;
  logic [127:0] fill_row;

  logic [PORTS-1:0] port_read;
  logic [PORTS-1:0] port_blocked;
  logic [PORTS-1:0] port_bypass;
  logic [PORTS-1:0] port_miss;
  logic [PORTS-1:0] port_request;
  logic [LANES-1:0] lane_read;
  logic [1:0]   lane_bank [LANES];
  logic [15:0]  lane_value [LANES];
  logic         read_enable;
  logic [3:0]   walk_bank_read;
  logic [7:0]   walk_bank_address [4];
  logic         assembly_idle;

  logic         server_table_read;
  logic [7:0]   server_set [2];
  logic [3:0]   server_bank_read;
  logic [7:0]   server_bank_address;

  // walk state
  assign invalidate = walk_start || clear_start;

  assign finished = walking_q && enumerator_idle && !issue_busy && !lookup_valid && assembly_idle;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      walking_q <= 1'b0;
      active_q <= 1'b0;
      walk_done <= 1'b0;
    end else begin
      walk_done <= finished;
      if (clear_start) begin
        walking_q <= 1'b0;
        active_q <= 1'b0;
      end else if (walk_start) begin
        walking_q <= 1'b1;
        active_q <= 1'b1;
      end else if (finished) begin
        walking_q <= 1'b0;
      end
    end
  end

  kmb_walk_enumerator u_enumerator (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .walk_start(walk_start),
    .table_busy(server_table_read),
    .table_read(scan_read),
    .table_set(scan_set),
    .table_rdata(tbl_rdata),
    .bank_busy(server_bank_read | walk_bank_read),
    .bank_read(row_read),
    .bank_index(row_bank),
    .bank_address(row_address),
    .bank_rdata(bank_rdata),
    .voxel_valid(voxel_valid),
    .voxel_index(voxel_index),
    .voxel_x(voxel_x),
    .voxel_y(voxel_y),
    .voxel_z(voxel_z),
    .voxel_base(voxel_base),
    .voxel_mask(voxel_mask),
    .voxel_take(voxel_take),
    .idle(enumerator_idle)
  );

  kmb_walk_issue #(.LANES(LANES), .PORTS(PORTS)) u_issue (
    .clk(core_clk),
    .rst_n(rst_n),
    .shift(shift),
    .voxel_valid(voxel_valid),
    .voxel_index(voxel_index),
    .voxel_x(voxel_x),
    .voxel_y(voxel_y),
    .voxel_z(voxel_z),
    .voxel_base(voxel_base),
    .voxel_mask(voxel_mask),
    .voxel_take(voxel_take),
    .room(room),
    .advance(advance),
    .issue(issue),
    .issue_entries(issue_entries),
    .busy(issue_busy),
    .lookup_valid(lookup_valid),
    .lookup_window(lookup_window),
    .lookup_index(lookup_index),
    .port_absent(port_absent),
    .port_local(port_local),
    .port_tag(port_tag),
    .port_owner(port_owner),
    .port_bank(port_bank),
    .port_address(port_address),
    .lane_port(lane_port),
    .lane_slot(lane_slot)
  );

  kmb_row_cache #(.PORTS(PORTS)) u_cache (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .invalidate(invalidate),
    .fill(fill_valid),
    .fill_tag(fill_tag),
    .fill_row(fill_row),
    .lookup_tag(port_tag),
    .lookup_hit(cache_hit),
    .lookup_row(cache_row)
  );

  // lookup stage
  // A response counts as a hit for its row in the cycle it is filled, so the
  // window moves on without a second compare. Ports that share a row ask for
  // it once, through the lowest of them.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic first;
      first = 1'b1;
      for (int q = 0; q < p; q++) begin
        if (!port_absent[q] && !port_local[q] && port_tag[q] == port_tag[p]) begin
          first = 1'b0;
        end
      end
      port_read[p] = !port_absent[p] && port_local[p];
      port_blocked[p] = port_read[p] && server_bank_read[port_bank[p]];
      port_bypass[p] = fill_valid && fill_tag == port_tag[p];
      port_miss[p] = !port_absent[p] && !port_local[p] && !cache_hit[p] && !port_bypass[p];
      port_request[p] = lookup_valid && port_miss[p] && first;
    end
  end

  assign advance = lookup_valid && port_miss == '0 && port_blocked == '0;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_read[i] = 1'b0;
      lane_bank[i] = '0;
      lane_value[i] = NO_INDEX;
      for (int p = 0; p < PORTS; p++) begin
        if (lane_port[i] == 2'(p)) begin
          lane_read[i] = port_read[p];
          lane_bank[i] = port_bank[p];
          if (port_absent[p]) begin
            lane_value[i] = NO_INDEX;
          end else if (port_bypass[p]) begin
            lane_value[i] = fill_row[16*lane_slot[i] +: 16];
          end else begin
            lane_value[i] = cache_row[p][16*lane_slot[i] +: 16];
          end
        end
      end
    end
  end

  // Banks are left idle while the window waits on a remote row, and are read
  // again in the cycle of each fill, when the window may move on.
  assign read_enable = lookup_valid && (!waiting || fill_valid);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      walk_bank_read[k] = 1'b0;
      walk_bank_address[k] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (port_read[p] && port_bank[p] == 2'(k)) begin
          walk_bank_read[k] = read_enable;
          walk_bank_address[k] = port_address[p];
        end
      end
    end
  end

  kmb_walk_miss #(.PORTS(PORTS)) u_miss (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .request(port_request),
    .port_tag(port_tag),
    .port_owner(port_owner),
    .waiting(waiting),
    .fill_valid(fill_valid),
    .fill_tag(fill_tag),
    .fill_row(fill_row),
    .xq_out_valid(xq_out_valid),
    .xq_out_dest(xq_out_dest),
    .xq_out_data(xq_out_data),
    .xq_out_credit(xq_out_credit),
    .xr_in_valid(xr_in_valid),
    .xr_in_data(xr_in_data),
    .xr_in_credit(xr_in_credit)
  );

  kmb_walk_assembly #(.LANES(LANES)) u_assembly (
    .clk(core_clk),
    .rst_n(rst_n),
    .advance(advance),
    .lookup_window(lookup_window),
    .lookup_index(lookup_index),
    .lane_read(lane_read),
    .lane_bank(lane_bank),
    .lane_slot(lane_slot),
    .lane_value(lane_value),
    .bank_rdata(bank_rdata),
    .issue(issue),
    .issue_entries(issue_entries),
    .room(room),
    .idle(assembly_idle),
    .ent_valid(ent_valid),
    .ent_data(ent_data),
    .ent_credit(ent_credit)
  );

  kmb_request_server u_server (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .active(active_q),
    .xq_in_valid(xq_in_valid),
    .xq_in_src(xq_in_src),
    .xq_in_data(xq_in_data),
    .xq_in_credit(xq_in_credit),
    .xr_out_valid(xr_out_valid),
    .xr_out_dest(xr_out_dest),
    .xr_out_data(xr_out_data),
    .xr_out_credit(xr_out_credit),
    .table_read(server_table_read),
    .table_set(server_set),
    .table_rdata(tbl_rdata),
    .bank_read(server_bank_read),
    .bank_address(server_bank_address),
    .bank_rdata(bank_rdata)
  );

  // memory ports, service first
  assign tbl_ce = {2{server_table_read || scan_read}};

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      tbl_addr[w] = server_table_read ? server_set[w] : scan_set;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic enumerator_read;
      enumerator_read = row_read && row_bank == 2'(k);
      bank_ce[k] = server_bank_read[k] || walk_bank_read[k] || enumerator_read;
      if (server_bank_read[k]) begin
        bank_addr[k] = server_bank_address;
      end else if (walk_bank_read[k]) begin
        bank_addr[k] = walk_bank_address[k];
      end else begin
        bank_addr[k] = row_address;
      end
    end
  end

endmodule
