module kmb_crossbar
  import kmb_pkg::*;
#(
  parameter int WIDTH = 35,
  parameter bit SEND_SOURCE = 1'b1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [SLICES-1:0]           in_valid,
  input  logic [SLICES-1:0][2:0]      in_dest,
  input  logic [SLICES-1:0][WIDTH-1:0] in_data,
  output logic [SLICES-1:0]           in_credit,

  output logic [SLICES-1:0]           out_valid,
  output logic [SLICES-1:0][2:0]      out_src,
  output logic [SLICES-1:0][WIDTH-1:0] out_data,
  input  logic [SLICES-1:0]           out_credit
);

  logic [SLICES-1:0][SLICES-1:0] head_request;
  logic [SLICES-1:0][WIDTH-1:0]  head_data;
  logic [SLICES-1:0][SLICES-1:0] grant;
  logic [SLICES-1:0]             pop;

  // input ends
  // the buffer entries are the input registers, loaded straight from the
  // slice wires under a clock gate, so no logic sits ahead of them
  for (genvar i = 0; i < SLICES; i++) begin : g_input
    logic [XBAR_CREDITS-1:0][SLICES-1:0] entry_target;
    logic [XBAR_CREDITS-1:0][WIDTH-1:0]  entry_data;
    logic       write_index_q;
    logic       read_index_q;
    logic [1:0] count_q;
    logic       credit_q;

    // the sender's credits keep this buffer from overflowing
    for (genvar e = 0; e < XBAR_CREDITS; e++) begin : g_entry
      logic              entry_clk;
      logic [2:0]        dest_q;
      logic [WIDTH-1:0]  data_q;

      kmb_clock_gate u_entry_gate (
        .clk(clk),
        .enable(in_valid[i] & (write_index_q == 1'(e))),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        dest_q <= in_dest[i];
        data_q <= in_data[i];
      end

      for (genvar o = 0; o < SLICES; o++) begin : g_target
        assign entry_target[e][o] = (dest_q == 3'(o));
      end

      assign entry_data[e] = data_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index_q <= 1'b0;
        read_index_q <= 1'b0;
        count_q <= '0;
        credit_q <= 1'b0;
      end else begin
        if (in_valid[i]) begin
          write_index_q <= ~write_index_q;
        end
        if (pop[i]) begin
          read_index_q <= ~read_index_q;
        end
        count_q <= count_q + {1'b0, in_valid[i]} - {1'b0, pop[i]};
        credit_q <= pop[i];
      end
    end

    assign head_request[i] = (count_q != '0) ? entry_target[read_index_q] : '0;
    assign head_data[i] = entry_data[read_index_q];
    assign in_credit[i] = credit_q;
  end

  always_comb begin
    pop = '0;
    for (int o = 0; o < SLICES; o++) begin
      pop = pop | grant[o];
    end
  end

  // output ends
  for (genvar o = 0; o < SLICES; o++) begin : g_output
    logic [SLICES-1:0] request;
    logic [SLICES-1:0] above_last_q;
    logic [SLICES-1:0] chosen;
    logic [1:0]        credits_q;
    logic              credit_q;
    logic              valid_q;
    logic [WIDTH-1:0]  data_q;
    logic [WIDTH-1:0]  selected;
    logic [2:0]        winner;

    always_comb begin
      for (int i = 0; i < SLICES; i++) begin
        request[i] = head_request[i][o] & (credits_q != '0);
      end
    end

    // round robin: inputs above the last one served first, then the rest
    always_comb begin
      logic [SLICES-1:0] upper;
      logic found;
      upper = request & above_last_q;
      chosen = '0;
      winner = '0;
      found = 1'b0;
      for (int i = 0; i < SLICES; i++) begin
        if (!found && upper[i]) begin
          chosen[i] = 1'b1;
          winner = 3'(i);
          found = 1'b1;
        end
      end
      for (int i = 0; i < SLICES; i++) begin
        if (!found && request[i]) begin
          chosen[i] = 1'b1;
          winner = 3'(i);
          found = 1'b1;
        end
      end
    end

    assign grant[o] = chosen;

    always_comb begin
      selected = '0;
      for (int i = 0; i < SLICES; i++) begin
        if (chosen[i]) begin
          selected = selected | head_data[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        above_last_q <= '1;
        credits_q <= 2'(XBAR_CREDITS);
        credit_q <= 1'b0;
        valid_q <= 1'b0;
      end else begin
        if (|chosen) begin
          for (int i = 0; i < SLICES; i++) begin
            above_last_q[i] <= (3'(i) > winner);
          end
        end
        credit_q <= out_credit[o];
        credits_q <= credits_q - {1'b0, |chosen} + {1'b0, credit_q};
        valid_q <= |chosen;
      end
    end

    always_ff @(posedge clk) begin
      data_q <= selected;
    end

    assign out_valid[o] = valid_q;
    assign out_data[o] = data_q;

    if (SEND_SOURCE) begin : g_source
      logic [2:0] source_q;

      always_ff @(posedge clk) begin
        source_q <= winner;
      end

      assign out_src[o] = source_q;
    end else begin : g_no_source
      assign out_src[o] = '0;
    end
  end

endmodule
