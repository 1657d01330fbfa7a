module ime_cfg (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cross_req,
  input  logic         cross_write,
  input  logic [11:0]  cross_addr,
  input  logic [31:0]  cross_wdata,
  output logic         cross_ack,
  output logic [31:0]  cross_rdata,
  output logic         cross_slverr,
  output logic         commit_request,
  output logic         commit_write,
  output logic [5:0]   commit_slot,
  output logic [255:0] commit_data,
  input  logic         commit_pending,
  input  logic [63:0]  slot_valid
);

  // request handshake
  logic req_sync;
  logic busy;
  logic capture;

  ime_sync u_req_sync (
    .clk     (clk),
    .async_in(cross_req),
    .sync_out(req_sync)
  );

  assign capture = req_sync & ~cross_ack & ~busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      busy <= capture;
      cross_ack <= busy | (cross_ack & req_sync);
    end
  end

  // access capture: the other domain holds direction, address and data
  // stable while its request is high, so they are sampled only after the
  // synchronized request has risen
  logic        capture_clk;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  ime_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .clk_gated  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= cross_write;
    access_addr <= cross_addr;
    access_wdata <= cross_wdata;
  end

  // address decode
  logic       is_key;
  logic       is_slot;
  logic       is_commit;
  logic       is_status;
  logic       is_valid_lo;
  logic       is_valid_hi;
  logic       mapped;
  logic [2:0] key_word;
  logic       write;

  assign is_key = access_addr[11:5] == 7'b0 && access_addr[1:0] == 2'b0;
  assign is_slot = access_addr == 12'h020;
  assign is_commit = access_addr == 12'h024;
  assign is_status = access_addr == 12'h028;
  assign is_valid_lo = access_addr == 12'h02c;
  assign is_valid_hi = access_addr == 12'h030;
  assign mapped = is_key | is_slot | is_commit | is_status | is_valid_lo | is_valid_hi;
  assign key_word = access_addr[4:2];
  assign write = busy & access_write;

  // key staging
  for (genvar word = 0; word < 8; word++) begin : g_staging
    logic        word_write;
    logic        word_clk;
    logic [31:0] word_q;

    assign word_write = write & is_key & (key_word == 3'(word));

    ime_clock_gate u_gate (
      .clk        (clk),
      .enable     (word_write | rst),
      .test_enable(scan_en),
      .clk_gated  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        word_q <= 32'b0;
      end else begin
        word_q <= access_wdata;
      end
    end

    assign commit_data[32 * word +: 32] = word_q;
  end

  // slot index
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_slot <= 6'b0;
    end else if (write && is_slot) begin
      commit_slot <= access_wdata[5:0];
    end
  end

  // bit 0 commits the staging, bit 1 alone clears the slot valid flag
  assign commit_request = write & is_commit & (access_wdata[0] | access_wdata[1]);
  assign commit_write = access_wdata[0];

  // read data, held until the next access
  logic        response_clk;
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'b0;
    if (is_slot) begin
      read_value[5:0] = commit_slot;
    end
    if (is_status) begin
      read_value[0] = commit_pending;
    end
    if (is_valid_lo) begin
      read_value = slot_valid[31:0];
    end
    if (is_valid_hi) begin
      read_value = slot_valid[63:32];
    end
  end

  ime_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (busy),
    .test_enable(scan_en),
    .clk_gated  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    cross_rdata <= access_write ? 32'b0 : read_value;
    cross_slverr <= ~mapped;
  end

endmodule
