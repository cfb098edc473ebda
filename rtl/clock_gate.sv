// Clock gate built on the PDK's integrated clock-gating cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_on,  // active-high reset of the gated flops
  input  logic scan_en,
  output logic gated_clk
);

  logic gate_enable;

  assign gate_enable = enable | force_on;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
