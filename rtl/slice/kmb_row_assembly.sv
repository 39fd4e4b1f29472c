module kmb_row_assembly
  import kmb_pkg::NO_INDEX;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         entry_valid,
  input  logic [12:0]  entry_position,
  input  logic [15:0]  entry_number,
  input  logic         flush,
  output logic [3:0]   bank_we,
  output logic [7:0]   bank_addr,
  output logic [127:0] bank_wdata
);

  logic         open_valid_q;
  logic [1:0]   open_bank_q;
  logic [7:0]   open_addr_q;
  logic [15:0]  open_slots_q [8];
  logic [3:0]   we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;

  logic [1:0]   entry_bank;
  logic [7:0]   entry_addr;
  logic [2:0]   entry_slot;
  logic         same_row;
  logic         close_row;
  logic [127:0] open_row;

  // position is {brick, rz, ry, rx, sz, sy, sx}
  assign entry_bank = entry_position[4:3];
  assign entry_addr = entry_position[12:5];
  assign entry_slot = entry_position[2:0];
  assign same_row = open_valid_q && entry_bank == open_bank_q && entry_addr == open_addr_q;
  assign close_row = open_valid_q && ((entry_valid && !same_row) || flush);

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      open_row[16 * s +: 16] = open_slots_q[s];
    end
  end

  // open row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid_q <= 1'b0;
    end else if (entry_valid) begin
      open_valid_q <= 1'b1;
    end else if (flush) begin
      open_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      open_bank_q <= entry_bank;
      open_addr_q <= entry_addr;
    end
    for (int s = 0; s < 8; s++) begin
      if (entry_valid && entry_slot == 3'(s)) begin
        open_slots_q[s] <= entry_number;
      end else if (entry_valid && !same_row) begin
        open_slots_q[s] <= NO_INDEX;
      end
    end
  end

  // one bank write when the row closes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      we_q <= 4'b0000;
    end else begin
      we_q <= '0;
      we_q[open_bank_q] <= close_row;
    end
  end

  always_ff @(posedge clk) begin
    if (close_row) begin
      addr_q <= open_addr_q;
      wdata_q <= open_row;
    end
  end

  assign bank_we = we_q;
  assign bank_addr = addr_q;
  assign bank_wdata = wdata_q;

endmodule
