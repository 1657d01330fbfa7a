module velvetleaf_ime #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [39:0]  fab_req_addr,
  input  logic [7:0]   fab_req_tag,
  input  logic [5:0]   fab_req_kid,
  output logic         fab_rsp_valid,
  output logic [255:0] fab_rsp_data,
  output logic [7:0]   fab_rsp_tag,
  output logic         fab_rsp_last,
  output logic         fab_rsp_err,
  output logic         mc_req_valid,
  input  logic         mc_req_ready,
  output logic [39:0]  mc_req_addr,
  output logic [7:0]   mc_req_tag,
  output logic [5:0]   mc_req_kid,
  input  logic         mc_rsp_valid,
  output logic         mc_rsp_ready,
  input  logic [255:0] mc_rsp_data,
  input  logic [7:0]   mc_rsp_tag,
  input  logic         mc_rsp_last,
  input  logic         mc_rsp_err,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // resets
  logic rst;
  logic apb_rst;

  ime_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_async(rst_n),
    .rst        (rst)
  );

  ime_reset_sync u_apb_reset (
    .clk        (apb_clk),
    .rst_n_async(apb_rst_n),
    .rst        (apb_rst)
  );

  // register access
  logic         cross_req;
  logic         cross_write;
  logic [11:0]  cross_addr;
  logic [31:0]  cross_wdata;
  logic         cross_ack;
  logic [31:0]  cross_rdata;
  logic         cross_slverr;
  logic         commit_request;
  logic         commit_write;
  logic [5:0]   commit_slot;
  logic [255:0] commit_data;
  logic         commit_pending;
  logic [63:0]  slot_valid;

  ime_apb u_apb (
    .clk         (apb_clk),
    .rst         (apb_rst),
    .scan_en     (scan_en),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .cross_req   (cross_req),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata),
    .cross_slverr(cross_slverr),
    .core_rst    (rst)
  );

  ime_cfg u_cfg (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cross_req     (cross_req),
    .cross_write   (cross_write),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_rdata   (cross_rdata),
    .cross_slverr  (cross_slverr),
    .commit_request(commit_request),
    .commit_write  (commit_write),
    .commit_slot   (commit_slot),
    .commit_data   (commit_data),
    .commit_pending(commit_pending),
    .slot_valid    (slot_valid)
  );

  // request path and key table
  logic         req_valid_e1;
  logic [39:0]  req_addr_e1;
  logic [7:0]   req_tag_e1;
  logic [5:0]   req_kid_e1;
  logic         req_valid_e2;
  logic [39:0]  req_addr_e2;
  logic [7:0]   req_tag_e2;
  logic         req_slot_valid_e2;
  logic [255:0] slot_rdata;

  ime_req_path u_req_path (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_addr  (fab_req_addr),
    .fab_req_tag   (fab_req_tag),
    .fab_req_kid   (fab_req_kid),
    .mc_req_valid  (mc_req_valid),
    .mc_req_ready  (mc_req_ready),
    .mc_req_addr   (mc_req_addr),
    .mc_req_tag    (mc_req_tag),
    .mc_req_kid    (mc_req_kid),
    .commit_request(commit_request),
    .req_valid_e1  (req_valid_e1),
    .req_addr_e1   (req_addr_e1),
    .req_tag_e1    (req_tag_e1),
    .req_kid_e1    (req_kid_e1)
  );

  ime_key_table u_key_table (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .req_valid_e1     (req_valid_e1),
    .req_addr_e1      (req_addr_e1),
    .req_tag_e1       (req_tag_e1),
    .req_kid_e1       (req_kid_e1),
    .commit_request   (commit_request),
    .commit_write     (commit_write),
    .commit_slot      (commit_slot),
    .commit_data      (commit_data),
    .commit_pending   (commit_pending),
    .slot_valid       (slot_valid),
    .req_valid_e2     (req_valid_e2),
    .req_addr_e2      (req_addr_e2),
    .req_tag_e2       (req_tag_e2),
    .req_slot_valid_e2(req_slot_valid_e2),
    .slot_rdata       (slot_rdata)
  );

  // mask pipeline
  logic         dk_valid_e3;
  logic [7:0]   dk_tag_e3;
  logic [127:0] dk_e3;
  logic         mask_valid_e9;
  logic [7:0]   mask_tag_e9;
  logic         mask_slot_valid_e9;
  logic [63:0]  mask_e9;

  ime_mask_pipe u_mask_pipe (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .req_valid_e2      (req_valid_e2),
    .req_tag_e2        (req_tag_e2),
    .req_addr_e2       (req_addr_e2),
    .req_slot_valid_e2 (req_slot_valid_e2),
    .slot_rdata        (slot_rdata),
    .dk_valid_e3       (dk_valid_e3),
    .dk_tag_e3         (dk_tag_e3),
    .dk_e3             (dk_e3),
    .mask_valid_e9     (mask_valid_e9),
    .mask_tag_e9       (mask_tag_e9),
    .mask_slot_valid_e9(mask_slot_valid_e9),
    .mask_e9           (mask_e9)
  );

  // tag state and return spine
  logic [10:1]             load;
  logic [LANES-1:0][63:0]  lane_block;
  logic                    rd_valid_e3;
  logic [7:0]              rd_tag_e3;
  logic                    rd_last_e3;
  logic                    rd_half_e3;
  logic                    rd_err_e3;
  logic [63:0]             rd_k0_e3;
  logic [63:0]             rd_k1_e3;
  logic [63:0]             rd_mask_e3;

  ime_tag_state #(.LANES(LANES)) u_tag_state (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .mc_rsp_valid      (mc_rsp_valid),
    .mc_rsp_ready      (mc_rsp_ready),
    .mc_rsp_data       (mc_rsp_data),
    .mc_rsp_tag        (mc_rsp_tag),
    .mc_rsp_last       (mc_rsp_last),
    .mc_rsp_err        (mc_rsp_err),
    .req_valid_e1      (req_valid_e1),
    .req_tag_e1        (req_tag_e1),
    .dk_valid_e3       (dk_valid_e3),
    .dk_tag_e3         (dk_tag_e3),
    .dk_e3             (dk_e3),
    .mask_valid_e9     (mask_valid_e9),
    .mask_tag_e9       (mask_tag_e9),
    .mask_slot_valid_e9(mask_slot_valid_e9),
    .mask_e9           (mask_e9),
    .load              (load[3:1]),
    .lane_block        (lane_block),
    .rd_valid_e3       (rd_valid_e3),
    .rd_tag_e3         (rd_tag_e3),
    .rd_last_e3        (rd_last_e3),
    .rd_half_e3        (rd_half_e3),
    .rd_err_e3         (rd_err_e3),
    .rd_k0_e3          (rd_k0_e3),
    .rd_k1_e3          (rd_k1_e3),
    .rd_mask_e3        (rd_mask_e3)
  );

  // key bands by lane pair
  logic [63:0] band_k0 [LANES / 2][3:9];
  logic [63:0] band_k1 [LANES / 2][3:9];
  logic [63:0] band_mask [LANES / 2][3:9];
  logic        band_last [LANES / 2][3:9];
  logic        band_half [LANES / 2][3:9];
  logic        band_err [LANES / 2][3:9];
  logic        rsp_valid_e10;
  logic [7:0]  rsp_tag_e10;
  logic        rsp_last_e10;
  logic        rsp_err_e10;

  ime_key_pipe #(.LANES(LANES)) u_key_pipe (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rd_valid_e3  (rd_valid_e3),
    .rd_tag_e3    (rd_tag_e3),
    .rd_last_e3   (rd_last_e3),
    .rd_half_e3   (rd_half_e3),
    .rd_err_e3    (rd_err_e3),
    .rd_k0_e3     (rd_k0_e3),
    .rd_k1_e3     (rd_k1_e3),
    .rd_mask_e3   (rd_mask_e3),
    .band_k0      (band_k0),
    .band_k1      (band_k1),
    .band_mask    (band_mask),
    .band_last    (band_last),
    .band_half    (band_half),
    .band_err     (band_err),
    .load         (load[10:4]),
    .rsp_valid_e10(rsp_valid_e10),
    .rsp_tag_e10  (rsp_tag_e10),
    .rsp_last_e10 (rsp_last_e10),
    .rsp_err_e10  (rsp_err_e10)
  );

  // cipher lanes
  logic [LANES-1:0][63:0] lane_out;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ime_lane #(.LANE(lane)) u_lane (
      .clk      (clk),
      .scan_en  (scan_en),
      .load     (load),
      .rsp_block(lane_block[lane]),
      .band_k0  (band_k0[lane / 2]),
      .band_k1  (band_k1[lane / 2]),
      .band_mask(band_mask[lane / 2]),
      .band_last(band_last[lane / 2]),
      .band_half(band_half[lane / 2]),
      .band_err (band_err[lane / 2]),
      .out_block(lane_out[lane])
    );
  end

  // north output
  assign fab_rsp_tag = rsp_tag_e10;
  assign fab_rsp_last = rsp_last_e10;
  assign fab_rsp_err = rsp_err_e10;

  if (LANES == 4) begin : g_four
    assign fab_rsp_valid = rsp_valid_e10;
    assign fab_rsp_data = lane_out;
  end else begin : g_two
    // the lower half leaves the lanes one cycle ahead of the upper half and
    // is held until the upper half joins it
    logic         upper_load;
    logic         beat_valid;
    logic [127:0] lower_block;
    logic         lower_clk;
    logic         unused_item_valid;

    assign upper_load = load[10] & band_half[0][9];

    always_ff @(posedge clk) begin
      if (rst) begin
        beat_valid <= 1'b0;
      end else begin
        beat_valid <= upper_load;
      end
    end

    ime_clock_gate u_lower_gate (
      .clk        (clk),
      .enable     (upper_load),
      .test_enable(scan_en),
      .clk_gated  (lower_clk)
    );

    always_ff @(posedge lower_clk) begin
      lower_block <= lane_out;
    end

    // a beat is valid with its upper half, so the item valid goes unread
    assign unused_item_valid = rsp_valid_e10;
    assign fab_rsp_valid = beat_valid;
    assign fab_rsp_data = {lane_out, lower_block};
  end

  // scan chains are stitched after placement
  logic [19:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 20'b0;

endmodule
