module kmb_unit_crossbar_check
  import kmb_unit_pkg::*;
#(
  parameter string NAME = "request",
  parameter int WIDTH = 35,
  parameter bit SEND_SOURCE = 1'b1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  longint                       patterns,
  input  logic [SLICES-1:0]            in_valid,
  input  logic [SLICES-1:0][2:0]       in_dest,
  input  logic [SLICES-1:0][WIDTH-1:0] in_data,
  input  logic [SLICES-1:0]            out_valid,
  input  logic [SLICES-1:0][2:0]       out_src,
  input  logic [SLICES-1:0][WIDTH-1:0] out_data,
  output logic                         empty,
  output longint                       transfers,
  output longint                       longest_wait
);

  // each input's buffer in arrival order: destination, data, and arrival cycle
  logic [2:0]       queue_dest [SLICES][$];
  logic [WIDTH-1:0] queue_data [SLICES][$];
  longint           queue_arrival [SLICES][$];

  // the cycle from which the present head may be granted
  longint head_since [SLICES];

  // passed[i][w]: input i's present head was passed over by a grant to input w
  logic [SLICES-1:0] passed [SLICES];

  longint transfer_count = 0;
  longint wait_record = 0;

  function automatic longint head_start(int input_index);
    return head_since[input_index] > queue_arrival[input_index][0] ? head_since[input_index]
                                                                    : queue_arrival[input_index][0] + 1;
  endfunction

  function automatic bit eligible(int input_index, longint grant_cycle);
    if (queue_dest[input_index].size() == 0) begin
      return 1'b0;
    end
    return head_start(input_index) <= grant_cycle;
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < SLICES; i++) begin
        queue_dest[i].delete();
        queue_data[i].delete();
        queue_arrival[i].delete();
        head_since[i] = cycle;
        passed[i] = '0;
      end
    end else begin
      logic [SLICES-1:0] popped;
      popped = '0;

      // An output register shows the grant of the cycle before, so every
      // head is judged as it stood then, before this cycle's pops.
      for (int o = 0; o < SLICES; o++) begin
        if (out_valid[o] !== 1'b0) begin
          int source;
          source = -1;
          for (int i = 0; i < SLICES; i++) begin
            if (source < 0 && eligible(i, cycle - 1) && queue_dest[i][0] == 3'(o)
                && queue_data[i][0] === out_data[o] && (!SEND_SOURCE || out_src[o] === 3'(i))) begin
              source = i;
            end
          end
          if (out_valid[o] !== 1'b1 || source < 0) begin
            fail(patterns, $sformatf("%s crossbar output %0d delivered %h%s, which no input head held for it",
                                     NAME, o, out_data[o], SEND_SOURCE ? $sformatf(" from input %0d", out_src[o]) : ""));
          end

          // round robin: a waiting head is passed over at most once by each other input
          for (int i = 0; i < SLICES; i++) begin
            if (i != source && eligible(i, cycle - 1) && queue_dest[i][0] == 3'(o)) begin
              if (passed[i][source]) begin
                fail(patterns, $sformatf("%s crossbar output %0d served input %0d twice while input %0d waited",
                                         NAME, o, source, i));
              end
              passed[i][source] = 1'b1;
            end
          end
          popped[source] = 1'b1;
          transfer_count++;
          if (wait_record < cycle - 1 - head_start(source)) begin
            wait_record = cycle - 1 - head_start(source);
          end
        end
      end

      for (int i = 0; i < SLICES; i++) begin
        if (popped[i]) begin
          void'(queue_dest[i].pop_front());
          void'(queue_data[i].pop_front());
          void'(queue_arrival[i].pop_front());
          head_since[i] = cycle;
          passed[i] = '0;
        end
      end

      for (int i = 0; i < SLICES; i++) begin
        if (in_valid[i] !== 1'b0) begin
          if (in_valid[i] !== 1'b1) begin
            fail(patterns, $sformatf("%s crossbar input %0d valid is unknown", NAME, i));
          end
          queue_dest[i].push_back(in_dest[i]);
          queue_data[i].push_back(in_data[i]);
          queue_arrival[i].push_back(cycle);
        end
        if (queue_dest[i].size() > kmb_pkg::XBAR_CREDITS) begin
          fail(patterns, $sformatf("%s crossbar input %0d holds %0d entries in a buffer of %0d",
                                   NAME, i, queue_dest[i].size(), kmb_pkg::XBAR_CREDITS));
        end
        if (queue_dest[i].size() != 0 && cycle - queue_arrival[i][0] > WAIT_LIMIT) begin
          fail(patterns, $sformatf("%s crossbar input %0d has held an entry for %0d cycles", NAME, i, WAIT_LIMIT));
        end
      end
    end

    empty <= 1'b1;
    for (int i = 0; i < SLICES; i++) begin
      if (queue_dest[i].size() != 0) begin
        empty <= 1'b0;
      end
    end
  end

  assign transfers = transfer_count;
  assign longest_wait = wait_record;

endmodule
