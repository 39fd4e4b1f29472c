module kmb_insert_hash #(
  parameter int WAY = 0
) (
  input  logic [26:0] key,
  output logic [7:0]  set
);

  logic [8:0] cx;
  logic [8:0] cy;
  logic [8:0] cz;

  assign cx = key[8:0];
  assign cy = key[17:9];
  assign cz = key[26:18];

  // rotations are written out as bit selects, and one low key bit enters
  // each hash twice to break the parity that the owner hash shares with the key
  if (WAY == 0) begin : g_way0
    assign set = cx[7:0] ^ {cy[4:0], cy[7:5]} ^ {cz[1:0], cz[7:2]} ^ {cx[8], cy[8], cz[8], 4'b0, cy[0]};
  end else begin : g_way1
    assign set = {cx[3:0], cx[7:4]} ^ {cy[0], cy[7:1]} ^ {cz[6:0], cz[7]} ^ {cx[0], 4'b0, cz[8], cy[8], cx[8]};
  end

endmodule
