module kmb_distributor
  import kmb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   dispatch_valid,
  input  logic [2:0]             dispatch_owner,
  input  logic [35:0]            dispatch_coords,
  input  logic                   dispatch_voxel,
  output logic [SLICES-1:0]      queue_full,
  output logic [SLICES-1:0]      queue_high,

  output logic [SLICES-1:0]      ins_valid,
  output logic [SLICES-1:0][35:0] ins_data,
  input  logic [SLICES-1:0]      ins_credit
);

  // three entries let a slice take a voxel every cycle, because the intake
  // decides with one dispatch still in flight
  localparam int QUEUE_DEPTH = 3;

  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    logic [QUEUE_DEPTH-1:0][35:0] entry;
    logic [1:0] write_index_q;
    logic [1:0] read_index_q;
    logic [1:0] count_q;
    logic [3:0] credits_q;
    logic       credit_q;
    logic       push;
    logic       send;
    logic       valid_q;
    logic [35:0] data_q;

    assign push = dispatch_valid & dispatch_voxel & (dispatch_owner == s);
    assign send = (count_q != '0) & (credits_q != '0);

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [35:0] coords_q;

      kmb_clock_gate u_entry_gate (
        .clk(clk),
        .enable(push & (write_index_q == 2'(e))),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        coords_q <= dispatch_coords;
      end

      assign entry[e] = coords_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index_q <= '0;
        read_index_q <= '0;
        count_q <= '0;
      end else begin
        if (push) begin
          write_index_q <= (write_index_q == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_index_q + 2'd1;
        end
        if (send) begin
          read_index_q <= (read_index_q == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_index_q + 2'd1;
        end
        count_q <= count_q + {1'b0, push} - {1'b0, send};
      end
    end

    // credits toward the slice's insert queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q <= 1'b0;
        credits_q <= 4'(INSERT_CREDITS);
      end else begin
        credit_q <= ins_credit[s];
        credits_q <= credits_q - {3'd0, send} + {3'd0, credit_q};
      end
    end

    // output registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= send;
      end
    end

    always_ff @(posedge clk) begin
      data_q <= entry[read_index_q];
    end

    assign queue_full[s] = (count_q == 2'(QUEUE_DEPTH));
    assign queue_high[s] = (count_q == 2'(QUEUE_DEPTH - 1));
    assign ins_valid[s] = valid_q;
    assign ins_data[s] = data_q;
  end

endmodule
