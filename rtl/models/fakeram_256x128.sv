// Simulation model of the 256x128 SRAM macro with the kit's pins.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // An unknown write enable or address with the macro enabled makes every word
  // unknown, and a cycle with ce_in low leaves rd_out unknown, as the kit's model does.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int word = 0; word < 256; word++)
          memory[word] <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
