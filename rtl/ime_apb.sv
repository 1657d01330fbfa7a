module ime_apb (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        cross_req,
  output logic        cross_write,
  output logic [11:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,
  input  logic        cross_slverr,
  input  logic        core_rst
);

  // core handshake and reset, seen in this domain
  logic ack_sync;
  logic core_rst_sync;

  ime_sync u_ack_sync (
    .clk     (clk),
    .async_in(cross_ack),
    .sync_out(ack_sync)
  );

  ime_sync u_core_rst_sync (
    .clk     (clk),
    .async_in(core_rst),
    .sync_out(core_rst_sync)
  );

  // access sequence: request once the previous acknowledge has fallen,
  // then pready. An access starts on psel alone, so that one whose setup
  // phase fell in the last reset cycle is still served.
  logic pending;
  logic pready_q;
  logic pslverr_q;
  logic accept;
  logic waiting;
  logic refuse;
  logic start;
  logic done;
  logic abort;
  logic finish;

  assign accept = psel & ~cross_req & ~pending & ~pready_q;
  assign waiting = accept | pending;
  assign refuse = waiting & core_rst_sync;
  assign start = waiting & ~core_rst_sync & ~ack_sync;
  assign done = cross_req & ack_sync;
  assign abort = cross_req & ~ack_sync & core_rst_sync;
  assign finish = refuse | done | abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      cross_req <= 1'b0;
    end else begin
      pending <= waiting & ~core_rst_sync & ack_sync;
      cross_req <= start | (cross_req & ~done & ~abort);
    end
  end

  // response, held until the access phase takes it
  logic taken;

  assign taken = pready_q & psel & penable;

  always_ff @(posedge clk) begin
    if (rst || taken) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata <= 32'b0;
    end else if (finish) begin
      pready_q <= 1'b1;
      pslverr_q <= refuse | abort | (done & cross_slverr);
      prdata <= done ? cross_rdata : 32'b0;
    end
  end

  assign pready = pready_q & ~rst;
  assign pslverr = pslverr_q;

  // access held for the core while the request is high
  logic hold_clk;

  ime_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .clk_gated  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    cross_write <= pwrite;
    cross_addr <= paddr;
    cross_wdata <= pwdata;
  end

endmodule
