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
  output logic [63:0] band_k0 [3:9],
  output logic [63:0] band_k1 [3:9],
  output logic [63:0] band_mask [3:9],
  output logic        band_last [3:9],
  output logic        band_half [3:9],
  output logic        band_err [3:9],
  output logic [10:4] load,
  output logic        rsp_valid_e10,
  output logic [7:0]  rsp_tag_e10,
  output logic        rsp_last_e10,
  output logic        rsp_err_e10
);

  // beat valid by band
  logic [9:3] band_valid;
  logic [7:0] band_tag [3:9];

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

  // band registers
  assign band_k0[3] = rd_k0_e3;
  assign band_k1[3] = rd_k1_e3;
  assign band_mask[3] = rd_mask_e3;
  assign band_last[3] = rd_last_e3;
  assign band_half[3] = rd_half_e3;
  assign band_err[3] = rd_err_e3;
  assign band_tag[3] = rd_tag_e3;

  for (genvar band = 4; band <= 9; band++) begin : g_band
    logic band_clk;

    ime_clock_gate u_gate (
      .clk        (clk),
      .enable     (band_valid[band - 1]),
      .test_enable(scan_en),
      .clk_gated  (band_clk)
    );

    logic [63:0] k0_q;
    logic [63:0] k1_q;
    logic [63:0] mask_q;
    logic        last_q;
    logic        err_q;
    logic [7:0]  tag_q;

    always_ff @(posedge band_clk) begin
      k0_q <= band_k0[band - 1];
      k1_q <= band_k1[band - 1];
      mask_q <= band_mask[band - 1];
      last_q <= band_last[band - 1];
      err_q <= band_err[band - 1];
      tag_q <= band_tag[band - 1];
    end

    assign band_k0[band] = k0_q;
    assign band_k1[band] = k1_q;
    assign band_mask[band] = mask_q;
    assign band_last[band] = last_q;
    assign band_err[band] = err_q;
    assign band_tag[band] = tag_q;

    // half of the beat, only with two lanes
    if (LANES == 2) begin : g_half
      logic half_q;

      always_ff @(posedge band_clk) begin
        half_q <= band_half[band - 1];
      end

      assign band_half[band] = half_q;
    end else begin : g_whole
      assign band_half[band] = 1'b0;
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
      rsp_tag_e10 <= band_tag[9];
      rsp_last_e10 <= band_last[9];
      rsp_err_e10 <= band_err[9];
    end
  end

endmodule
