module ime_mantis_round_inv #(
  parameter int ROUND = 1
) (
  input  logic [63:0] state_in,
  input  logic [63:0] round_key,
  input  logic [63:0] tweak,
  output logic [63:0] state_out
);

  import ime_mantis_pkg::*;

  logic [63:0] mixed;
  logic [63:0] keyed;

  assign mixed = permute_cells_inv(mix_columns(state_in));
  assign keyed = mixed ^ ROUND_CONSTANTS[ROUND] ^ round_key ^ tweak_schedule(ROUND, tweak);
  assign state_out = sub_cells(keyed);

endmodule
