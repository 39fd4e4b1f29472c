module kmb_number_queue
  import kmb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        push_valid,
  input  logic [12:0] push_position,
  output logic        room,
  input  logic        num_valid,
  input  logic [15:0] num_base,
  input  logic [7:0]  num_mark,
  input  logic [7:0]  num_own,
  input  logic        num_drain,
  output logic        drain_request,
  output logic        head_valid,
  output logic [12:0] head_position,
  output logic [15:0] head_number,
  output logic        empty
);

  localparam int DEPTH = ROB_DEPTH;

  logic        num_valid_q;
  logic [15:0] num_base_q;
  logic [7:0]  num_mark_q;
  logic [7:0]  num_own_q;
  logic        num_drain_q;
  logic [7:0]  place_own_q;
  logic [7:0]  place_mark_q;
  logic [15:0] place_base_q;
  logic [2:0]  place_offset_q [8];
  logic [2:0]  place_rank_q [8];
  logic [3:0]  place_count_q;
  logic        place_drain_q;
  logic [3:0]  list_count_q;
  logic [15:0] list_base_q;
  logic [2:0]  list_offset_q [8];
  logic [7:0]  list_marked_q;
  logic        list_drain_q;
  logic [3:0]  number_count_q;
  logic [15:0] number_list_q [8];
  logic        number_drain_q;
  logic [12:0] positions_q [DEPTH];
  logic [15:0] numbers_q [DEPTH];
  logic [5:0]  write_pointer_q;
  logic [5:0]  number_pointer_q;
  logic [5:0]  read_pointer_q;
  logic        room_q;
  logic        head_valid_q;
  logic [12:0] head_position_q;
  logic [15:0] head_number_q;

  logic [3:0]  marks_before [9];
  logic [3:0]  owns_before [9];
  logic [2:0]  list_offset [8];
  logic [7:0]  list_marked;
  logic [15:0] list_number [8];
  logic [4:0]  entry_offset [DEPTH];
  logic [DEPTH-1:0] number_write;
  logic [5:0]  used;
  logic        numbered_waiting;

  // port registers
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      num_valid_q <= 1'b0;
      num_drain_q <= 1'b0;
    end else begin
      num_valid_q <= num_valid;
      num_drain_q <= num_drain;
    end
  end

  always_ff @(posedge clk) begin
    num_base_q <= num_base;
    num_mark_q <= num_mark;
    num_own_q <= num_own;
  end

  // running counts of numbered and own places
  always_comb begin
    marks_before[0] = '0;
    owns_before[0] = '0;
    for (int p = 0; p < 8; p++) begin
      marks_before[p + 1] = marks_before[p] + 4'(num_mark_q[p]);
      owns_before[p + 1] = owns_before[p] + 4'(num_own_q[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_own_q <= '0;
      place_count_q <= '0;
      place_drain_q <= 1'b0;
    end else begin
      place_own_q <= num_valid_q ? num_own_q : 8'd0;
      place_count_q <= num_valid_q ? owns_before[8] : 4'd0;
      place_drain_q <= num_drain_q;
    end
  end

  always_ff @(posedge clk) begin
    place_base_q <= num_base_q;
    place_mark_q <= num_mark_q;
    for (int p = 0; p < 8; p++) begin
      place_offset_q[p] <= marks_before[p][2:0];
      place_rank_q[p] <= owns_before[p][2:0];
    end
  end

  // own places packed in arrival order
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      list_offset[j] = '0;
      list_marked[j] = 1'b0;
      for (int p = 0; p < 8; p++) begin
        if (place_own_q[p] && place_rank_q[p] == 3'(j)) begin
          list_offset[j] = list_offset[j] | place_offset_q[p];
          list_marked[j] = list_marked[j] | place_mark_q[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_count_q <= '0;
      list_drain_q <= 1'b0;
    end else begin
      list_count_q <= place_count_q;
      list_drain_q <= place_drain_q;
    end
  end

  always_ff @(posedge clk) begin
    list_base_q <= place_base_q;
    list_offset_q <= list_offset;
    list_marked_q <= list_marked;
  end

  // an own place without a number leaves its slot empty
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      list_number[j] = list_marked_q[j] ? list_base_q + 16'(list_offset_q[j]) : NO_INDEX;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      number_count_q <= '0;
      number_drain_q <= 1'b0;
    end else begin
      number_count_q <= list_count_q;
      number_drain_q <= list_drain_q;
    end
  end

  always_ff @(posedge clk) begin
    number_list_q <= list_number;
  end

  // queue entries, written at the tail and numbered up to eight at a time
  always_ff @(posedge clk) begin
    if (push_valid) begin
      positions_q[write_pointer_q[4:0]] <= push_position;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_offset[i] = 5'(i) - number_pointer_q[4:0];
      number_write[i] = entry_offset[i] < 5'(number_count_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (number_write[i]) begin
        numbers_q[i] <= number_list_q[entry_offset[i][2:0]];
      end
    end
  end

  assign used = write_pointer_q - read_pointer_q;
  assign numbered_waiting = read_pointer_q != number_pointer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      number_pointer_q <= '0;
      read_pointer_q <= '0;
      room_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      if (push_valid) begin
        write_pointer_q <= write_pointer_q + 6'd1;
      end
      number_pointer_q <= number_pointer_q + 6'(number_count_q);
      if (numbered_waiting) begin
        read_pointer_q <= read_pointer_q + 6'd1;
      end
      room_q <= used < 6'd30;
      head_valid_q <= numbered_waiting;
    end
  end

  // row assembly takes the oldest numbered entry every cycle
  always_ff @(posedge clk) begin
    if (numbered_waiting) begin
      head_position_q <= positions_q[read_pointer_q[4:0]];
      head_number_q <= numbers_q[read_pointer_q[4:0]];
    end
  end

  assign room = room_q;
  assign drain_request = number_drain_q;
  assign head_valid = head_valid_q;
  assign head_position = head_position_q;
  assign head_number = head_number_q;
  assign empty = write_pointer_q == read_pointer_q && !head_valid_q;

endmodule
