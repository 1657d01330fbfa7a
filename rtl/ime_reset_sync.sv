module ime_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic rst_n_sync;

  ime_sync u_sync (
    .clk      (clk),
    .async_in (rst_n_async),
    .sync_out (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

endmodule
