module kmb_slice (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  // chains are stitched in layout, so the scan inputs have no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         ins_valid,
  input  logic [35:0]  ins_data,
  output logic         ins_credit,
  output logic         out_valid,
  output logic [1:0]   out_code,
  input  logic         num_valid,
  input  logic [15:0]  num_base,
  input  logic [7:0]   num_mark,
  input  logic [7:0]   num_own,
  input  logic         num_drain,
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
  input  logic         ent_credit,
  input  logic [1:0]   cfg_shift,
  input  logic         cfg_walk,
  input  logic         cfg_clear,
  output logic         sts_drained,
  output logic         sts_walked,
  output logic         sts_cleared,
  output logic         sts_displaced,
  output logic         sts_block_drop
);

  logic         rst_n_q;
  logic [1:0]   shift_q;
  logic         walk_start_q;
  logic         clear_start_q;
  logic         walked_q;

  logic         walk_done;
  logic         clear_busy;
  logic [7:0]   clear_addr;
  logic [1:0]   insert_tbl_ce;
  logic         insert_tbl_we;
  logic [7:0]   insert_tbl_addr [2];
  logic [63:0]  insert_tbl_wdata;
  logic [3:0]   insert_bank_we;
  logic [7:0]   insert_bank_addr;
  logic [127:0] insert_bank_wdata;
  logic [1:0]   walk_tbl_ce;
  logic [7:0]   walk_tbl_addr [2];
  logic [3:0]   walk_bank_ce;
  logic [7:0]   walk_bank_addr [4];
  logic [1:0]   tbl_ce;
  logic [1:0]   tbl_we;
  logic [7:0]   tbl_addr [2];
  logic [63:0]  tbl_wdata;
  logic [63:0]  tbl_rdata [2];
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [7:0]   bank_addr [4];
  logic [127:0] bank_wdata;
  logic [127:0] bank_rdata [4];

  // the top already synchronizes the reset, so one register behind the pin is enough
  always_ff @(posedge core_clk) begin
    rst_n_q <= core_rst_n;
  end

  // input port registers are reset by the pin itself, not by rst_n_q, so that
  // a command in the first cycle after the reset ends is kept.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      shift_q <= '0;
      walk_start_q <= 1'b0;
      clear_start_q <= 1'b0;
    end else begin
      shift_q <= cfg_shift;
      walk_start_q <= cfg_walk;
      clear_start_q <= cfg_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      walked_q <= 1'b0;
    end else begin
      walked_q <= walk_done;
    end
  end

  assign sts_walked = walked_q;

  assign scan_out = '0;

  kmb_insert_unit u_insert (
    .clk(core_clk),
    .rst_n(rst_n_q),
    .port_rst_n(core_rst_n),
    .clear_start(clear_start_q),
    .ins_valid(ins_valid),
    .ins_data(ins_data),
    .ins_credit(ins_credit),
    .out_valid(out_valid),
    .out_code(out_code),
    .num_valid(num_valid),
    .num_base(num_base),
    .num_mark(num_mark),
    .num_own(num_own),
    .num_drain(num_drain),
    .sts_drained(sts_drained),
    .sts_displaced(sts_displaced),
    .sts_block_drop(sts_block_drop),
    .tbl_ce(insert_tbl_ce),
    .tbl_we(insert_tbl_we),
    .tbl_addr(insert_tbl_addr),
    .tbl_wdata(insert_tbl_wdata),
    .tbl_rdata(tbl_rdata),
    .bank_we(insert_bank_we),
    .bank_addr(insert_bank_addr),
    .bank_wdata(insert_bank_wdata)
  );

  kmb_walk_unit u_walk (
    .core_clk(core_clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .walk_start(walk_start_q),
    .clear_start(clear_start_q),
    .shift(shift_q),
    .walk_done(walk_done),
    .tbl_ce(walk_tbl_ce),
    .tbl_addr(walk_tbl_addr),
    .tbl_rdata(tbl_rdata),
    .bank_ce(walk_bank_ce),
    .bank_addr(walk_bank_addr),
    .bank_rdata(bank_rdata),
    .xq_out_valid(xq_out_valid),
    .xq_out_dest(xq_out_dest),
    .xq_out_data(xq_out_data),
    .xq_out_credit(xq_out_credit),
    .xq_in_valid(xq_in_valid),
    .xq_in_src(xq_in_src),
    .xq_in_data(xq_in_data),
    .xq_in_credit(xq_in_credit),
    .xr_out_valid(xr_out_valid),
    .xr_out_dest(xr_out_dest),
    .xr_out_data(xr_out_data),
    .xr_out_credit(xr_out_credit),
    .xr_in_valid(xr_in_valid),
    .xr_in_data(xr_in_data),
    .xr_in_credit(xr_in_credit),
    .ent_valid(ent_valid),
    .ent_data(ent_data),
    .ent_credit(ent_credit)
  );

  kmb_clear_engine u_clear (
    .clk(core_clk),
    .rst_n(rst_n_q),
    .start(clear_start_q),
    .busy(clear_busy),
    .address(clear_addr),
    .done(sts_cleared)
  );

  kmb_slice_memory_mux u_memory_mux (
    .clk(core_clk),
    .rst_n(rst_n_q),
    .walk_start(walk_start_q),
    .clear_start(clear_start_q),
    .clear_busy(clear_busy),
    .clear_addr(clear_addr),
    .insert_tbl_ce(insert_tbl_ce),
    .insert_tbl_we(insert_tbl_we),
    .insert_tbl_addr(insert_tbl_addr),
    .insert_tbl_wdata(insert_tbl_wdata),
    .insert_bank_we(insert_bank_we),
    .insert_bank_addr(insert_bank_addr),
    .insert_bank_wdata(insert_bank_wdata),
    .walk_tbl_ce(walk_tbl_ce),
    .walk_tbl_addr(walk_tbl_addr),
    .walk_bank_ce(walk_bank_ce),
    .walk_bank_addr(walk_bank_addr),
    .tbl_ce(tbl_ce),
    .tbl_we(tbl_we),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata)
  );

  // memories
  kmb_sram_256x64 u_table_way0 (
    .clk(core_clk),
    .ce(tbl_ce[0]),
    .we(tbl_we[0]),
    .addr(tbl_addr[0]),
    .wdata(tbl_wdata),
    .rdata(tbl_rdata[0])
  );

  kmb_sram_256x64 u_table_way1 (
    .clk(core_clk),
    .ce(tbl_ce[1]),
    .we(tbl_we[1]),
    .addr(tbl_addr[1]),
    .wdata(tbl_wdata),
    .rdata(tbl_rdata[1])
  );

  kmb_sram_256x128 u_bank0 (
    .clk(core_clk),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[0])
  );

  kmb_sram_256x128 u_bank1 (
    .clk(core_clk),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[1])
  );

  kmb_sram_256x128 u_bank2 (
    .clk(core_clk),
    .ce(bank_ce[2]),
    .we(bank_we[2]),
    .addr(bank_addr[2]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[2])
  );

  kmb_sram_256x128 u_bank3 (
    .clk(core_clk),
    .ce(bank_ce[3]),
    .we(bank_we[3]),
    .addr(bank_addr[3]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[3])
  );

endmodule
