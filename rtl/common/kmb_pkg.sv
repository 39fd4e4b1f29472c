package kmb_pkg;

  // lookup lanes a slice, chosen from trial synthesis
  localparam int LANES = 4;

  localparam int SLICES = 8;
  localparam int ROB_DEPTH = 32;
  localparam int INSERT_CREDITS = 8;
  localparam int XBAR_CREDITS = 2;
  localparam int ENTRY_CREDITS = 8;
  localparam int KM_CREDITS = 8;

  localparam logic [15:0] NO_INDEX = 16'hffff;

endpackage
