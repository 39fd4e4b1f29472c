module kmb_walk_assembly
  import kmb_pkg::ENTRY_CREDITS;
#(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic [3:0]   lookup_window,
  input  logic [15:0]  lookup_index,
  input  logic [LANES-1:0] lane_read,
  input  logic [1:0]   lane_bank [LANES],
  input  logic [2:0]   lane_slot [LANES],
  input  logic [15:0]  lane_value [LANES],
  input  logic [127:0] bank_rdata [4],
  input  logic         issue,
  input  logic [1:0]   issue_entries,
  output logic [2:0]   room,
  output logic         idle,
  output logic         ent_valid,
  output logic [63:0]  ent_data,
  input  logic         ent_credit
);

  // Four entries cover the four cycles from issue to send. Four lanes close
  // two entries in some windows, so they need two more to keep one a cycle.
  localparam int DEPTH = LANES > 3 ? 6 : 4;
  localparam int POINTER_BITS = DEPTH > 4 ? 3 : 2;
  localparam int PUSHES = (LANES + 2) / 3;

  logic               valid_q;
  logic [3:0]         window_q;
  logic [15:0]        index_q;
  logic [LANES-1:0]   read_q;
  logic [1:0]         bank_q [LANES];
  logic [2:0]         slot_q [LANES];
  logic [15:0]        value_q [LANES];
  logic [15:0]        field_q [3];

  logic [15:0]        result [LANES];
  logic [15:0]        field_next [3];
  logic [63:0]        entry [2];
  logic [1:0]         push_count;

  logic [63:0]        queue_q [DEPTH];
  logic [POINTER_BITS-1:0] write_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [2:0]         count_q;
  logic [2:0]         pending_q;
  logic [3:0]         credits_q;
  logic               credit_q;
  logic               send;
  logic [63:0]        head;

  // assembly stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      window_q <= lookup_window;
      index_q <= lookup_index;
      read_q <= lane_read;
      bank_q <= lane_bank;
      slot_q <= lane_slot;
      value_q <= lane_value;
    end
  end

  // local rows arrive straight from the banks
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [127:0] word;
      word = bank_rdata[bank_q[i]];
      result[i] = read_q[i] ? word[16*slot_q[i] +: 16] : value_q[i];
    end
  end

  // entries completed by this window
  // A group's lookups may span two windows, so its first fields wait in
  // field_q until the dx = -1 lookup closes the entry.
  always_comb begin
    field_next = field_q;
    push_count = '0;
    entry[0] = '0;
    entry[1] = '0;
    for (int i = 0; i < LANES; i++) begin
      logic [4:0] lookup;
      logic [1:0] column;
      lookup = 5'(32'(window_q) * LANES + i);
      column = 2'(lookup % 5'd3);
      if (valid_q && lookup < 5'd27) begin
        field_next[column] = result[i];
        if (column == 2'd2) begin
          entry[push_count[0]] = {index_q, field_next[0], field_next[1], field_next[2]};
          push_count = push_count + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q) begin
      field_q <= field_next;
    end
  end

  function automatic logic [POINTER_BITS-1:0] wrap(input logic [POINTER_BITS-1:0] pointer, input logic [1:0] step);
    logic [3:0] sum;
    sum = 4'(pointer) + 4'(step);
    wrap = sum >= 4'(DEPTH) ? POINTER_BITS'(sum - 4'(DEPTH)) : POINTER_BITS'(sum);
  endfunction

  // entry queue
  assign send = count_q != '0 && credits_q != '0;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PUSHES; p++) begin
      if (2'(p) < push_count) begin
        queue_q[wrap(write_q, 2'(p))] <= entry[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      pending_q <= '0;
    end else begin
      write_q <= wrap(write_q, push_count);
      read_pointer_q <= wrap(read_pointer_q, 2'(send));
      count_q <= count_q + 3'(push_count) - 3'(send);
      pending_q <= pending_q + (issue ? 3'(issue_entries) : 3'd0) - 3'(send);
    end
  end

  // Entries are reserved when their window issues, so the queue never
  // refuses an entry and the lookup stage needs no stall from this side.
  assign room = 3'(DEPTH) - pending_q;
  assign idle = !valid_q && pending_q == '0;

  // link sender
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits_q <= 4'(ENTRY_CREDITS);
      ent_valid <= 1'b0;
    end else begin
      credit_q <= ent_credit;
      credits_q <= credits_q + 4'(credit_q) - 4'(send);
      ent_valid <= send;
    end
  end

  always_comb begin
    head = queue_q[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_pointer_q == POINTER_BITS'(e)) begin
        head = queue_q[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      ent_data <= head;
    end
  end

endmodule
