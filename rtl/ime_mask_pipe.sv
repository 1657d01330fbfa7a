module ime_mask_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         req_valid_e2,
  input  logic [7:0]   req_tag_e2,
  input  logic [39:0]  req_addr_e2,
  input  logic         req_slot_valid_e2,
  input  logic [255:0] slot_rdata,
  output logic         dk_valid_e3,
  output logic [7:0]   dk_tag_e3,
  output logic [127:0] dk_e3,
  output logic         mask_valid_e9,
  output logic [7:0]   mask_tag_e9,
  output logic         mask_slot_valid_e9,
  output logic [63:0]  mask_e9
);

  import ime_mantis_pkg::*;

  // request valid by stage
  logic [9:3] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[8:3], req_valid_e2};
    end
  end

  // stage clock gates
  logic [9:3] stage_clk;
  logic [9:3] stage_load;

  assign stage_load = {valid[8:3], req_valid_e2};

  for (genvar stage = 3; stage <= 9; stage++) begin : g_gate
    ime_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_load[stage]),
      .test_enable(scan_en),
      .clk_gated  (stage_clk[stage])
    );
  end

  // keys and line address
  logic [7:0]  tag [3:9];
  logic        slot_valid [3:9];
  logic [63:0] tweak_k0 [3:8];
  logic [63:0] tweak_k1 [3:8];
  logic [39:6] line_e3;

  logic [7:0]  tag_e3;
  logic        slot_valid_e3;
  logic [63:0] tweak_k0_e3;
  logic [63:0] tweak_k1_e3;

  always_ff @(posedge stage_clk[3]) begin
    tag_e3 <= req_tag_e2;
    slot_valid_e3 <= req_slot_valid_e2;
    line_e3 <= req_addr_e2[39:6];
    dk_e3 <= slot_rdata[255:128];
    tweak_k0_e3 <= slot_rdata[127:64];
    tweak_k1_e3 <= slot_rdata[63:0];
  end

  // the offset within the line does not enter the mask
  logic [5:0] unused_offset;

  assign unused_offset = req_addr_e2[5:0];

  assign tag[3] = tag_e3;
  assign slot_valid[3] = slot_valid_e3;
  assign tweak_k0[3] = tweak_k0_e3;
  assign tweak_k1[3] = tweak_k1_e3;

  assign dk_valid_e3 = valid[3];
  assign dk_tag_e3 = tag[3];

  for (genvar stage = 4; stage <= 9; stage++) begin : g_tag
    logic [7:0] tag_q;
    logic       slot_valid_q;

    always_ff @(posedge stage_clk[stage]) begin
      tag_q <= tag[stage - 1];
      slot_valid_q <= slot_valid[stage - 1];
    end

    assign tag[stage] = tag_q;
    assign slot_valid[stage] = slot_valid_q;
  end

  for (genvar stage = 4; stage <= 8; stage++) begin : g_key
    logic [63:0] k0_q;
    logic [63:0] k1_q;

    always_ff @(posedge stage_clk[stage]) begin
      k0_q <= tweak_k0[stage - 1];
      k1_q <= tweak_k1[stage - 1];
    end

    assign tweak_k0[stage] = k0_q;
    assign tweak_k1[stage] = k1_q;
  end

  // inverse rounds take k1 with the reflection constant
  logic [63:0] inverse_key [6:8];

  for (genvar stage = 6; stage <= 8; stage++) begin : g_inverse_key
    assign inverse_key[stage] = tweak_k1[stage] ^ REFLECTION;
  end

  // pre-whitening and rounds 1 to 3
  logic [63:0] whitened;
  logic [63:0] round1_out;
  logic [63:0] round2_out;
  logic [63:0] round3_out;
  logic [63:0] state_e4;

  assign whitened = {24'b0, line_e3, 6'b0} ^ tweak_k0[3] ^ tweak_k1[3];

  ime_mantis_round #(.ROUND(1)) u_round1 (
    .state_in (whitened),
    .round_key(tweak_k1[3]),
    .tweak    (64'b0),
    .state_out(round1_out)
  );

  ime_mantis_round #(.ROUND(2)) u_round2 (
    .state_in (round1_out),
    .round_key(tweak_k1[3]),
    .tweak    (64'b0),
    .state_out(round2_out)
  );

  ime_mantis_round #(.ROUND(3)) u_round3 (
    .state_in (round2_out),
    .round_key(tweak_k1[3]),
    .tweak    (64'b0),
    .state_out(round3_out)
  );

  always_ff @(posedge stage_clk[4]) begin
    state_e4 <= round3_out;
  end

  // rounds 4 to 6
  logic [63:0] round4_out;
  logic [63:0] round5_out;
  logic [63:0] round6_out;
  logic [63:0] state_e5;

  ime_mantis_round #(.ROUND(4)) u_round4 (
    .state_in (state_e4),
    .round_key(tweak_k1[4]),
    .tweak    (64'b0),
    .state_out(round4_out)
  );

  ime_mantis_round #(.ROUND(5)) u_round5 (
    .state_in (round4_out),
    .round_key(tweak_k1[4]),
    .tweak    (64'b0),
    .state_out(round5_out)
  );

  ime_mantis_round #(.ROUND(6)) u_round6 (
    .state_in (round5_out),
    .round_key(tweak_k1[4]),
    .tweak    (64'b0),
    .state_out(round6_out)
  );

  always_ff @(posedge stage_clk[5]) begin
    state_e5 <= round6_out;
  end

  // round 7 and reflection
  logic [63:0] round7_out;
  logic [63:0] middle_out;
  logic [63:0] state_e6;

  ime_mantis_round #(.ROUND(7)) u_round7 (
    .state_in (state_e5),
    .round_key(tweak_k1[5]),
    .tweak    (64'b0),
    .state_out(round7_out)
  );

  ime_mantis_middle u_middle (
    .state_in (round7_out),
    .state_out(middle_out)
  );

  always_ff @(posedge stage_clk[6]) begin
    state_e6 <= middle_out;
  end

  // inverse rounds 7 to 5
  logic [63:0] inverse7_out;
  logic [63:0] inverse6_out;
  logic [63:0] inverse5_out;
  logic [63:0] state_e7;

  ime_mantis_round_inv #(.ROUND(7)) u_inverse7 (
    .state_in (state_e6),
    .round_key(inverse_key[6]),
    .tweak    (64'b0),
    .state_out(inverse7_out)
  );

  ime_mantis_round_inv #(.ROUND(6)) u_inverse6 (
    .state_in (inverse7_out),
    .round_key(inverse_key[6]),
    .tweak    (64'b0),
    .state_out(inverse6_out)
  );

  ime_mantis_round_inv #(.ROUND(5)) u_inverse5 (
    .state_in (inverse6_out),
    .round_key(inverse_key[6]),
    .tweak    (64'b0),
    .state_out(inverse5_out)
  );

  always_ff @(posedge stage_clk[7]) begin
    state_e7 <= inverse5_out;
  end

  // inverse rounds 4 and 3
  logic [63:0] inverse4_out;
  logic [63:0] inverse3_out;
  logic [63:0] state_e8;

  ime_mantis_round_inv #(.ROUND(4)) u_inverse4 (
    .state_in (state_e7),
    .round_key(inverse_key[7]),
    .tweak    (64'b0),
    .state_out(inverse4_out)
  );

  ime_mantis_round_inv #(.ROUND(3)) u_inverse3 (
    .state_in (inverse4_out),
    .round_key(inverse_key[7]),
    .tweak    (64'b0),
    .state_out(inverse3_out)
  );

  always_ff @(posedge stage_clk[8]) begin
    state_e8 <= inverse3_out;
  end

  // inverse rounds 2 and 1, post-whitening
  logic [63:0] inverse2_out;
  logic [63:0] inverse1_out;

  ime_mantis_round_inv #(.ROUND(2)) u_inverse2 (
    .state_in (state_e8),
    .round_key(inverse_key[8]),
    .tweak    (64'b0),
    .state_out(inverse2_out)
  );

  ime_mantis_round_inv #(.ROUND(1)) u_inverse1 (
    .state_in (inverse2_out),
    .round_key(inverse_key[8]),
    .tweak    (64'b0),
    .state_out(inverse1_out)
  );

  always_ff @(posedge stage_clk[9]) begin
    mask_e9 <= inverse1_out ^ whitening_key(tweak_k0[8]) ^ tweak_k1[8] ^ REFLECTION;
  end

  assign mask_valid_e9 = valid[9];
  assign mask_tag_e9 = tag[9];
  assign mask_slot_valid_e9 = slot_valid[9];

endmodule
