module kmb_unit_server_check
  import kmb_unit_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       patterns,
  input  logic         active,
  input  logic         xq_in_valid,
  input  logic [2:0]   xq_in_src,
  input  logic [34:0]  xq_in_data,
  input  logic         xr_out_valid,
  input  logic [2:0]   xr_out_dest,
  input  logic [129:0] xr_out_data,
  input  logic         table_read,
  output logic         idle
);

  // requests taken and not yet answered: source and data, with the cycle they came
  logic [37:0] pending [$];
  longint      pending_since [$];

  always @(negedge clk) begin
    if (!rst_n) begin
      pending.delete();
      pending_since.delete();
    end else begin
      if (xr_out_valid !== 1'b0) begin
        int match;
        match = -1;
        for (int k = 0; k < pending.size(); k++) begin
          if (match < 0 && pending[k][37:35] === xr_out_dest && pending[k][34:33] === xr_out_data[129:128]) begin
            match = k;
          end
        end
        if (xr_out_valid !== 1'b1 || match < 0) begin
          fail(patterns, $sformatf("server %0d answered slice %0d, tag %0d, with no such request waiting",
                                   SLICE, xr_out_dest, xr_out_data[129:128]));
        end
        if (xr_out_data[127:0] !== expected_row(SLICE, pending[match][32:0])) begin
          fail(patterns, $sformatf("server %0d returned row %h for %h, which it holds as %h", SLICE,
                                   xr_out_data[127:0], pending[match][32:0], expected_row(SLICE, pending[match][32:0])));
        end
        pending.delete(match);
        pending_since.delete(match);
      end

      if (xq_in_valid !== 1'b0) begin
        if (xq_in_valid !== 1'b1) begin
          fail(patterns, $sformatf("server %0d request valid is unknown", SLICE));
        end
        pending.push_back({xq_in_src, xq_in_data});
        pending_since.push_back(cycle);
      end

      if (pending.size() != 0 && cycle - pending_since[0] > WAIT_LIMIT) begin
        fail(patterns, $sformatf("server %0d has left a request of slice %0d unanswered for %0d cycles",
                                 SLICE, pending[0][37:35], WAIT_LIMIT));
      end
    end

    idle <= pending.size() == 0;
  end

  // the server reads the tables only while the walk side owns them
  always @(posedge clk) begin
    if (rst_n && table_read !== 1'b0 && active !== 1'b1) begin
      fail(patterns, $sformatf("server %0d read its tables while not active", SLICE));
    end
  end

endmodule
