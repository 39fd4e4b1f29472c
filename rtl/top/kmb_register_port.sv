module kmb_register_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  output logic        access_request,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    PORT_IDLE = 2'd0,
    PORT_REQUEST = 2'd1,
    PORT_ACKED = 2'd2
  } port_state_t;

  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;

  port_state_t state_q;
  logic        request_q;
  logic        ack_q;
  logic        ack_seen;
  logic        core_ready_seen;
  logic        start;
  logic        finish;

  logic        access_clk;
  logic        access_write_q;
  logic [7:0]  access_address_q;
  logic [31:0] access_wdata_q;
  logic        rdata_clk;
  logic [31:0] rdata_q;

  // pin registers
  always_ff @(posedge clk) begin
    req_q <= csr_req;
    we_q <= csr_we;
    addr_q <= csr_addr;
    wdata_q <= csr_wdata;
  end

  // acknowledge and core state from the core domain
  kmb_sync u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(access_ack),
    .sync_out(ack_seen)
  );

  kmb_sync u_core_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(core_ready),
    .sync_out(core_ready_seen)
  );

  // a new access waits until the core has dropped the previous
  // acknowledge, and an acknowledge seen while the core is in reset is not
  // taken, because the core carries the access out again after reset
  assign start = (state_q == PORT_IDLE) & req_q & ~ack_seen;
  assign finish = (state_q == PORT_REQUEST) & ack_seen & core_ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= PORT_IDLE;
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      case (state_q)
        PORT_IDLE: begin
          if (start) begin
            request_q <= 1'b1;
            state_q <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (finish) begin
            request_q <= 1'b0;
            ack_q <= 1'b1;
            state_q <= PORT_ACKED;
          end
        end
        default: begin
          if (!req_q) begin
            ack_q <= 1'b0;
            state_q <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // access fields, held for the core from the start of the access
  kmb_clock_gate u_access_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write_q <= we_q;
    access_address_q <= addr_q;
    access_wdata_q <= wdata_q;
  end

  // read data
  kmb_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(finish | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= access_rdata;
    end
  end

  assign access_request = request_q;
  assign access_write = access_write_q;
  assign access_address = access_address_q;
  assign access_wdata = access_wdata_q;
  assign csr_ack = ack_q;
  assign csr_rdata = rdata_q;

endmodule
