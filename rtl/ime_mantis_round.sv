module ime_mantis_round #(
  parameter int ROUND = 1
) (
  input  logic [63:0] state_in,
  input  logic [63:0] round_key,
  input  logic [63:0] tweak,
  output logic [63:0] state_out
);

  import ime_mantis_pkg::*;

  logic [63:0] substituted;
  logic [63:0] keyed;

  assign substituted = sub_cells(state_in);
  assign keyed = substituted ^ ROUND_CONSTANTS[ROUND] ^ round_key ^ tweak_schedule(ROUND, tweak);
  assign state_out = mix_columns(permute_cells(keyed));

endmodule
