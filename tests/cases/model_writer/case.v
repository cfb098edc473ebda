// The model-writer case: a clock buffer feeding a hardened block and one flop, a port path into
// the block, and a port path through a full adder's sum into the flop.
module case_top (clk, in1, out1, in3, in4, in5, out2, out3);
  input clk, in1, in3, in4, in5;
  output out1, out2, out3;
  wire c1, n1, n2, sum, carry;
  BUFx2_ASAP7_75t_R cb (.A(clk), .Y(c1));
  case_block u_block (.clk(c1), .d(n1), .q(n2));
  BUFx2_ASAP7_75t_R b1 (.A(in1), .Y(n1));
  BUFx2_ASAP7_75t_R b2 (.A(n2), .Y(out1));
  FAx1_ASAP7_75t_R fa (.A(in3), .B(in4), .CI(in5), .SN(sum), .CON(carry));
  BUFx2_ASAP7_75t_R b3 (.A(carry), .Y(out3));
  DFFHQNx1_ASAP7_75t_R f (.CLK(c1), .D(sum), .QN(out2));
endmodule
