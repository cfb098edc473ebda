# Bad input of the drain run rule (make drain-rule-bad): while the port still holds sectors of earlier
# commands, the bank request of a command's first sector waits 6 cycles. A command that commits late in a
# run, 7 cycles after its last beat, then offers its first beat 4 cycles after it is due.
/^  logic request_advance;$/a\
  logic       request_first;\
  logic [3:0] request_wait;\
  logic       request_hold;
s/^  assign request_has     = (request_ptr != write_ptr);$/  assign request_has     = (request_ptr != write_ptr) \& ~request_hold;\
  assign request_hold    = request_first \& (request_wait != 4'd0 | dr_valid | port_ptr != request_ptr)\
                         \& (request_wait != 4'd6);\
\
  always_ff @(posedge clk) begin\
    if (!rst_n) begin\
      request_first <= 1'b1;\
      request_wait  <= 4'd0;\
    end else if (request_advance) begin\
      request_first <= request_token.last | request_token.skip;\
      request_wait  <= 4'd0;\
    end else if ((request_ptr != write_ptr) \&\& request_hold) begin\
      request_wait  <= request_wait + 4'd1;\
    end\
  end/
