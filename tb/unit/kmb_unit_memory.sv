module kmb_unit_memory
  import kmb_unit_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         table_read,
  input  logic [7:0]   table_set [2],
  output logic [63:0]  table_rdata [2],
  input  logic [3:0]   bank_read,
  input  logic [7:0]   bank_address,
  output logic [127:0] bank_rdata [4]
);

  // read data follow a read by one cycle and are unknown after any other cycle
  always @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      table_rdata[w] <= table_read ? table_word[SLICE][w][table_set[w]] : 'x;
    end
    for (int k = 0; k < 4; k++) begin
      bank_rdata[k] <= bank_read[k] ? bank_word[SLICE][k][bank_address] : 'x;
    end
  end

endmodule
