# Bad input of the drain run rule (make drain-rule-bad): once after reset, dr_valid falls for one cycle
# before beat 15 of the first sector whose LBA ends in 3, inside its command's run.
/^  logic        data_clk;$/a\
  logic        gap_now;\
  logic        gap_done;
s/^\(  assign load     = fifo_valid & (~dr_valid | dr_ready) & ~port_token.skip\)$/\1 \& ~gap_now/
/^  assign sent     = dr_valid & dr_ready & dr_last;$/a\
  assign gap_now  = fifo_valid & fifo_head[256] & dr_valid & dr_ready & sector_open & ~gap_done\
                  & (port_token.lba[3:0] == 4'd3);\
\
  always_ff @(posedge clk) begin\
    if (!rst_n) begin\
      gap_done <= 1'b0;\
    end else if (gap_now) begin\
      gap_done <= 1'b1;\
    end\
  end
