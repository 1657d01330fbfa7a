module ime_key_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         req_valid_e1,
  input  logic [39:0]  req_addr_e1,
  input  logic [7:0]   req_tag_e1,
  input  logic [5:0]   req_kid_e1,
  input  logic         commit_request,
  input  logic         commit_write,
  input  logic [5:0]   commit_slot,
  input  logic [255:0] commit_data,
  output logic         commit_pending,
  output logic [63:0]  slot_valid,
  output logic         req_valid_e2,
  output logic [39:0]  req_addr_e2,
  output logic [7:0]   req_tag_e2,
  output logic         req_slot_valid_e2,
  output logic [255:0] slot_rdata
);

  // commit schedule, written two edges after the decision
  logic [1:0] schedule_valid;
  logic [1:0] schedule_write;
  logic       apply;
  logic       apply_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      schedule_valid <= 2'b0;
    end else begin
      schedule_valid <= {schedule_valid[0], commit_request};
    end
  end

  always_ff @(posedge clk) begin
    schedule_write <= {schedule_write[0], commit_write};
  end

  assign apply = schedule_valid[1];
  assign apply_write = apply & schedule_write[1];
  assign commit_pending = |schedule_valid;

  // slot valid flags
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      if (rst) begin
        slot_valid[slot] <= 1'b0;
      end else if (apply && commit_slot == 6'(slot)) begin
        slot_valid[slot] <= schedule_write[1];
      end
    end
  end

  // single-port key macro, where a request read never meets a commit write.
  // The slot index and staging are taken at the write edge, because the
  // register crossing cannot deliver another access within two cycles.
  ime_sram_key u_sram (
    .clk         (clk),
    .enable      (req_valid_e1 | apply_write),
    .write_enable(apply_write),
    .addr        (apply_write ? commit_slot : req_kid_e1),
    .write_data  (commit_data),
    .read_data   (slot_rdata)
  );

  // request at the key read
  logic e2_clk;

  ime_clock_gate u_e2_gate (
    .clk        (clk),
    .enable     (req_valid_e1),
    .test_enable(scan_en),
    .clk_gated  (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    req_addr_e2 <= req_addr_e1;
    req_tag_e2 <= req_tag_e1;
    req_slot_valid_e2 <= slot_valid[req_kid_e1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_e2 <= 1'b0;
    end else begin
      req_valid_e2 <= req_valid_e1;
    end
  end

endmodule
