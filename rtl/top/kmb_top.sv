module kmb_top
  import kmb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         vox_valid,
  output logic         vox_ready,
  // bits above the tag are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  vox_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         vox_last,
  output logic [7:0]   km_valid,
  output logic [511:0] km_data,
  input  logic [7:0]   km_credit,
  output logic         km_done,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_we,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,
  input  logic         scan_en,
  // the top's own chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic [40:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [40:0]  scan_out
);

  logic       core_sync_n;
  logic [1:0] core_stretch_q;
  logic       slice_reset_n;
  logic       slice_reset_q;
  logic       core_reset_n;
  logic       reg_sync_n;
  logic [1:0] reg_stretch_q;
  logic       reg_reset_n;

  logic [31:0] stride;
  logic        insert_phase;
  logic        layer_reset;
  logic [1:0]  phase;
  logic        layer_open;
  logic [3:0]  layer_tag;
  logic [1:0]  layer_shift;

  logic              dispatch_valid;
  logic [2:0]        dispatch_owner;
  logic [35:0]       dispatch_coords;
  logic              dispatch_voxel;
  logic              dispatch_last;
  logic [SLICES-1:0] queue_full;
  logic [SLICES-1:0] queue_high;
  logic              rob_full;
  logic              rob_high;

  logic                   num_valid;
  logic [15:0]            num_base;
  logic [7:0]             num_mark;
  logic [SLICES-1:0][7:0] num_own;
  logic                   num_drain;
  logic                   cfg_walk;
  logic                   cfg_clear;
  logic [15:0]            index_count;

  logic        beat_event;
  logic        drop_tag_event;
  logic        drop_align_event;
  logic        drop_duplicate_event;
  logic        drop_order_event;
  logic [3:0]  numbered_count;
  logic [3:0]  drop_index_count;
  logic [3:0]  drop_way_count;
  logic [3:0]  drop_brick_count;

  logic        access_request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        core_ready;

  logic [SLICES-1:0]        ins_valid;
  logic [SLICES-1:0][35:0]  ins_data;
  logic [SLICES-1:0]        ins_credit;
  logic [SLICES-1:0]        out_valid;
  logic [SLICES-1:0][1:0]   out_code;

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
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0][2:0]   xr_in_src;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLICES-1:0][129:0] xr_in_data;
  logic [SLICES-1:0]        xr_in_credit;

  logic [SLICES-1:0]        ent_valid;
  logic [SLICES-1:0][63:0]  ent_data;
  logic [SLICES-1:0]        ent_credit;

  logic [SLICES-1:0]        sts_drained;
  logic [SLICES-1:0]        sts_walked;
  logic [SLICES-1:0]        sts_cleared;
  logic [SLICES-1:0]        sts_displaced;
  logic [SLICES-1:0]        sts_block_drop;

  logic [SLICES-1:0][63:0]  km_lane_data;

  // core reset
  kmb_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .rst_out_n(core_sync_n)
  );

  // a reset that the synchronizer samples at one edge is held for four cycles
  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      core_stretch_q <= '0;
    end else if (core_stretch_q != 2'd3) begin
      core_stretch_q <= core_stretch_q + 2'd1;
    end
  end

  assign slice_reset_n = core_sync_n & (core_stretch_q == 2'd3);

  // every slice registers its reset pin once more for its inner logic, so the
  // top enters reset with the pins and leaves it one cycle after them
  always_ff @(posedge core_clk) begin
    slice_reset_q <= slice_reset_n;
  end

  assign core_reset_n = core_sync_n & slice_reset_q;

  // register reset
  kmb_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_in_n(reg_rst_n),
    .rst_out_n(reg_sync_n)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_sync_n) begin
      reg_stretch_q <= '0;
    end else if (reg_stretch_q != 2'd3) begin
      reg_stretch_q <= reg_stretch_q + 2'd1;
    end
  end

  assign reg_reset_n = reg_sync_n & (reg_stretch_q == 2'd3);

  // voxel intake
  kmb_intake u_intake (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .vox_valid(vox_valid),
    .vox_ready(vox_ready),
    .vox_data(vox_data[39:0]),
    .vox_last(vox_last),
    .stride(stride),
    .insert_phase(insert_phase),
    .layer_reset(layer_reset),
    .queue_full(queue_full),
    .queue_high(queue_high),
    .rob_full(rob_full),
    .rob_high(rob_high),
    .dispatch_valid(dispatch_valid),
    .dispatch_owner(dispatch_owner),
    .dispatch_coords(dispatch_coords),
    .dispatch_voxel(dispatch_voxel),
    .dispatch_last(dispatch_last),
    .layer_open(layer_open),
    .layer_tag(layer_tag),
    .layer_shift(layer_shift),
    .beat_event(beat_event),
    .drop_tag_event(drop_tag_event),
    .drop_align_event(drop_align_event),
    .drop_duplicate_event(drop_duplicate_event),
    .drop_order_event(drop_order_event)
  );

  kmb_distributor u_distributor (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .dispatch_valid(dispatch_valid),
    .dispatch_owner(dispatch_owner),
    .dispatch_coords(dispatch_coords),
    .dispatch_voxel(dispatch_voxel),
    .queue_full(queue_full),
    .queue_high(queue_high),
    .ins_valid(ins_valid),
    .ins_data(ins_data),
    .ins_credit(ins_credit)
  );

  kmb_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .alloc_valid(dispatch_valid),
    .alloc_slice(dispatch_owner),
    .alloc_voxel(dispatch_voxel),
    .alloc_last(dispatch_last),
    .rob_full(rob_full),
    .rob_high(rob_high),
    .out_valid(out_valid),
    .out_code(out_code),
    .num_valid(num_valid),
    .num_base(num_base),
    .num_mark(num_mark),
    .num_own(num_own),
    .num_drain(num_drain),
    .sts_drained(sts_drained),
    .sts_cleared(sts_cleared),
    .walk_done(km_done),
    .cfg_walk(cfg_walk),
    .cfg_clear(cfg_clear),
    .phase(phase),
    .insert_phase(insert_phase),
    .layer_reset(layer_reset),
    .index_count(index_count),
    .numbered_count(numbered_count),
    .drop_index_count(drop_index_count),
    .drop_way_count(drop_way_count),
    .drop_brick_count(drop_brick_count)
  );

  // remote row networks
  kmb_crossbar #(
    .WIDTH(35),
    .SEND_SOURCE(1'b1)
  ) u_request_xbar (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(xq_out_valid),
    .in_dest(xq_out_dest),
    .in_data(xq_out_data),
    .in_credit(xq_out_credit),
    .out_valid(xq_in_valid),
    .out_src(xq_in_src),
    .out_data(xq_in_data),
    .out_credit(xq_in_credit)
  );

  kmb_crossbar #(
    .WIDTH(130),
    .SEND_SOURCE(1'b0)
  ) u_response_xbar (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(xr_out_valid),
    .in_dest(xr_out_dest),
    .in_data(xr_out_data),
    .in_credit(xr_out_credit),
    .out_valid(xr_in_valid),
    .out_src(xr_in_src),
    .out_data(xr_in_data),
    .out_credit(xr_in_credit)
  );

  // kernel-map link
  kmb_link u_link (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .ent_valid(ent_valid),
    .ent_data(ent_data),
    .ent_credit(ent_credit),
    .sts_walked(sts_walked),
    .km_valid(km_valid),
    .km_data(km_lane_data),
    .km_credit(km_credit),
    .km_done(km_done)
  );

  assign km_data = km_lane_data;

  // registers
  kmb_register_port u_register_port (
    .clk(reg_clk),
    .rst_n(reg_reset_n),
    .scan_en(scan_en),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_ack(access_ack),
    .access_rdata(access_rdata),
    .core_ready(core_ready)
  );

  kmb_register_file u_register_file (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_ack(access_ack),
    .access_rdata(access_rdata),
    .core_ready(core_ready),
    .stride(stride),
    .phase(phase),
    .layer_open(layer_open),
    .layer_tag(layer_tag),
    .layer_shift(layer_shift),
    .beat_event(beat_event),
    .numbered_count(numbered_count),
    .drop_tag_event(drop_tag_event),
    .drop_align_event(drop_align_event),
    .drop_duplicate_event(drop_duplicate_event),
    .drop_order_event(drop_order_event),
    .drop_way_count(drop_way_count),
    .drop_brick_count(drop_brick_count),
    .drop_index_count(drop_index_count),
    .sts_block_drop(sts_block_drop),
    .sts_displaced(sts_displaced),
    .layer_done(km_done),
    .entries_sent(km_valid),
    .layer_voxels(index_count)
  );

  // slices
  kmb_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(slice_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .ins_valid(ins_valid[0]),
    .ins_data(ins_data[0]),
    .ins_credit(ins_credit[0]),
    .out_valid(out_valid[0]),
    .out_code(out_code[0]),
    .num_valid(num_valid),
    .num_base(num_base),
    .num_mark(num_mark),
    .num_own(num_own[0]),
    .num_drain(num_drain),
    .xq_out_valid(xq_out_valid[0]),
    .xq_out_dest(xq_out_dest[0]),
    .xq_out_data(xq_out_data[0]),
    .xq_out_credit(xq_out_credit[0]),
    .xq_in_valid(xq_in_valid[0]),
    .xq_in_src(xq_in_src[0]),
    .xq_in_data(xq_in_data[0]),
    .xq_in_credit(xq_in_credit[0]),
    .xr_out_valid(xr_out_valid[0]),
    .xr_out_dest(xr_out_dest[0]),
    .xr_out_data(xr_out_data[0]),
    .xr_out_credit(xr_out_credit[0]),
    .xr_in_valid(xr_in_valid[0]),
    .xr_in_data(xr_in_data[0]),
    .xr_in_credit(xr_in_credit[0]),
    .ent_valid(ent_valid[0]),
    .ent_data(ent_data[0]),
    .ent_credit(ent_credit[0]),
    .cfg_shift(layer_shift),
    .cfg_walk(cfg_walk),
    .cfg_clear(cfg_clear),
    .sts_drained(sts_drained[0]),
    .sts_walked(sts_walked[0]),
    .sts_cleared(sts_cleared[0]),
    .sts_displaced(sts_displaced[0]),
    .sts_block_drop(sts_block_drop[0])
  );

  kmb_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(slice_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .ins_valid(ins_valid[1]),
    .ins_data(ins_data[1]),
    .ins_credit(ins_credit[1]),
    .out_valid(out_valid[1]),
    .out_code(out_code[1]),
    .num_valid(num_valid),
    .num_base(num_base),
    .num_mark(num_mark),
    .num_own(num_own[1]),
    .num_drain(num_drain),
    .xq_out_valid(xq_out_valid[1]),
    .xq_out_dest(xq_out_dest[1]),
    .xq_out_data(xq_out_data[1]),
    .xq_out_credit(xq_out_credit[1]),
    .xq_in_valid(xq_in_valid[1]),
    .xq_in_src(xq_in_src[1]),
    .xq_in_data(xq_in_data[1]),
    .xq_in_credit(xq_in_credit[1]),
    .xr_out_valid(xr_out_valid[1]),
    .xr_out_dest(xr_out_dest[1]),
    .xr_out_data(xr_out_data[1]),
    .xr_out_credit(xr_out_credit[1]),
    .xr_in_valid(xr_in_valid[1]),
    .xr_in_data(xr_in_data[1]),
    .xr_in_credit(xr_in_credit[1]),
    .ent_valid(ent_valid[1]),
    .ent_data(ent_data[1]),
    .ent_credit(ent_credit[1]),
    .cfg_shift(layer_shift),
    .cfg_walk(cfg_walk),
    .cfg_clear(cfg_clear),
    .sts_drained(sts_drained[1]),
    .sts_walked(sts_walked[1]),
    .sts_cleared(sts_cleared[1]),
    .sts_displaced(sts_displaced[1]),
    .sts_block_drop(sts_block_drop[1])
  );

  kmb_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(slice_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .ins_valid(ins_valid[2]),
    .ins_data(ins_data[2]),
    .ins_credit(ins_credit[2]),
    .out_valid(out_valid[2]),
    .out_code(out_code[2]),
    .num_valid(num_valid),
    .num_base(num_base),
    .num_mark(num_mark),
    .num_own(num_own[2]),
    .num_drain(num_drain),
    .xq_out_valid(xq_out_valid[2]),
    .xq_out_dest(xq_out_dest[2]),
    .xq_out_data(xq_out_data[2]),
    .xq_out_credit(xq_out_credit[2]),
    .xq_in_valid(xq_in_valid[2]),
    .xq_in_src(xq_in_src[2]),
    .xq_in_data(xq_in_data[2]),
    .xq_in_credit(xq_in_credit[2]),
    .xr_out_valid(xr_out_valid[2]),
    .xr_out_dest(xr_out_dest[2]),
    .xr_out_data(xr_out_data[2]),
    .xr_out_credit(xr_out_credit[2]),
    .xr_in_valid(xr_in_valid[2]),
    .xr_in_data(xr_in_data[2]),
    .xr_in_credit(xr_in_credit[2]),
    .ent_valid(ent_valid[2]),
    .ent_data(ent_data[2]),
    .ent_credit(ent_credit[2]),
    .cfg_shift(layer_shift),
    .cfg_walk(cfg_walk),
    .cfg_clear(cfg_clear),
    .sts_drained(sts_drained[2]),
    .sts_walked(sts_walked[2]),
    .sts_cleared(sts_cleared[2]),
    .sts_displaced(sts_displaced[2]),
    .sts_block_drop(sts_block_drop[2])
  );

  kmb_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(slice_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .ins_valid(ins_valid[3]),
    .ins_data(ins_data[3]),
    .ins_credit(ins_credit[3]),
    .out_valid(out_valid[3]),
    .out_code(out_code[3]),
    .num_valid(num_valid),
    .num_base(num_base),
    .num_mark(num_mark),
    .num_own(num_own[3]),
    .num_drain(num_drain),
    .xq_out_valid(xq_out_valid[3]),
    .xq_out_dest(xq_out_dest[3]),
    .xq_out_data(xq_out_data[3]),
    .xq_out_credit(xq_out_credit[3]),
    .xq_in_valid(xq_in_valid[3]),
    .xq_in_src(xq_in_src[3]),
    .xq_in_data(xq_in_data[3]),
    .xq_in_credit(xq_in_credit[3]),
    .xr_out_valid(xr_out_valid[3]),
    .xr_out_dest(xr_out_dest[3]),
    .xr_out_data(xr_out_data[3]),
    .xr_out_credit(xr_out_credit[3]),
    .xr_in_valid(xr_in_valid[3]),
    .xr_in_data(xr_in_data[3]),
    .xr_in_credit(xr_in_credit[3]),
    .ent_valid(ent_valid[3]),
    .ent_data(ent_data[3]),
    .ent_credit(ent_credit[3]),
    .cfg_shift(layer_shift),
    .cfg_walk(cfg_walk),
    .cfg_clear(cfg_clear),
    .sts_drained(sts_drained[3]),
    .sts_walked(sts_walked[3]),
    .sts_cleared(sts_cleared[3]),
    .sts_displaced(sts_displaced[3]),
    .sts_block_drop(sts_block_drop[3])
  );

  kmb_slice u_slice4 (
    .core_clk(core_clk),
    .core_rst_n(slice_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .ins_valid(ins_valid[4]),
    .ins_data(ins_data[4]),
    .ins_credit(ins_credit[4]),
    .out_valid(out_valid[4]),
    .out_code(out_code[4]),
    .num_valid(num_valid),
    .num_base(num_base),
    .num_mark(num_mark),
    .num_own(num_own[4]),
    .num_drain(num_drain),
    .xq_out_valid(xq_out_valid[4]),
    .xq_out_dest(xq_out_dest[4]),
    .xq_out_data(xq_out_data[4]),
    .xq_out_credit(xq_out_credit[4]),
    .xq_in_valid(xq_in_valid[4]),
    .xq_in_src(xq_in_src[4]),
    .xq_in_data(xq_in_data[4]),
    .xq_in_credit(xq_in_credit[4]),
    .xr_out_valid(xr_out_valid[4]),
    .xr_out_dest(xr_out_dest[4]),
    .xr_out_data(xr_out_data[4]),
    .xr_out_credit(xr_out_credit[4]),
    .xr_in_valid(xr_in_valid[4]),
    .xr_in_data(xr_in_data[4]),
    .xr_in_credit(xr_in_credit[4]),
    .ent_valid(ent_valid[4]),
    .ent_data(ent_data[4]),
    .ent_credit(ent_credit[4]),
    .cfg_shift(layer_shift),
    .cfg_walk(cfg_walk),
    .cfg_clear(cfg_clear),
    .sts_drained(sts_drained[4]),
    .sts_walked(sts_walked[4]),
    .sts_cleared(sts_cleared[4]),
    .sts_displaced(sts_displaced[4]),
    .sts_block_drop(sts_block_drop[4])
  );

  kmb_slice u_slice5 (
    .core_clk(core_clk),
    .core_rst_n(slice_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .ins_valid(ins_valid[5]),
    .ins_data(ins_data[5]),
    .ins_credit(ins_credit[5]),
    .out_valid(out_valid[5]),
    .out_code(out_code[5]),
    .num_valid(num_valid),
    .num_base(num_base),
    .num_mark(num_mark),
    .num_own(num_own[5]),
    .num_drain(num_drain),
    .xq_out_valid(xq_out_valid[5]),
    .xq_out_dest(xq_out_dest[5]),
    .xq_out_data(xq_out_data[5]),
    .xq_out_credit(xq_out_credit[5]),
    .xq_in_valid(xq_in_valid[5]),
    .xq_in_src(xq_in_src[5]),
    .xq_in_data(xq_in_data[5]),
    .xq_in_credit(xq_in_credit[5]),
    .xr_out_valid(xr_out_valid[5]),
    .xr_out_dest(xr_out_dest[5]),
    .xr_out_data(xr_out_data[5]),
    .xr_out_credit(xr_out_credit[5]),
    .xr_in_valid(xr_in_valid[5]),
    .xr_in_data(xr_in_data[5]),
    .xr_in_credit(xr_in_credit[5]),
    .ent_valid(ent_valid[5]),
    .ent_data(ent_data[5]),
    .ent_credit(ent_credit[5]),
    .cfg_shift(layer_shift),
    .cfg_walk(cfg_walk),
    .cfg_clear(cfg_clear),
    .sts_drained(sts_drained[5]),
    .sts_walked(sts_walked[5]),
    .sts_cleared(sts_cleared[5]),
    .sts_displaced(sts_displaced[5]),
    .sts_block_drop(sts_block_drop[5])
  );

  kmb_slice u_slice6 (
    .core_clk(core_clk),
    .core_rst_n(slice_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .ins_valid(ins_valid[6]),
    .ins_data(ins_data[6]),
    .ins_credit(ins_credit[6]),
    .out_valid(out_valid[6]),
    .out_code(out_code[6]),
    .num_valid(num_valid),
    .num_base(num_base),
    .num_mark(num_mark),
    .num_own(num_own[6]),
    .num_drain(num_drain),
    .xq_out_valid(xq_out_valid[6]),
    .xq_out_dest(xq_out_dest[6]),
    .xq_out_data(xq_out_data[6]),
    .xq_out_credit(xq_out_credit[6]),
    .xq_in_valid(xq_in_valid[6]),
    .xq_in_src(xq_in_src[6]),
    .xq_in_data(xq_in_data[6]),
    .xq_in_credit(xq_in_credit[6]),
    .xr_out_valid(xr_out_valid[6]),
    .xr_out_dest(xr_out_dest[6]),
    .xr_out_data(xr_out_data[6]),
    .xr_out_credit(xr_out_credit[6]),
    .xr_in_valid(xr_in_valid[6]),
    .xr_in_data(xr_in_data[6]),
    .xr_in_credit(xr_in_credit[6]),
    .ent_valid(ent_valid[6]),
    .ent_data(ent_data[6]),
    .ent_credit(ent_credit[6]),
    .cfg_shift(layer_shift),
    .cfg_walk(cfg_walk),
    .cfg_clear(cfg_clear),
    .sts_drained(sts_drained[6]),
    .sts_walked(sts_walked[6]),
    .sts_cleared(sts_cleared[6]),
    .sts_displaced(sts_displaced[6]),
    .sts_block_drop(sts_block_drop[6])
  );

  kmb_slice u_slice7 (
    .core_clk(core_clk),
    .core_rst_n(slice_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .ins_valid(ins_valid[7]),
    .ins_data(ins_data[7]),
    .ins_credit(ins_credit[7]),
    .out_valid(out_valid[7]),
    .out_code(out_code[7]),
    .num_valid(num_valid),
    .num_base(num_base),
    .num_mark(num_mark),
    .num_own(num_own[7]),
    .num_drain(num_drain),
    .xq_out_valid(xq_out_valid[7]),
    .xq_out_dest(xq_out_dest[7]),
    .xq_out_data(xq_out_data[7]),
    .xq_out_credit(xq_out_credit[7]),
    .xq_in_valid(xq_in_valid[7]),
    .xq_in_src(xq_in_src[7]),
    .xq_in_data(xq_in_data[7]),
    .xq_in_credit(xq_in_credit[7]),
    .xr_out_valid(xr_out_valid[7]),
    .xr_out_dest(xr_out_dest[7]),
    .xr_out_data(xr_out_data[7]),
    .xr_out_credit(xr_out_credit[7]),
    .xr_in_valid(xr_in_valid[7]),
    .xr_in_data(xr_in_data[7]),
    .xr_in_credit(xr_in_credit[7]),
    .ent_valid(ent_valid[7]),
    .ent_data(ent_data[7]),
    .ent_credit(ent_credit[7]),
    .cfg_shift(layer_shift),
    .cfg_walk(cfg_walk),
    .cfg_clear(cfg_clear),
    .sts_drained(sts_drained[7]),
    .sts_walked(sts_walked[7]),
    .sts_cleared(sts_cleared[7]),
    .sts_displaced(sts_displaced[7]),
    .sts_block_drop(sts_block_drop[7])
  );

  assign scan_out[40:32] = '0;

endmodule
