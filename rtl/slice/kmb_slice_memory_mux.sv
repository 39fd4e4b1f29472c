module kmb_slice_memory_mux (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         walk_start,
  input  logic         clear_start,
  input  logic         clear_busy,
  input  logic [7:0]   clear_addr,
  input  logic [1:0]   insert_tbl_ce,
  input  logic         insert_tbl_we,
  input  logic [7:0]   insert_tbl_addr [2],
  input  logic [63:0]  insert_tbl_wdata,
  input  logic [3:0]   insert_bank_we,
  input  logic [7:0]   insert_bank_addr,
  input  logic [127:0] insert_bank_wdata,
  input  logic [1:0]   walk_tbl_ce,
  input  logic [7:0]   walk_tbl_addr [2],
  input  logic [3:0]   walk_bank_ce,
  input  logic [7:0]   walk_bank_addr [4],
  output logic [1:0]   tbl_ce,
  output logic [1:0]   tbl_we,
  output logic [7:0]   tbl_addr [2],
  output logic [63:0]  tbl_wdata,
  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [7:0]   bank_addr [4],
  output logic [127:0] bank_wdata
);

  logic walk_owns_q;

  // the walk reads from its start until the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_owns_q <= 1'b0;
    end else if (clear_start) begin
      walk_owns_q <= 1'b0;
    end else if (walk_start) begin
      walk_owns_q <= 1'b1;
    end
  end

  // table ways
  for (genvar w = 0; w < 2; w++) begin : g_table
    always_comb begin
      if (clear_busy) begin
        tbl_ce[w] = 1'b1;
        tbl_we[w] = 1'b1;
        tbl_addr[w] = clear_addr;
      end else if (walk_owns_q) begin
        tbl_ce[w] = walk_tbl_ce[w];
        tbl_we[w] = 1'b0;
        tbl_addr[w] = walk_tbl_addr[w];
      end else begin
        tbl_ce[w] = insert_tbl_ce[w];
        tbl_we[w] = insert_tbl_we;
        tbl_addr[w] = insert_tbl_addr[w];
      end
    end
  end

  // brick banks
  for (genvar k = 0; k < 4; k++) begin : g_bank
    always_comb begin
      if (clear_busy) begin
        bank_ce[k] = 1'b1;
        bank_we[k] = 1'b1;
        bank_addr[k] = clear_addr;
      end else if (walk_owns_q) begin
        bank_ce[k] = walk_bank_ce[k];
        bank_we[k] = 1'b0;
        bank_addr[k] = walk_bank_addr[k];
      end else begin
        bank_ce[k] = insert_bank_we[k];
        bank_we[k] = 1'b1;
        bank_addr[k] = insert_bank_addr;
      end
    end
  end

  // a clear writes zero entries and empty rows
  assign tbl_wdata = clear_busy ? '0 : insert_tbl_wdata;
  assign bank_wdata = clear_busy ? '1 : insert_bank_wdata;

endmodule
