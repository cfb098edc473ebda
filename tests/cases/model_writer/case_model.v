// The same ports around the model of case_top.
module case_model (clk, in1, out1, in3, in4, in5, out2, out3);
  input clk, in1, in3, in4, in5;
  output out1, out2, out3;
  case_top u_model (.clk(clk), .in1(in1), .out1(out1), .in3(in3), .in4(in4), .in5(in5), .out2(out2), .out3(out3));
endmodule
