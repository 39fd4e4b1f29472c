package kmb_tb_pkg;

  // case storage, sized for the largest case with room to spare
  localparam int MAX_LAYERS = 64;
  localparam int MAX_BEATS = 1 << 17;
  localparam int COUNTERS = 14;
  localparam int LANE_COUNT = 8;
  localparam int LINK_CREDITS = 8;
  localparam int ENTRIES_PER_VOXEL = 9;

  // the bench also runs on netlists, without the design's package, so the
  // lane count chosen after trial synthesis is repeated here
  localparam logic [31:0] LOOKUP_LANES = 32'd4;

  // a layer clear writes 256 words, so vox_ready must stay low at least this
  // long after km_done or a core reset; a few cycles are left for where the
  // clear starts relative to the pulse. The register side sees the core as
  // not ready until that clear is complete, so csr_ack waits as long.
  localparam int CLEAR_GUARD = 250;

  // A domain takes its reset at the third edge after the input falls and
  // keeps it for this many edges after the last edge at which its
  // synchronizer's output is low, so a pulse that one edge samples resets
  // the core for 5 cycles and the register port for 4.
  localparam int CORE_RESET_TAIL = 4;
  localparam int REG_RESET_TAIL = 3;

  // core_rst_n is held low for this many core_clk edges in the short reset,
  // the least that the integration notes allow
  localparam int SHORT_RESET = 3;

  // a run of one coarse block goes to one slice; its block change can hold
  // up the intake for a few cycles, and after that the run is taken at one
  // beat a cycle
  localparam int RATE_RUN = 64;
  localparam int RATE_SLACK = 5;

  // a starved lane must fill the receiver, the link's buffer and the
  // slice's entry queue, and still have entries to walk when it ends
  localparam longint TURN_LENGTH = 64;
  localparam longint TURN_TAIL = 32;
  localparam longint TURN_PERIOD = 160;
  localparam int TURN_BACKLOG = 24;

  // In the reuse scene each slice in turn holds one block, whose lowest y
  // plane looks up rows of the empty block below. The first 18 voxels fetch
  // 12 of those rows and the last 6 need no others, so with 16 rows in the
  // cache none of their lookups misses.
  localparam int REUSE_FIRST = 18;
  localparam int REUSE_VOXELS = 24;
  localparam int CACHE_ROWS = 16;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_LANES = 8'h03;
  localparam logic [7:0] REG_STRIDE = 8'h04;
  localparam logic [7:0] REG_BEATS = 8'h08;
  localparam logic [7:0] REG_LAYER_VOXELS = 8'h15;

  localparam logic [31:0] ID_VALUE = 32'h4b4d4201;

  localparam logic [1:0] PHASE_INSERT = 2'd0;
  localparam logic [1:0] PHASE_WALK = 2'd2;
  localparam logic [1:0] PHASE_CLEAR = 2'd3;

  function automatic string counter_name(int index);
    case (index)
      0: return "BEATS";
      1: return "NUMBERED";
      2: return "DROP_TAG";
      3: return "DROP_ALIGN";
      4: return "DROP_DUPLICATE";
      5: return "DROP_ORDER";
      6: return "DROP_WAY";
      7: return "DROP_BRICK";
      8: return "DROP_INDEX";
      9: return "BLOCKS_DROPPED";
      10: return "DISPLACEMENTS";
      11: return "LAYERS";
      12: return "ENTRIES";
      13: return "LAYER_VOXELS";
      default: return "?";
    endcase
  endfunction

  function automatic logic [63:0] signature_next(logic [63:0] signature, logic [63:0] entry);
    return {signature[62:0], signature[63]} ^ entry;
  endfunction

  function automatic logic [7:0] rotate_left(logic [7:0] value, int count);
    return 8'((16'(value) << count) | (16'(value) >> (8 - count)));
  endfunction

  function automatic logic [2:0] block_owner(logic [8:0] cx, logic [8:0] cy, logic [8:0] cz);
    logic [7:0] u;
    u = cx[8:1] ^ rotate_left(cy[8:1], 3) ^ rotate_left(cz[8:1], 6);
    return {cz[0], cy[0], cx[0]} ^ u[2:0] ^ u[5:3] ^ {1'b0, u[7:6]};
  endfunction

  // shift k of a STRIDE code: 0 is stride 1, 1 stride 2, 2 and 3 stride 4
  function automatic logic [1:0] shift_of_code(logic [1:0] code);
    return (code == 2'd0) ? 2'd0 : (code == 2'd1) ? 2'd1 : 2'd2;
  endfunction

  // xorshift32, kept in the bench so that every simulator draws the same numbers
  function automatic logic [31:0] random_next(logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
