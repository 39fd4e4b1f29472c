module kmb_link
  import kmb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [SLICES-1:0]       ent_valid,
  input  logic [SLICES-1:0][63:0] ent_data,
  output logic [SLICES-1:0]       ent_credit,
  input  logic [SLICES-1:0]       sts_walked,

  output logic [SLICES-1:0]       km_valid,
  output logic [SLICES-1:0][63:0] km_data,
  input  logic [SLICES-1:0]       km_credit,
  output logic                    km_done
);

  logic [SLICES-1:0] walked;
  logic [SLICES-1:0] lane_empty;
  logic              running_q;
  logic              done_q;

  // credits captured while the core was in reset must not count, so the
  // first cycle after reset ignores the credit registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= 1'b1;
    end
  end

  for (genvar i = 0; i < SLICES; i++) begin : g_lane
    logic        pipe_valid_q;
    logic        pipe_walked_q;
    logic [63:0] pipe_data_q;
    logic [ENTRY_CREDITS-1:0][63:0] entry;
    logic [2:0]  write_index_q;
    logic [2:0]  read_index_q;
    logic [3:0]  count_q;
    logic [3:0]  km_credits_q;
    logic        km_credit_q;
    logic        send;
    logic        valid_q;
    logic [63:0] data_q;
    logic        return_q;
    logic        return_pipe_q;
    logic        walked_lane_q;

    // pipeline stage between the slice and the output bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pipe_valid_q <= 1'b0;
        pipe_walked_q <= 1'b0;
      end else begin
        pipe_valid_q <= ent_valid[i];
        pipe_walked_q <= sts_walked[i];
      end
    end

    always_ff @(posedge clk) begin
      pipe_data_q <= ent_data[i];
    end

    // receive buffer
    for (genvar e = 0; e < ENTRY_CREDITS; e++) begin : g_entry
      logic        entry_clk;
      logic [63:0] stored_q;

      kmb_clock_gate u_entry_gate (
        .clk(clk),
        .enable(pipe_valid_q & (write_index_q == 3'(e))),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_q <= pipe_data_q;
      end

      assign entry[e] = stored_q;
    end

    assign send = (count_q != '0) & (km_credits_q != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index_q <= '0;
        read_index_q <= '0;
        count_q <= '0;
      end else begin
        if (pipe_valid_q) begin
          write_index_q <= write_index_q + 3'd1;
        end
        if (send) begin
          read_index_q <= read_index_q + 3'd1;
        end
        count_q <= count_q + {3'd0, pipe_valid_q} - {3'd0, send};
      end
    end

    // entry credits back to the slice, registered at both ends of the wire
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_q <= 1'b0;
        return_pipe_q <= 1'b0;
      end else begin
        return_q <= send;
        return_pipe_q <= return_q;
      end
    end

    assign ent_credit[i] = return_pipe_q;

    // kernel-map credits
    always_ff @(posedge clk) begin
      km_credit_q <= km_credit[i];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        km_credits_q <= 4'(KM_CREDITS);
      end else begin
        km_credits_q <= km_credits_q - {3'd0, send} + {3'd0, km_credit_q & running_q};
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

    assign km_valid[i] = valid_q;
    assign km_data[i] = data_q;

    // walk end, in step with the lane's entries
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        walked_lane_q <= 1'b0;
      end else if (done_q) begin
        walked_lane_q <= 1'b0;
      end else if (pipe_walked_q) begin
        walked_lane_q <= 1'b1;
      end
    end

    assign walked[i] = walked_lane_q;

    assign lane_empty[i] = (count_q == '0) & ~valid_q;
  end

  // layer done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= (&walked) & (&lane_empty) & ~done_q;
    end
  end

  assign km_done = done_q;

endmodule
