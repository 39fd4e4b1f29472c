module kmb_unit_credit_check
  import kmb_unit_pkg::*;
#(
  parameter int SLICE = 0,
  parameter string NAME = "link",
  parameter int DEPTH = kmb_pkg::XBAR_CREDITS
) (
  input  logic   clk,
  input  logic   rst_n,
  input  longint patterns,
  input  logic   valid,
  input  logic   credit,
  output logic   settled,
  output longint peak
);

  // A transfer may use only the credits returned in earlier cycles, and a
  // credit may only return for a transfer of an earlier cycle.
  longint sent = 0;
  longint returned = 0;
  longint peak_record = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      sent = 0;
      returned = 0;
    end else begin
      if (valid !== 1'b0 && valid !== 1'b1 || credit !== 1'b0 && credit !== 1'b1) begin
        fail(patterns, $sformatf("slice %0d %s: valid or credit is unknown", SLICE, NAME));
      end
      if (valid) begin
        sent++;
        if (peak_record < sent - returned) begin
          peak_record = sent - returned;
        end
        if (sent - returned > DEPTH) begin
          fail(patterns, $sformatf("slice %0d %s: a transfer with %0d outstanding on %0d credits", SLICE, NAME,
                                   sent - returned - 1, DEPTH));
        end
      end
      if (credit) begin
        returned++;
        if (returned > sent - longint'(valid)) begin
          fail(patterns, $sformatf("slice %0d %s: a credit returned with no transfer outstanding", SLICE, NAME));
        end
      end
    end
    settled <= sent == returned;
  end

  assign peak = peak_record;

endmodule
