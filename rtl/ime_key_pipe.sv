module ime_key_pipe #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rd_valid_e3,
  input  logic [7:0]  rd_tag_e3,
  input  logic        rd_last_e3,
  input  logic        rd_half_e3,
  input  logic        rd_err_e3,
  input  logic [63:0] rd_k0_e3,
  input  logic [63:0] rd_k1_e3,
  input  logic [63:0] rd_mask_e3,
  output logic [63:0] band_k0 [LANES / 2][3:9],
  output logic [63:0] band_k1 [LANES / 2][3:9],
  output logic [63:0] band_mask [LANES / 2][3:9],
  output logic        band_last [LANES / 2][3:9],
  output logic        band_half [LANES / 2][3:9],
  output logic        band_err [LANES / 2][3:9],
  output logic [10:4] load,
  output logic        rsp_valid_e10,
  output logic [7:0]  rsp_tag_e10,
  output logic        rsp_last_e10,
  output logic        rsp_err_e10
);

  localparam int PAIRS = LANES / 2;

  // beat valid by band
  logic [9:3] band_valid;

  assign band_valid[3] = rd_valid_e3;

  always_ff @(posedge clk) begin
    if (rst) begin
      band_valid[9:4] <= '0;
      rsp_valid_e10 <= 1'b0;
    end else begin
      band_valid[9:4] <= band_valid[8:3];
      rsp_valid_e10 <= band_valid[9];
    end
  end

  assign load = band_valid[9:3];

  // one copy of the beat in the spine, tag and flags up to E9 for the
  // response, k0 and mask up to E8 for the copies of the lane pairs
  logic [7:0]  beat_tag [3:9];
  logic        beat_last [3:9];
  logic        beat_err [3:9];
  logic [63:0] beat_k0 [3:8];
  logic [63:0] beat_mask [3:8];

  assign beat_tag[3] = rd_tag_e3;
  assign beat_last[3] = rd_last_e3;
  assign beat_err[3] = rd_err_e3;
  assign beat_k0[3] = rd_k0_e3;
  assign beat_mask[3] = rd_mask_e3;

  for (genvar band = 4; band <= 9; band++) begin : g_band
    logic band_clk;

    ime_clock_gate u_gate (
      .clk        (clk),
      .enable     (band_valid[band - 1]),
      .test_enable(scan_en),
      .clk_gated  (band_clk)
    );

    logic [7:0] tag_q;
    logic       last_q;
    logic       err_q;

    always_ff @(posedge band_clk) begin
      tag_q <= beat_tag[band - 1];
      last_q <= beat_last[band - 1];
      err_q <= beat_err[band - 1];
    end

    assign beat_tag[band] = tag_q;
    assign beat_last[band] = last_q;
    assign beat_err[band] = err_q;

    if (band <= 8) begin : g_whitening
      logic [63:0] k0_q;
      logic [63:0] mask_q;

      always_ff @(posedge band_clk) begin
        k0_q <= beat_k0[band - 1];
        mask_q <= beat_mask[band - 1];
      end

      assign beat_k0[band] = k0_q;
      assign beat_mask[band] = mask_q;
    end
  end

  // band registers of each lane pair, placed beside its lanes (pair 0 has
  // lanes 0 and 1 on the west, pair 1 lanes 2 and 3 on the east) so that no
  // band drives its key across the spine. They hold what the lanes read in
  // every stage, and at E9 also k0, mask and err for the post-whitening.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic [63:0] k1 [3:9];
    logic        last [3:9];
    logic        half [3:9];

    assign k1[3] = rd_k1_e3;
    assign last[3] = rd_last_e3;
    assign half[3] = rd_half_e3;

    for (genvar band = 4; band <= 9; band++) begin : g_band
      logic band_clk;

      ime_clock_gate u_gate (
        .clk        (clk),
        .enable     (band_valid[band - 1]),
        .test_enable(scan_en),
        .clk_gated  (band_clk)
      );

      logic [63:0] k1_q;
      logic        last_q;

      always_ff @(posedge band_clk) begin
        k1_q <= k1[band - 1];
        last_q <= last[band - 1];
      end

      assign k1[band] = k1_q;
      assign last[band] = last_q;

      // half of the beat, only with two lanes
      if (LANES == 2) begin : g_half
        logic half_q;

        always_ff @(posedge band_clk) begin
          half_q <= half[band - 1];
        end

        assign half[band] = half_q;
      end else begin : g_whole
        assign half[band] = 1'b0;
      end

      if (band == 9) begin : g_whitening
        logic [63:0] k0_q;
        logic [63:0] mask_q;
        logic        err_q;

        always_ff @(posedge band_clk) begin
          k0_q <= beat_k0[8];
          mask_q <= beat_mask[8];
          err_q <= beat_err[8];
        end

        assign band_k0[pair][9] = k0_q;
        assign band_mask[pair][9] = mask_q;
        assign band_err[pair][9] = err_q;
      end
    end

    for (genvar band = 3; band <= 9; band++) begin : g_out
      assign band_k1[pair][band] = k1[band];
      assign band_last[pair][band] = last[band];
      assign band_half[pair][band] = half[band];
    end

    for (genvar band = 3; band <= 8; band++) begin : g_shared
      assign band_k0[pair][band] = beat_k0[band];
      assign band_mask[pair][band] = beat_mask[band];
      assign band_err[pair][band] = beat_err[band];
    end
  end

  // response flags, reset so the outputs are known
  logic output_clk;

  ime_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (band_valid[9] | rst),
    .test_enable(scan_en),
    .clk_gated  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      rsp_tag_e10 <= '0;
      rsp_last_e10 <= 1'b0;
      rsp_err_e10 <= 1'b0;
    end else begin
      rsp_tag_e10 <= beat_tag[9];
      rsp_last_e10 <= beat_last[9];
      rsp_err_e10 <= beat_err[9];
    end
  end

endmodule
