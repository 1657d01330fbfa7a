module ime_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [10:1] load,
  input  logic [63:0] rsp_block,
  input  logic [63:0] band_k0 [3:9],
  input  logic [63:0] band_k1 [3:9],
  input  logic [63:0] band_mask [3:9],
  input  logic        band_last [3:9],
  input  logic        band_half [3:9],
  input  logic        band_err [3:9],
  output logic [63:0] out_block
);

  import ime_mantis_pkg::*;

  localparam logic [1:0] LANE_INDEX = 2'(LANE);

  // tweak is block j = 4 * last + 2 * half + LANE. The half is set only
  // with two lanes, where LANE is 0 or 1.
  function automatic logic [63:0] block_tweak(logic last, logic half);
    return {61'b0, last, LANE_INDEX | {half, 1'b0}};
  endfunction

  function automatic logic [63:0] block_delta(logic [63:0] mask, logic last, logic half);
    logic [63:0] lower;
    logic [63:0] upper;
    lower = last ? times_alpha_power(mask, LANE + 4) : times_alpha_power(mask, LANE);
    upper = last ? times_alpha_power(mask, LANE + 6) : times_alpha_power(mask, LANE + 2);
    return half ? upper : lower;
  endfunction

  // stage clock gates
  logic [10:1] stage_clk;

  for (genvar stage = 1; stage <= 10; stage++) begin : g_gate
    ime_clock_gate u_gate (
      .clk        (clk),
      .enable     (load[stage]),
      .test_enable(scan_en),
      .clk_gated  (stage_clk[stage])
    );
  end

  // tweak and round keys by band
  logic [63:0] tweak [3:9];
  logic [63:0] round_key [4:9];

  for (genvar band = 3; band <= 9; band++) begin : g_tweak
    assign tweak[band] = block_tweak(band_last[band], band_half[band]);
  end

  for (genvar band = 4; band <= 6; band++) begin : g_forward_key
    assign round_key[band] = band_k1[band] ^ REFLECTION;
  end

  for (genvar band = 7; band <= 9; band++) begin : g_inverse_key
    assign round_key[band] = band_k1[band];
  end

  // ciphertext delay to the key read
  logic [63:0] block_e1;
  logic [63:0] block_e2;
  logic [63:0] block_e3;

  always_ff @(posedge stage_clk[1]) begin
    block_e1 <= rsp_block;
  end

  always_ff @(posedge stage_clk[2]) begin
    block_e2 <= block_e1;
  end

  always_ff @(posedge stage_clk[3]) begin
    block_e3 <= block_e2;
  end

  // mask and pre-whitening
  logic [63:0] whitened;
  logic [63:0] state_e4;

  assign whitened = block_e3 ^ block_delta(band_mask[3], band_last[3], band_half[3]) ^ whitening_key(band_k0[3]) ^ band_k1[3] ^ REFLECTION ^ tweak[3];

  always_ff @(posedge stage_clk[4]) begin
    state_e4 <= whitened;
  end

  // rounds 1 to 3
  logic [63:0] round1_out;
  logic [63:0] round2_out;
  logic [63:0] round3_out;
  logic [63:0] state_e5;

  ime_mantis_round #(.ROUND(1)) u_round1 (
    .state_in (state_e4),
    .round_key(round_key[4]),
    .tweak    (tweak[4]),
    .state_out(round1_out)
  );

  ime_mantis_round #(.ROUND(2)) u_round2 (
    .state_in (round1_out),
    .round_key(round_key[4]),
    .tweak    (tweak[4]),
    .state_out(round2_out)
  );

  ime_mantis_round #(.ROUND(3)) u_round3 (
    .state_in (round2_out),
    .round_key(round_key[4]),
    .tweak    (tweak[4]),
    .state_out(round3_out)
  );

  always_ff @(posedge stage_clk[5]) begin
    state_e5 <= round3_out;
  end

  // rounds 4 to 6
  logic [63:0] round4_out;
  logic [63:0] round5_out;
  logic [63:0] round6_out;
  logic [63:0] state_e6;

  ime_mantis_round #(.ROUND(4)) u_round4 (
    .state_in (state_e5),
    .round_key(round_key[5]),
    .tweak    (tweak[5]),
    .state_out(round4_out)
  );

  ime_mantis_round #(.ROUND(5)) u_round5 (
    .state_in (round4_out),
    .round_key(round_key[5]),
    .tweak    (tweak[5]),
    .state_out(round5_out)
  );

  ime_mantis_round #(.ROUND(6)) u_round6 (
    .state_in (round5_out),
    .round_key(round_key[5]),
    .tweak    (tweak[5]),
    .state_out(round6_out)
  );

  always_ff @(posedge stage_clk[6]) begin
    state_e6 <= round6_out;
  end

  // round 7 and reflection
  logic [63:0] round7_out;
  logic [63:0] middle_out;
  logic [63:0] state_e7;

  ime_mantis_round #(.ROUND(7)) u_round7 (
    .state_in (state_e6),
    .round_key(round_key[6]),
    .tweak    (tweak[6]),
    .state_out(round7_out)
  );

  ime_mantis_middle u_middle (
    .state_in (round7_out),
    .state_out(middle_out)
  );

  always_ff @(posedge stage_clk[7]) begin
    state_e7 <= middle_out;
  end

  // inverse rounds 7 to 5
  logic [63:0] inverse7_out;
  logic [63:0] inverse6_out;
  logic [63:0] inverse5_out;
  logic [63:0] state_e8;

  ime_mantis_round_inv #(.ROUND(7)) u_inverse7 (
    .state_in (state_e7),
    .round_key(round_key[7]),
    .tweak    (tweak[7]),
    .state_out(inverse7_out)
  );

  ime_mantis_round_inv #(.ROUND(6)) u_inverse6 (
    .state_in (inverse7_out),
    .round_key(round_key[7]),
    .tweak    (tweak[7]),
    .state_out(inverse6_out)
  );

  ime_mantis_round_inv #(.ROUND(5)) u_inverse5 (
    .state_in (inverse6_out),
    .round_key(round_key[7]),
    .tweak    (tweak[7]),
    .state_out(inverse5_out)
  );

  always_ff @(posedge stage_clk[8]) begin
    state_e8 <= inverse5_out;
  end

  // inverse rounds 4 and 3
  logic [63:0] inverse4_out;
  logic [63:0] inverse3_out;
  logic [63:0] state_e9;

  ime_mantis_round_inv #(.ROUND(4)) u_inverse4 (
    .state_in (state_e8),
    .round_key(round_key[8]),
    .tweak    (tweak[8]),
    .state_out(inverse4_out)
  );

  ime_mantis_round_inv #(.ROUND(3)) u_inverse3 (
    .state_in (inverse4_out),
    .round_key(round_key[8]),
    .tweak    (tweak[8]),
    .state_out(inverse3_out)
  );

  always_ff @(posedge stage_clk[9]) begin
    state_e9 <= inverse3_out;
  end

  // inverse rounds 2 and 1, post-whitening
  logic [63:0] inverse2_out;
  logic [63:0] inverse1_out;
  logic [63:0] plaintext;

  ime_mantis_round_inv #(.ROUND(2)) u_inverse2 (
    .state_in (state_e9),
    .round_key(round_key[9]),
    .tweak    (tweak[9]),
    .state_out(inverse2_out)
  );

  ime_mantis_round_inv #(.ROUND(1)) u_inverse1 (
    .state_in (inverse2_out),
    .round_key(round_key[9]),
    .tweak    (tweak[9]),
    .state_out(inverse1_out)
  );

  assign plaintext = inverse1_out ^ band_k0[9] ^ band_k1[9] ^ tweak[9] ^ block_delta(band_mask[9], band_last[9], band_half[9]);

  always_ff @(posedge stage_clk[10]) begin
    out_block <= band_err[9] ? 64'b0 : plaintext;
  end

endmodule
