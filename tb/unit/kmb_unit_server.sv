module kmb_unit_server #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         active,
  input  logic         xq_in_valid,
  input  logic [2:0]   xq_in_src,
  input  logic [34:0]  xq_in_data,
  output logic         xq_in_credit,
  output logic         xr_out_valid,
  output logic [2:0]   xr_out_dest,
  output logic [129:0] xr_out_data,
  input  logic         xr_out_credit,
  output logic         table_read,
  output logic [7:0]   table_set [2],
  input  logic [63:0]  table_rdata [2],
  output logic [3:0]   bank_read,
  output logic [7:0]   bank_address,
  input  logic [127:0] bank_rdata [4]
);

  // A mutant of one slice's server is built as a copy of the module under
  // another name, so that the other seven keep the RTL as it is.
`ifdef MUTANT_SLICE
  if (MUTANT) begin : g_mutant
    kmb_request_server_mutant u_server (.*);
  end else begin : g_server
    kmb_request_server u_server (.*);
  end
`else
  kmb_request_server u_server (.*);
`endif

endmodule
