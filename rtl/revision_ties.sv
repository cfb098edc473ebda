// Revision byte driven by a pair of tie cells per bit, so a metal revision can change it.
module revision_ties #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  logic [7:0] high;
  logic [7:0] low;

  // Both cells of a pair are always built. The unused one stays in the layout with its output
  // open, so a bit is changed by moving its connection to the other cell.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    TIEHIx1_ASAP7_75t_R u_high (
      .H (high[i])
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L (low[i])
    );

    assign revision[i] = VALUE[i] ? high[i] : low[i];
  end

endmodule
