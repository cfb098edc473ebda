`timescale 1ns/1ps
// Own bench of the two SRAM wrappers with the kit's clock-gating cell.

// One wrapper of WIDTH bits with its driver, reference memory and checks.
module sram_wrapper_check #(
  parameter int WIDTH = 128
) (
  input  logic clk,
  input  int   seed,
  output int   errors,
  output bit   done
);

  localparam int CYCLES = 3000;                      // edges driven
  localparam int FIRST_CHECK = 3;                    // the first edges settle read_done
  localparam int SCAN_STARTS [3] = '{700, 1600, 2500};
  localparam int SCAN_LENGTH = 6;                    // the first two of them idle
  localparam int HOT = 8;                            // addresses that most writes and reads use
  localparam int PRINTED = 20;                       // failures printed per wrapper

  string name = $sformatf("sram_256x%0d", WIDTH);

  logic             scan_en = 1'b0;
  logic             ce = 1'b0;
  logic             we = 1'b0;
  logic [7:0]       addr = '0;
  logic [WIDTH-1:0] wdata = '0;
  logic [WIDTH-1:0] rdata;

  if (WIDTH == 128) begin : g_wrapper
    sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (rdata)
    );
  end else begin : g_wrapper
    sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (rdata)
    );
  end

  // DRAW
  // Own numbers, so that the sequence depends on the seed alone.
  longint unsigned draw_state;

  function automatic longint unsigned draw64();
    longint unsigned z;
    draw_state = draw_state + 64'h9E3779B97F4A7C15;
    z = draw_state;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int below(int n);
    return int'(draw64() % longint'(n));
  endfunction

  function automatic logic [WIDTH-1:0] draw_word();
    logic [WIDTH-1:0] word;
    for (int part = 0; part < WIDTH; part += 64)
      word[part +: 64] = draw64();
    return word;
  endfunction

  // REFERENCE MEMORY
  logic [WIDTH-1:0] memory [256];
  bit               written [256];
  int               written_list [$];
  logic [7:0]       hot [HOT];

  // counts
  int cycle = 0;           // rising edges of clk so far
  int reads = 0;
  int writes = 0;
  int idles = 0;
  int scan_cycles = 0;
  int data_checks = 0;     // cycles whose rdata was compared with a read's word
  int hold_checks = 0;     // cycles whose rdata was compared with the held word
  int idle_after_write = 0;  // idle edges with we low after a write, where a read register loaded on ~we would reload

  initial begin
    errors = 0;
    done = 1'b0;
    draw_state = 64'h243F6A8885A308D3 ^ longint'(seed) ^ (longint'(WIDTH) << 32);
    for (int index = 0; index < HOT; index++)
      hot[index] = 8'(below(256));
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= PRINTED)
      $error("BENCH FAIL %s cycle %0d: %s", name, cycle, text);
  endfunction

  // SAMPLES AT EACH EDGE
  // The values that the wrapper's registers and gates take at edge `cycle`.
  bit               s_scan;
  bit               s_ce;
  bit               s_we;
  string            s_op = "idle";
  bit               last_write = 1'b0;  // the last non-idle edge was a write
  bit               pend = 1'b0;        // a read at this edge, whose data arrives after the next
  logic [WIDTH-1:0] pend_word;
  logic [7:0]       pend_addr;
  int               pend_edge;
  bit               due = 1'b0;         // a read at the edge before, whose data is due now
  logic [WIDTH-1:0] due_word;
  logic [7:0]       due_addr;
  int               due_edge;

  // MACRO CLOCK
  // Rising edges of the macro's clock pin since the last falling edge of clk.
  int macro_edges = 0;

  always @(posedge g_wrapper.u_sram.u_macro.clk)
    macro_edges++;

  always @(posedge clk) begin
    cycle++;
    s_scan = scan_en;
    s_ce = ce;
    s_we = we;
    s_op = s_scan ? "scan " : "";
    s_op = {s_op, !s_ce ? "idle" : s_we ? "write" : "read"};
    due = pend;
    due_word = pend_word;
    due_addr = pend_addr;
    due_edge = pend_edge;
    pend = s_ce & ~s_we;
    if (pend) begin
      pend_word = memory[addr];
      pend_addr = addr;
      pend_edge = cycle;
    end
    if (s_ce && s_we) begin
      memory[addr] = wdata;
      if (!written[addr]) begin
        written[addr] = 1'b1;
        written_list.push_back(addr);
      end
    end
    if (!s_ce && !s_we && last_write)
      idle_after_write++;
    if (s_ce)
      last_write = s_we;
    if (s_scan)
      scan_cycles++;
    drive();
  end

  // CHECKS
  // In the cycle after edge k (at the falling edge of clk).
  bit               held_valid = 1'b0;
  logic [WIDTH-1:0] held;
  int               held_edge = -1;      // the read whose word rdata holds, -1 after scan

  always @(negedge clk) begin
    if (cycle >= FIRST_CHECK && !done) begin
      if (macro_edges != ((s_scan || s_ce) ? 1 : 0)) begin
        if (!s_scan && !s_ce)
          fail($sformatf("the macro clock rose at an edge with ce low and scan_en low (%0d rising edges)", macro_edges));
        else
          fail($sformatf("the macro clock rose %0d times at an edge with ce %b and scan_en %b, expected once",
                         macro_edges, s_ce, s_scan));
      end
      if (s_scan) begin
        held_valid = 1'b0;
      end else if (due) begin
        data_checks++;
        if (rdata !== due_word)
          fail($sformatf("rdata %h after the read of address %02h at edge %0d, expected %h",
                         rdata, due_addr, due_edge, due_word));
        held = due_word;
        held_valid = 1'b1;
        held_edge = due_edge;
      end else if (held_valid) begin
        hold_checks++;
        if (rdata !== held) begin
          fail($sformatf("rdata changed at edge %0d (%s) without a read's data due: %h, holding %h %s",
                         cycle, s_op, rdata, held,
                         held_edge < 0 ? "taken after the start or scan_en" : $sformatf("of the read at edge %0d", held_edge)));
          held = rdata;    // one failure for each change
        end
      end else begin
        // After scan_en, rdata holds whatever it took last.
        held = rdata;
        held_valid = 1'b1;
        held_edge = -1;
      end
    end
    macro_edges = 0;
  end

  // DRIVER
  // The inputs for edge cycle+1 change right after edge `cycle`, as from registers.
  function automatic bit in_scan(input int edge_number, output bit idle_only);
    idle_only = 1'b0;
    foreach (SCAN_STARTS[index])
      if (edge_number >= SCAN_STARTS[index] && edge_number < SCAN_STARTS[index] + SCAN_LENGTH) begin
        idle_only = edge_number < SCAN_STARTS[index] + 2;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic logic [7:0] write_address();
    if (below(100) < 75)
      return hot[below(HOT)];
    return 8'(below(256));
  endfunction

  function automatic logic [7:0] read_address();
    logic [7:0] candidate;
    if (below(100) < 75) begin
      candidate = hot[below(HOT)];
      if (written[candidate])
        return candidate;
    end
    return 8'(written_list[below(written_list.size())]);
  endfunction

  function automatic void drive();
    int  next = cycle + 1;
    bit  idle_only;
    bit  scan = in_scan(next, idle_only);
    int  pick = below(100);

    scan_en <= scan;
    // idle by default, with the other inputs random
    ce <= 1'b0;
    we <= below(2) == 1;
    addr <= 8'(below(256));
    wdata <= draw_word();
    if (next > CYCLES || next < FIRST_CHECK || idle_only) begin
      idles++;
    end else if (pick < 40 && written_list.size() > 0) begin
      ce <= 1'b1;
      we <= 1'b0;
      addr <= read_address();
      reads++;
    end else if (pick < 70 || written_list.size() == 0) begin
      ce <= 1'b1;
      we <= 1'b1;
      addr <= write_address();
      writes++;
    end else begin
      idles++;
    end
    if (next > CYCLES + 2)
      done <= 1'b1;
  endfunction

  function automatic void report();
    $display("sram_wrapper_tb: %s: %0d reads, %0d writes, %0d idle, %0d scan cycles, %0d idle edges with we low after a write, %0d data checks, %0d hold checks, %0d errors",
             name, reads, writes, idles, scan_cycles, idle_after_write, data_checks, hold_checks, errors);
  endfunction

endmodule

module sram_wrapper_tb;
  real period_ns = 1.0;
  int  seed = 1;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    $display("sram_wrapper_tb: seed %0d, period %0.3f ns", seed, period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int errors_128;
  int errors_64;
  bit done_128;
  bit done_64;

  sram_wrapper_check #(.WIDTH(128)) u_check_128 (
    .clk    (clk),
    .seed   (seed),
    .errors (errors_128),
    .done   (done_128)
  );

  sram_wrapper_check #(.WIDTH(64)) u_check_64 (
    .clk    (clk),
    .seed   (seed),
    .errors (errors_64),
    .done   (done_64)
  );

  initial begin
    #(20000.0 * period_ns);
    $error("BENCH FAIL watchdog expired at %0.1f ns", $realtime);
    $finish;
  end

  initial begin
    wait (done_128 && done_64);
    u_check_128.report();
    u_check_64.report();
    if (u_check_128.reads == 0 || u_check_64.reads == 0 || u_check_128.scan_cycles == 0 || u_check_64.scan_cycles == 0)
      $error("BENCH FAIL no reads or no scan cycles driven");
    else if (errors_128 + errors_64 != 0)
      $error("BENCH FAIL %0d errors", errors_128 + errors_64);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
