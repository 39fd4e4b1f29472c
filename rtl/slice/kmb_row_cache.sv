module kmb_row_cache #(
  parameter int PORTS = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             invalidate,
  input  logic             fill,
  input  logic [32:0]      fill_tag,
  input  logic [127:0]     fill_row,
  input  logic [32:0]      lookup_tag [PORTS],
  output logic [PORTS-1:0] lookup_hit,
  output logic [127:0]     lookup_row [PORTS]
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0] valid_q;
  logic [3:0]         victim_q;
  logic [32:0]        entry_tag [ENTRIES];
  logic [127:0]       entry_row [ENTRIES];

  // valid bits and round-robin victim
  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      valid_q <= '0;
      victim_q <= '0;
    end else if (fill) begin
      valid_q[victim_q] <= 1'b1;
      victim_q <= victim_q + 4'd1;
    end
  end

  // tag and row storage, one clock gate an entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         load;
    logic         gated_clk;
    logic [32:0]  tag_q;
    logic [127:0] row_q;

    assign load = fill && (victim_q == 4'(e));

    kmb_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      tag_q <= fill_tag;
      row_q <= fill_row;
    end

    assign entry_tag[e] = tag_q;
    assign entry_row[e] = row_q;
  end

  // compare and select
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [ENTRIES-1:0] match;

    always_comb begin
      lookup_row[p] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        match[e] = valid_q[e] && (entry_tag[e] == lookup_tag[p]);
        lookup_row[p] = lookup_row[p] | ({128{match[e]}} & entry_row[e]);
      end
    end

    assign lookup_hit[p] = |match;
  end

endmodule
