module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst
);

  logic rst_n_sync;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  // scan controls the reset directly from the pin
  // the bypass and the synchronized reset are kept as nets of their own, because synthesis
  // would otherwise fold the selection into the reset gate of every register, where the
  // pin would reach them through logic that a constant test_mode does not block
  (* keep *) logic bypass;
  (* keep *) logic synchronized;

  assign bypass = test_mode & ~rst_n_in;
  assign synchronized = ~test_mode & ~rst_n_sync;
  assign rst = bypass | synchronized;

endmodule
