module kmb_register_file
  import kmb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              access_request,
  input  logic              access_write,
  input  logic [7:0]        access_address,
  input  logic [31:0]       access_wdata,
  output logic              access_ack,
  output logic [31:0]       access_rdata,
  output logic              core_ready,

  output logic [31:0]       stride,
  input  logic [1:0]        phase,
  input  logic              layer_open,
  input  logic [3:0]        layer_tag,
  input  logic [1:0]        layer_shift,

  input  logic              beat_event,
  input  logic [3:0]        numbered_count,
  input  logic              drop_tag_event,
  input  logic              drop_align_event,
  input  logic              drop_duplicate_event,
  input  logic              drop_order_event,
  input  logic [3:0]        drop_way_count,
  input  logic [3:0]        drop_brick_count,
  input  logic [3:0]        drop_index_count,
  input  logic [SLICES-1:0] sts_block_drop,
  input  logic [SLICES-1:0] sts_displaced,
  input  logic              layer_done,
  input  logic [SLICES-1:0] entries_sent,
  input  logic [15:0]       layer_voxels
);

  localparam logic [31:0] BLOCK_ID = 32'h4b4d4201;
  localparam int COUNTERS = 13;
  localparam logic [7:0] FIRST_COUNTER = 8'h08;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_LANES = 8'h03;
  localparam logic [7:0] ADDRESS_STRIDE = 8'h04;
  localparam logic [7:0] ADDRESS_LAYER_VOXELS = 8'h15;

  localparam logic [1:0] PHASE_INSERT = 2'd0;

  logic        request_seen;
  logic        core_ready_q;
  logic        start;
  logic        execute_q;
  logic        ack_q;

  logic        capture_clk;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] wdata_q;

  logic        clear_counters;
  logic        stride_write;
  logic        stride_clk;
  logic [31:0] stride_q;
  logic        layer_voxels_clk;
  logic [15:0] layer_voxels_q;

  logic [SLICES-1:0] block_drop_q;
  logic [SLICES-1:0] displaced_q;
  logic [SLICES-1:0] entries_q;
  logic [3:0]  block_drop_total;
  logic [3:0]  displaced_total;
  logic [3:0]  entries_total;

  logic [COUNTERS-1:0][3:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;

  logic [31:0] read_value;
  logic        rdata_clk;
  logic [31:0] rdata_q;

  // the core reports itself ready only once the clear that follows its reset
  // is complete, so that the register domain sees even the shortest core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready_q <= 1'b0;
    end else if (phase == PHASE_INSERT) begin
      core_ready_q <= 1'b1;
    end
  end

  assign core_ready = core_ready_q;

  // request from the register domain
  kmb_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(access_request),
    .sync_out(request_seen)
  );

  assign start = request_seen & core_ready_q & ~execute_q & ~ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      execute_q <= start;
      ack_q <= execute_q | (ack_q & request_seen);
    end
  end

  assign access_ack = ack_q;

  // access fields, held stable by the register domain
  kmb_clock_gate u_capture_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_q <= access_write;
    address_q <= access_address;
    wdata_q <= access_wdata;
  end

  // writes
  assign clear_counters = execute_q & write_q & (address_q == ADDRESS_CONTROL) & wdata_q[0];
  assign stride_write = execute_q & write_q & (address_q == ADDRESS_STRIDE);

  kmb_clock_gate u_stride_gate (
    .clk(clk),
    .enable(stride_write | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(stride_clk)
  );

  always_ff @(posedge stride_clk) begin
    if (!rst_n) begin
      stride_q <= '0;
    end else begin
      stride_q <= wdata_q;
    end
  end

  assign stride = stride_q;

  // events from the slices and the link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_drop_q <= '0;
      displaced_q <= '0;
      entries_q <= '0;
    end else begin
      block_drop_q <= sts_block_drop;
      displaced_q <= sts_displaced;
      entries_q <= entries_sent;
    end
  end

  always_comb begin
    block_drop_total = '0;
    displaced_total = '0;
    entries_total = '0;
    for (int s = 0; s < SLICES; s++) begin
      block_drop_total = block_drop_total + {3'd0, block_drop_q[s]};
      displaced_total = displaced_total + {3'd0, displaced_q[s]};
      entries_total = entries_total + {3'd0, entries_q[s]};
    end
  end

  // counters, in address order from 0x08
  assign increment[0] = {3'd0, beat_event};
  assign increment[1] = numbered_count;
  assign increment[2] = {3'd0, drop_tag_event};
  assign increment[3] = {3'd0, drop_align_event};
  assign increment[4] = {3'd0, drop_duplicate_event};
  assign increment[5] = {3'd0, drop_order_event};
  assign increment[6] = drop_way_count;
  assign increment[7] = drop_brick_count;
  assign increment[8] = drop_index_count;
  assign increment[9] = block_drop_total;
  assign increment[10] = displaced_total;
  assign increment[11] = {3'd0, layer_done};
  assign increment[12] = entries_total;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic counter_clk;
    logic [31:0] value_q;

    kmb_clock_gate u_counter_gate (
      .clk(clk),
      .enable((increment[c] != '0) | clear_counters | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n || clear_counters) begin
        value_q <= '0;
      end else begin
        value_q <= value_q + {28'd0, increment[c]};
      end
    end

    assign counter[c] = value_q;
  end

  // voxels of the last complete layer
  kmb_clock_gate u_layer_voxels_gate (
    .clk(clk),
    .enable(layer_done | clear_counters | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(layer_voxels_clk)
  );

  always_ff @(posedge layer_voxels_clk) begin
    if (!rst_n || clear_counters) begin
      layer_voxels_q <= '0;
    end else begin
      layer_voxels_q <= layer_voxels;
    end
  end

  // reads
  always_comb begin
    read_value = '0;
    case (address_q)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_STATUS: read_value = {22'd0, layer_shift, layer_tag, 1'b0, layer_open, phase};
      ADDRESS_LANES: read_value = 32'(LANES);
      ADDRESS_STRIDE: read_value = stride_q;
      ADDRESS_LAYER_VOXELS: read_value = {16'd0, layer_voxels_q};
      default: begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (address_q == FIRST_COUNTER + 8'(c)) begin
            read_value = counter[c];
          end
        end
      end
    endcase
    if (write_q) begin
      read_value = '0;
    end
  end

  kmb_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(execute_q),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= read_value;
  end

  assign access_rdata = rdata_q;

endmodule
