`timescale 1ns/1ps

module kmb_reset_tb;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         vox_valid = 1'b0;
  logic         vox_ready;
  logic [63:0]  vox_data = '0;
  logic         vox_last = 1'b0;
  logic [7:0]   km_valid;
  logic [511:0] km_data;
  logic [7:0]   km_credit = '0;
  logic         km_done;
  logic         csr_req = 1'b0;
  logic         csr_ack;
  logic         csr_we = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [31:0]  csr_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [40:0]  scan_in = '0;
  logic [40:0]  scan_out;

  always #0.588 core_clk = ~core_clk;
  always #5 reg_clk = ~reg_clk;

  kmb_top dut (.*);

  int unknown_cycles;

  // control outputs, every core cycle once the resets have acted
  always @(posedge core_clk) begin
    if (core_rst_n && reg_rst_n) begin
      if ($isunknown({vox_ready, km_valid, km_done, csr_ack})) begin
        unknown_cycles++;
        if (unknown_cycles == 1) begin
          $display("unknown control output at %t: vox_ready %b km_valid %b km_done %b csr_ack %b", $time, vox_ready, km_valid, km_done, csr_ack);
        end
      end
    end
  end

  initial begin
    repeat (8) @(posedge reg_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (600) @(posedge core_clk);
    if (unknown_cycles != 0 || $isunknown(vox_ready) || vox_ready !== 1'b1) begin
      $display("FOUR-STATE FAIL: %0d cycles with an unknown control output, vox_ready %b", unknown_cycles, vox_ready);
      $fatal(1);
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
