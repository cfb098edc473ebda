# Bad input of the bank bench (make bank-bench-late-bad): the return registers of bank_read pass
# through one more register stage, so every beat reaches rt_* one cycle late.
/^  logic                   return_clk;$/a\
  logic                   late_valid;\
  logic                   late_stream;\
  logic                   late_last;\
  logic [255:0]           late_data;\
  logic [31:0]            late_crc;
s/^\( *\)rt_valid <= /\1late_valid <= /
s/^\( *\)rt_stream <= /\1late_stream <= /
s/^\( *\)rt_last <= /\1late_last <= /
s/^\( *\)rt_crc <= /\1late_crc <= /
s/^\( *\)rt_data <= /\1late_data <= /
/^endmodule$/i\
  always_ff @(posedge clk) begin\
    if (reset) begin\
      rt_valid <= 1'b0;\
      rt_stream <= 1'b0;\
      rt_last <= 1'b0;\
    end else begin\
      rt_valid <= late_valid;\
      rt_stream <= late_stream;\
      rt_last <= late_last;\
    end\
    rt_data <= late_data;\
    rt_crc <= late_crc;\
  end\

