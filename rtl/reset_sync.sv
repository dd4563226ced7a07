// Reset synchronizer: two flops sample the asynchronous active-low reset
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  // The synchronizer has no reset of its own, so assertion also takes two edges
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_async_n),
    .q     (rst_n)
  );

endmodule
