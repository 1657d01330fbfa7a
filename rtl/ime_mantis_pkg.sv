package ime_mantis_pkg;

  localparam logic [63:0] REFLECTION = 64'h243f6a8885a308d3;

  localparam logic [63:0] ROUND_CONSTANTS [1:8] = '{
    64'h13198a2e03707344,
    64'ha4093822299f31d0,
    64'h082efa98ec4e6c89,
    64'h452821e638d01377,
    64'hbe5466cf34e90c6c,
    64'hc0ac29b7c97c50dd,
    64'h3f84d5b5b5470917,
    64'h9216d5d98979fb1b
  };

  localparam logic [3:0] SBOX [0:15] = '{
    4'hc, 4'ha, 4'hd, 4'h3, 4'he, 4'hb, 4'hf, 4'h7,
    4'h8, 4'h9, 4'h1, 4'h5, 4'h0, 4'h2, 4'h4, 4'h6
  };

  localparam int CELL_PERMUTATION [0:15] = '{
    0, 11, 6, 13, 10, 1, 12, 7, 5, 14, 3, 8, 15, 4, 9, 2
  };

  localparam int TWEAK_PERMUTATION [0:15] = '{
    6, 5, 14, 15, 0, 1, 2, 3, 7, 12, 13, 4, 8, 9, 10, 11
  };

  // cell 0 is bits [63:60], row major
  function automatic int cell_lsb(int index);
    return 60 - 4 * index;
  endfunction

  function automatic logic [63:0] sub_cells(logic [63:0] state);
    logic [63:0] result;
    for (int index = 0; index < 16; index++) begin
      result[cell_lsb(index) +: 4] = SBOX[state[cell_lsb(index) +: 4]];
    end
    return result;
  endfunction

  function automatic logic [63:0] permute_cells(logic [63:0] state);
    logic [63:0] result;
    for (int index = 0; index < 16; index++) begin
      result[cell_lsb(index) +: 4] = state[cell_lsb(CELL_PERMUTATION[index]) +: 4];
    end
    return result;
  endfunction

  function automatic logic [63:0] permute_cells_inv(logic [63:0] state);
    logic [63:0] result;
    for (int index = 0; index < 16; index++) begin
      result[cell_lsb(CELL_PERMUTATION[index]) +: 4] = state[cell_lsb(index) +: 4];
    end
    return result;
  endfunction

  // each cell takes the other three rows
  function automatic logic [63:0] mix_columns(logic [63:0] state);
    logic [63:0] result;
    logic [15:0] column_sums;
    column_sums = state[63:48] ^ state[47:32] ^ state[31:16] ^ state[15:0];
    for (int row = 0; row < 4; row++) begin
      result[16 * row +: 16] = column_sums ^ state[16 * row +: 16];
    end
    return result;
  endfunction

  // tweak permuted rounds times
  function automatic logic [63:0] tweak_schedule(int rounds, logic [63:0] tweak);
    logic [63:0] cells;
    logic [63:0] result;
    cells = tweak;
    for (int round = 0; round < rounds; round++) begin
      for (int index = 0; index < 16; index++) begin
        result[cell_lsb(index) +: 4] = cells[cell_lsb(TWEAK_PERMUTATION[index]) +: 4];
      end
      cells = result;
    end
    return cells;
  endfunction

  function automatic logic [63:0] whitening_key(logic [63:0] k0);
    return {k0[0], k0[63:1]} ^ {63'b0, k0[63]};
  endfunction

  // multiply by x modulo x^64 + x^4 + x^3 + x + 1
  function automatic logic [63:0] times_alpha(logic [63:0] value);
    return {value[62:0], 1'b0} ^ ({64{value[63]}} & 64'h1b);
  endfunction

  function automatic logic [63:0] times_alpha_power(logic [63:0] value, int power);
    logic [63:0] result;
    result = value;
    for (int step = 0; step < power; step++) begin
      result = times_alpha(result);
    end
    return result;
  endfunction

endpackage
