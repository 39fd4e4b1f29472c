package kmb_unit_pkg;

  localparam int SLICES = kmb_pkg::SLICES;
  localparam int PORTS = kmb_pkg::LANES == 3 ? 2 : kmb_pkg::LANES;

  // a window of lookups spans at most two groups, so it misses at most three rows
  localparam int WINDOW_ROWS = PORTS < 3 ? PORTS : 3;

  // keys of each slice's own blocks; the first ones are entered in its table
  localparam int KEYS = 32;
  localparam int KEYS_ENTERED = 24;
  localparam int BRICKS = 128;

  // a crossbar head, a request at a server or a row at a requester may wait this long
  localparam int WAIT_LIMIT = 1000;

  // cycles without a finished window before the run is declared hung
  localparam int PROGRESS_LIMIT = 2000;

  logic [63:0]  table_word [SLICES][2][256];
  logic [127:0] bank_word [SLICES][4][256];
  logic [26:0]  block_key [SLICES][KEYS];

  longint cycle = 0;

  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9e3779b97f4a7c15 ^ 64'(seed);
      if (state == '0) begin
        state = 64'h1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  function automatic int bench_seed();
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    return seed;
  endfunction

  function automatic void fail(longint patterns, string message);
    $display("UNIT FAIL at pattern %0d, cycle %0d: %s", patterns, cycle, message);
    $fatal(1, "%s", message);
  endfunction

  // owner and set hashes, kept apart from the RTL's own
  function automatic logic [7:0] rotl8(logic [7:0] value, int amount);
    return 8'((value << amount) | (value >> (8 - amount)));
  endfunction

  function automatic logic [2:0] owner_of(logic [26:0] key);
    logic [8:0] cx;
    logic [8:0] cy;
    logic [8:0] cz;
    logic [7:0] u;
    cx = key[8:0];
    cy = key[17:9];
    cz = key[26:18];
    u = cx[8:1] ^ rotl8(cy[8:1], 3) ^ rotl8(cz[8:1], 6);
    return {cz[0], cy[0], cx[0]} ^ u[2:0] ^ u[5:3] ^ {1'b0, u[7:6]};
  endfunction

  function automatic logic [7:0] set_of(logic [26:0] key, int way);
    logic [8:0] cx;
    logic [8:0] cy;
    logic [8:0] cz;
    cx = key[8:0];
    cy = key[17:9];
    cz = key[26:18];
    if (way == 0) begin
      return cx[7:0] ^ rotl8(cy[7:0], 3) ^ rotl8(cz[7:0], 6) ^ {cx[8], cy[8], cz[8], 4'b0, cy[0]};
    end
    return rotl8(cx[7:0], 4) ^ rotl8(cy[7:0], 7) ^ rotl8(cz[7:0], 1) ^ {cx[0], 4'b0, cz[8], cy[8], cx[8]};
  endfunction

  // Each slice holds 24 of its own blocks with consecutive bricks, as an
  // insertion leaves them, and 8 more of its keys that it does not hold.
  function automatic void build_contents(longint seed);
    random_source random;
    longint stream;
    stream = seed * 7919 + 17;
    random = new(stream);
    for (int s = 0; s < SLICES; s++) begin
      int pointer;
      pointer = 0;
      for (int w = 0; w < 2; w++) begin
        for (int a = 0; a < 256; a++) begin
          table_word[s][w][a] = '0;
        end
      end
      for (int k = 0; k < 4; k++) begin
        for (int a = 0; a < 256; a++) begin
          bank_word[s][k][a][127:64] = random.next();
          bank_word[s][k][a][63:0] = random.next();
        end
      end
      for (int n = 0; n < KEYS; n++) begin
        logic [26:0] key;
        bit fresh;
        do begin
          key = 27'(random.next());
          fresh = owner_of(key) == 3'(s);
          for (int m = 0; m < n; m++) begin
            if (block_key[s][m] == key) begin
              fresh = 1'b0;
            end
          end
        end while (!fresh);
        block_key[s][n] = key;
        if (n < KEYS_ENTERED) begin
          logic [7:0] mask;
          logic [7:0] set0;
          logic [7:0] set1;
          mask = 8'(random.next());
          if (pointer + $countones(mask) > BRICKS) begin
            mask = '0;
          end
          set0 = set_of(key, 0);
          set1 = set_of(key, 1);
          if (!table_word[s][0][set0][27]) begin
            table_word[s][0][set0] = {21'b0, 7'(pointer), mask, 1'b1, key};
            pointer += $countones(mask);
          end else if (!table_word[s][1][set1][27]) begin
            table_word[s][1][set1] = {21'b0, 7'(pointer), mask, 1'b1, key};
            pointer += $countones(mask);
          end
        end
      end
    end
  endfunction

  // the row that an owner returns for {key, brick, row}: all ones when it holds none
  function automatic logic [127:0] expected_row(int owner, logic [32:0] row_tag);
    logic [26:0] key;
    logic [2:0] brick;
    logic [2:0] row;
    logic [63:0] entry;
    logic [6:0] brick_address;
    key = row_tag[32:6];
    brick = row_tag[5:3];
    row = row_tag[2:0];
    entry = table_word[owner][0][set_of(key, 0)];
    if (!(entry[27] && entry[26:0] == key)) begin
      entry = table_word[owner][1][set_of(key, 1)];
      if (!(entry[27] && entry[26:0] == key)) begin
        return '1;
      end
    end
    if (!entry[28 + brick]) begin
      return '1;
    end
    brick_address = entry[42:36];
    for (int b = 0; b < 8; b++) begin
      if (b < int'(brick) && entry[28 + b]) begin
        brick_address++;
      end
    end
    return bank_word[owner][row[1:0]][{brick_address, row[2]}];
  endfunction

endpackage
