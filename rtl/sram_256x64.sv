// SRAM of 256 words of 64 bits with its read data registered once more.
module sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic         macro_clk;
  logic         read_clk;
  logic         read_done;    // the macro read in the last cycle
  logic [63:0]  macro_rdata;

  // MACRO CLOCK
  // The macro sees a clock edge only in cycles where it is enabled. Its output
  // then holds the last word read instead of going unknown.
  clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (ce),
    .force_on  (1'b0),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

  // READ REGISTER
  // Loaded only in the cycle after a read, so rdata is valid in the cycle after
  // that and holds until the next read.
  always_ff @(posedge clk) begin
    read_done <= ce & ~we;
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_done),
    .force_on  (1'b0),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

endmodule
