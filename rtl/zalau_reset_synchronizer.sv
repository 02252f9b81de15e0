module zalau_reset_synchronizer (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  // rst_n is asynchronous at the pin but no flop here has an asynchronous
  // reset, so the reset is sampled like any other crossing signal
  zalau_synchronizer synchronizer (
    .clk (clk),
    .d   (rst_async_n),
    .q   (rst_sync_n)
  );

endmodule
