// SRAM of 256 words of 64 bits with its read data registered once more.
module sram_256x64 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic [63:0] macro_rdata;

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // The macro output is only valid in the cycle after a read, so this register
  // is loaded every cycle and rdata is valid for exactly one cycle per read.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
