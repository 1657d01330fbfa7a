module ime_mantis_middle (
  input  logic [63:0] state_in,
  output logic [63:0] state_out
);

  import ime_mantis_pkg::*;

  assign state_out = sub_cells(mix_columns(sub_cells(state_in)));

endmodule
