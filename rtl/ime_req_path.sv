module ime_req_path (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        fab_req_valid,
  output logic        fab_req_ready,
  input  logic [39:0] fab_req_addr,
  input  logic [7:0]  fab_req_tag,
  input  logic [5:0]  fab_req_kid,
  output logic        mc_req_valid,
  input  logic        mc_req_ready,
  output logic [39:0] mc_req_addr,
  output logic [7:0]  mc_req_tag,
  output logic [5:0]  mc_req_kid,
  input  logic        commit_request,
  output logic        req_valid_e1,
  output logic [39:0] req_addr_e1,
  output logic [7:0]  req_tag_e1,
  output logic [5:0]  req_kid_e1
);

  localparam int WIDTH = 54;

  // north input register
  logic             ready_q;
  logic             accept;
  logic             in_valid;
  logic [WIDTH-1:0] in_entry;
  logic             in_clk;

  assign fab_req_ready = ready_q & ~rst;
  assign accept = fab_req_valid & fab_req_ready;

  ime_clock_gate u_in_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .clk_gated  (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_entry <= {fab_req_addr, fab_req_tag, fab_req_kid};
  end

  assign req_valid_e1 = in_valid;
  assign {req_addr_e1, req_tag_e1, req_kid_e1} = in_entry;

  // queue occupancy, oldest entry in the output register
  logic out_valid;
  logic skid0_valid;
  logic skid1_valid;
  logic out_stays;
  logic out_valid_next;
  logic skid0_valid_next;
  logic skid1_valid_next;

  assign out_stays = out_valid & ~mc_req_ready;
  assign out_valid_next = out_stays | skid0_valid | in_valid;
  assign skid0_valid_next = out_stays ? (skid0_valid | in_valid) : (skid0_valid & (skid1_valid | in_valid));
  assign skid1_valid_next = out_stays ? (skid1_valid | (skid0_valid & in_valid)) : (skid1_valid & in_valid);

  // ready is registered, so the queue must keep room for the request in
  // the input register and one more, even if nothing drains. It also falls
  // for the acceptance whose key read would land on a commit write.
  logic ready_next;

  assign ready_next = ~skid1_valid_next & ~(skid0_valid_next & accept) & ~commit_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
      in_valid <= 1'b0;
      out_valid <= 1'b0;
      skid0_valid <= 1'b0;
      skid1_valid <= 1'b0;
    end else begin
      ready_q <= ready_next;
      in_valid <= accept;
      out_valid <= out_valid_next;
      skid0_valid <= skid0_valid_next;
      skid1_valid <= skid1_valid_next;
    end
  end

  // skid buffer
  logic             skid0_load;
  logic             skid1_load;
  logic [WIDTH-1:0] skid0_entry;
  logic [WIDTH-1:0] skid1_entry;
  logic             skid0_clk;
  logic             skid1_clk;

  assign skid0_load = out_stays ? (~skid0_valid & in_valid) : (skid0_valid & (skid1_valid | in_valid));
  assign skid1_load = out_stays ? (~skid1_valid & skid0_valid & in_valid) : (skid1_valid & in_valid);

  ime_clock_gate u_skid0_gate (
    .clk        (clk),
    .enable     (skid0_load),
    .test_enable(scan_en),
    .clk_gated  (skid0_clk)
  );

  ime_clock_gate u_skid1_gate (
    .clk        (clk),
    .enable     (skid1_load),
    .test_enable(scan_en),
    .clk_gated  (skid1_clk)
  );

  always_ff @(posedge skid0_clk) begin
    skid0_entry <= (~out_stays & skid1_valid) ? skid1_entry : in_entry;
  end

  always_ff @(posedge skid1_clk) begin
    skid1_entry <= in_entry;
  end

  // south output register
  logic             out_load;
  logic [WIDTH-1:0] out_entry;
  logic             out_clk;

  assign out_load = ~out_stays & (skid0_valid | in_valid);

  ime_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .clk_gated  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_entry <= skid0_valid ? skid0_entry : in_entry;
  end

  assign mc_req_valid = out_valid;
  assign {mc_req_addr, mc_req_tag, mc_req_kid} = out_entry;

endmodule
