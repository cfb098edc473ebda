// Synchronous reset synchronizer in the destination clock domain.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  sync_cell #(
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (rst_out_n)
  );

endmodule
