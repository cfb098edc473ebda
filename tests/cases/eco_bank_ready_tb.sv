`timescale 1ns/1ps
// Bench of one bank alone, for the bank's ECO rehearsal only (tests/cases/eco_bank_ready_rtl.patch).
// The rehearsal's change shows only on the bank's read-ready ports around a reset, which the top's
// bench cannot see: the top requests nothing from a bank within cycles of its reset. This bench
// drives the bank's own ports and checks, on every reset:
//   - rd_ready is 00 while rst_n is low (from the second edge, once the internal reset is set);
//   - with edge k the first to see rst_n high, rd_ready is 00 after edges k and k+1, and 11 from
//     edge k+2 on (the base RTL gives 11 from edge k+1, so this bench fails on it);
//   - a reset empties a read stream's queue: two requests without a credit hold rd_ready[0] low,
//     and after the reset it rises again on the same cycle as above.
// rt_valid and cr_valid stay low from the first reset on, since no credit and no write beat is given.
module eco_bank_ready_tb;
  real period_ns = 1.176;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic           rst_n = 1'b0;
  logic           wr_valid = 1'b0;
  logic [4:0]     wr_slot = '0;
  logic [3:0]     wr_beat = '0;
  logic [255:0]   wr_data = '0;
  logic           rd_valid = 1'b0;
  logic           rd_stream = 1'b0;
  logic [4:0]     rd_slot = '0;
  logic           rd_credit = 1'b0;
  logic [7:0]     scan_out;
  logic           cr_valid;
  logic [4:0]     cr_slot;
  logic [31:0]    cr_crc;
  logic [1:0]     rd_ready;
  logic           rt_valid;
  logic           rt_stream;
  logic           rt_last;
  logic [255:0]   rt_data;
  logic [31:0]    rt_crc;

  journal_bank dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out),
    .wr_valid  (wr_valid),
    .wr_slot   (wr_slot),
    .wr_beat   (wr_beat),
    .wr_data   (wr_data),
    .cr_valid  (cr_valid),
    .cr_slot   (cr_slot),
    .cr_crc    (cr_crc),
    .rd_valid  (rd_valid),
    .rd_stream (rd_stream),
    .rd_slot   (rd_slot),
    .rd_ready  (rd_ready),
    .rd_credit (rd_credit),
    .rt_valid  (rt_valid),
    .rt_stream (rt_stream),
    .rt_last   (rt_last),
    .rt_data   (rt_data),
    .rt_crc    (rt_crc)
  );

  int errors = 0;
  int cycle = 0;
  bit judged = 1'b0;  // outputs are judged once the first reset has acted

  // Inputs change and outputs are read at the falling edge, after the rising edge has acted.
  task automatic step();
    @(negedge clk);
    cycle++;
    if (judged && (rt_valid !== 1'b0 || cr_valid !== 1'b0)) begin
      $display("BENCH FAIL cycle %0d: rt_valid %b cr_valid %b with no credit and no write", cycle, rt_valid, cr_valid);
      errors++;
    end
  endtask

  task automatic expect_ready(input logic [1:0] want, input string when);
    if (rd_ready !== want) begin
      $display("BENCH FAIL cycle %0d: rd_ready %b, expected %b %s", cycle, rd_ready, want, when);
      errors++;
    end
  endtask

  // rst_n low for CYCLES edges, then high; checks the ready sequence of the header.
  task automatic reset_bank(input int cycles);
    rst_n = 1'b0;
    rd_valid = 1'b0;
    step();
    for (int i = 1; i < cycles; i++) begin
      step();
      judged = 1'b1;
      expect_ready(2'b00, "while rst_n is low");
    end
    rst_n = 1'b1;
    step();
    expect_ready(2'b00, "after the first edge with rst_n high");
    step();
    expect_ready(2'b00, "after the second edge with rst_n high");
    step();
    expect_ready(2'b11, "after the third edge with rst_n high");
    repeat (4) begin
      step();
      expect_ready(2'b11, "while idle after the reset");
    end
  endtask

  initial begin
    fork
      begin
        #2000.0;
        $display("BENCH FAIL watchdog expired at %0.1f ns", $realtime);
        $finish;
      end
    join_none

    $display("eco_bank_ready_tb: period %0.3f ns", period_ns);
    reset_bank(4);

    // Two requests on stream 0 with no credit: the queue keeps both and ready falls.
    for (int i = 0; i < 2; i++) begin
      rd_valid = 1'b1;
      rd_stream = 1'b0;
      rd_slot = 5'(3 + i);
      step();
    end
    rd_valid = 1'b0;
    repeat (6) step();
    expect_ready(2'b10, "with two requests of stream 0 waiting");

    // A reset in the middle empties the queue.
    reset_bank(2);
    reset_bank(3);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
