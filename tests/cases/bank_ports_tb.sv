`timescale 1ns/1ps
// Bench of one journal_bank alone, on its own ports. The top's bench reaches a bank only through
// the top, which never shows some of the bank's port behaviour: what the ports do while the bank
// is in reset, a held write beat followed by an idle cycle, and what the outputs hold between
// events. This bench drives the bank as the plan's "Bank partition" section describes it and
// checks, in every cycle once the first reset has acted:
//   - writes: each sector of 16 beats, sent with random gaps, random values on the idle write
//     pins (beat 0 in half of them) and now and then abandoned for a new beat 0, gives one
//     cr_valid 3 or 4 cycles after its beat 15 is driven, with its slot and the CRC-32C of its
//     512 bytes; an abandoned sector gives none;
//   - reads: each request, sent only while its stream's rd_ready is high (at most once in three
//     cycles a stream, and in the last phase back to back, so that a stream's second waiting entry
//     fills), returns its 16 beats in order on rt_* with the data written,
//     rt_last on beat 15 and the sector's CRC in rt_crc; the drain stream returns a beat only
//     for a credit;
//   - holding: with rt_valid low rt_data and rt_stream keep their values, rt_crc changes only
//     with rt_last, and cr_slot and cr_crc only with cr_valid (from the second edge after a
//     reset, since the reset opens the clock gates);
//   - reset: from the second edge with rst_n low, cr_valid, rt_valid, rt_last and rd_ready are 0.
// Runs: +test=traffic (random writes and reads), +test=reset (a reset in each cycle around a
// sector's last beat and around read returns, of 2, 3 and 5 cycles). +seed=N sets the draw.
// The bench draws its own numbers, so gate-level runs that reseed $urandom repeat the same traffic.
module bank_ports_tb;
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

  // DRAW
  string test_name = "traffic";
  int seed = 1;
  longint unsigned draw_state = 64'h243F6A8885A308D3;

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

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [255:0] draw_beat();
    logic [255:0] value;
    for (int i = 0; i < 4; i++)
      value[64*i +: 64] = draw64();
    return value;
  endfunction

  // CRC-32C of a sector: reflected polynomial 0x82F63B78, seed all ones, result inverted, bytes
  // taken from bit 0 of beat 0 upwards.
  logic [255:0] sector [16];

  function automatic logic [31:0] sector_crc();
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int b = 0; b < 16; b++)
      for (int j = 0; j < 32; j++) begin
        crc = crc ^ {24'h0, sector[b][8*j +: 8]};
        for (int k = 0; k < 8; k++)
          if (crc[0])
            crc = (crc >> 1) ^ 32'h82F63B78;
          else
            crc = crc >> 1;
      end
    return ~crc;
  endfunction

  // STATE OF THE SLOTS
  logic [255:0] memory [32][16];
  logic [31:0]  memory_crc [32];
  bit           known [32];          // the slot holds a sector that was reported
  bit           writing [32];        // a sector is on its way into the slot
  int           reading [32];        // requests of the slot not yet returned
  int           written_at [32];     // cycle in which the slot's last beat was driven

  int errors = 0;
  int cycle = 0;
  bit judged = 1'b0;                 // set once a reset has acted
  int low_edges = 0;                 // rising edges in a row that saw rst_n low
  int high_edges = 0;                // rising edges since rst_n was last seen low
  int reset_cycle = 0;               // cycle in which rst_n was last driven low
  int beats15 = 0;                   // sectors whose beat 15 has been driven
  bit missing_sector = 1'b0;
  bit all_done = 1'b0;               // nothing is being written, reported or read

  // counts
  int sectors_reported = 0;
  int sectors_abandoned = 0;
  int beats_returned [2] = '{0, 0};
  int requests_sent [2] = '{0, 0};
  int reports_in_reset = 0;
  int resets = 0;

  function automatic void fail(input string text);
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  // WRITER
  int           w_slot = -1;
  int           w_beat = 0;
  logic [255:0] w_data [16];
  int           cr_slot_queue [$];
  logic [31:0]  cr_crc_queue [$];
  int           cr_due_queue [$];    // cycle in which the sector's beat 15 was driven
  bit           writes_on = 1'b1;
  int           start_pct = 60;
  int           gap_pct = 25;
  int           abandon_pct = 1;

  // READER
  int stream0_queue [$];
  int stream1_queue [$];
  int return_beat [2] = '{0, 0};
  int last_request [2] = '{-100, -100};
  int drain_wanted = 0;              // drain beats requested and not yet returned
  int credit_out = 0;                // credits given and not yet matched by a drain beat
  bit reads_on = 1'b1;
  int read_pct = 35;
  int request_gap = 3;               // cycles from a request to the next of its stream, at least 1
  int credit_pct = 60;

  // previous outputs, for the holding checks
  logic [255:0] prev_rt_data = '0;
  logic         prev_rt_stream = 1'b0;
  logic [31:0]  prev_rt_crc = '0;
  logic [4:0]   prev_cr_slot = '0;
  logic [31:0]  prev_cr_crc = '0;

  // MONITOR
  // Inputs change at the falling edge; outputs are read there, after the rising edge has acted.
  function automatic void check_report();
    if (cr_valid === 1'b0)
      return;
    if (cr_valid !== 1'b1) begin
      fail($sformatf("cr_valid is %b", cr_valid));
      return;
    end
    if (cr_slot_queue.size() == 0) begin
      fail($sformatf("cr_valid for slot %0d with no sector finished", cr_slot));
      return;
    end
    begin
      int slot = cr_slot_queue.pop_front();
      logic [31:0] crc = cr_crc_queue.pop_front();
      int due = cr_due_queue.pop_front();
      if (cycle != due + 3 && cycle != due + 4)
        fail($sformatf("cr_valid for slot %0d %0d cycles after its beat 15 was driven (3 or 4)", slot, cycle - due));
      if (cr_slot !== 5'(slot))
        fail($sformatf("cr_slot %0d, expected %0d", cr_slot, slot));
      if (cr_crc !== crc)
        fail($sformatf("cr_crc %h for slot %0d, expected %h", cr_crc, slot, crc));
      writing[slot] = 1'b0;
      known[slot] = 1'b1;
      sectors_reported++;
      if (low_edges != 0)
        reports_in_reset++;
    end
  endfunction

  function automatic void check_return();
    if (rt_valid === 1'b0) begin
      if (rt_last !== 1'b0)
        fail($sformatf("rt_last %b with rt_valid low", rt_last));
      return;
    end
    if (rt_valid !== 1'b1 || $isunknown(rt_stream)) begin
      fail($sformatf("rt_valid %b rt_stream %b", rt_valid, rt_stream));
      return;
    end
    begin
      int stream = int'(rt_stream);
      int slot;
      int beat = return_beat[stream];
      if (stream == 0) begin
        if (stream0_queue.size() == 0) begin
          fail("a beat returns on stream 0 with no request");
          return;
        end
        slot = stream0_queue[0];
      end else begin
        if (stream1_queue.size() == 0) begin
          fail("a beat returns on stream 1 with no request");
          return;
        end
        slot = stream1_queue[0];
      end
      if (rt_data !== memory[slot][beat])
        fail($sformatf("stream %0d slot %0d beat %0d returns data %h, expected %h", stream, slot, beat,
                       rt_data[63:0], memory[slot][beat][63:0]));
      if (rt_last !== (beat == 15))
        fail($sformatf("rt_last %b on beat %0d of stream %0d", rt_last, beat, stream));
      if (stream == 0) begin
        if (credit_out == 0)
          fail("a drain beat returns with no credit given for it");
        credit_out--;
        drain_wanted--;
      end
      beats_returned[stream]++;
      if (beat == 15) begin
        if (rt_crc !== memory_crc[slot])
          fail($sformatf("rt_crc %h for slot %0d on stream %0d, expected %h", rt_crc, slot, stream, memory_crc[slot]));
        if (stream == 0)
          void'(stream0_queue.pop_front());
        else
          void'(stream1_queue.pop_front());
        reading[slot]--;
        return_beat[stream] = 0;
      end else begin
        return_beat[stream] = beat + 1;
      end
    end
  endfunction

  function automatic void check_holding();
    if (rt_valid === 1'b0 && rt_data !== prev_rt_data)
      fail("rt_data changes with rt_valid low");
    if (rt_valid === 1'b0 && rt_stream !== prev_rt_stream)
      fail("rt_stream changes with rt_valid low");
    if (rt_last === 1'b0 && rt_crc !== prev_rt_crc)
      fail("rt_crc changes with rt_last low");
    if (cr_valid === 1'b0 && (cr_slot !== prev_cr_slot || cr_crc !== prev_cr_crc))
      fail("cr_slot or cr_crc changes with cr_valid low");
  endfunction

  // A reset drops the sector being written, the reports still due, the requests and the credits.
  // Slots whose last beat was driven within 8 cycles of the reset may have lost their last write.
  function automatic void flush();
    if (w_slot >= 0) begin
      writing[w_slot] = 1'b0;
      w_slot = -1;
    end
    while (cr_slot_queue.size() > 0) begin
      writing[cr_slot_queue.pop_front()] = 1'b0;
      void'(cr_crc_queue.pop_front());
      void'(cr_due_queue.pop_front());
    end
    for (int slot = 0; slot < 32; slot++) begin
      if (written_at[slot] >= reset_cycle - 8)
        known[slot] = 1'b0;
      reading[slot] = 0;
    end
    stream0_queue.delete();
    stream1_queue.delete();
    return_beat = '{0, 0};
    drain_wanted = 0;
    credit_out = 0;
  endfunction

  // The rising edge counts rst_n; the falling edge checks the outputs and then drives the inputs.
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      low_edges <= low_edges + 1;
      high_edges <= 0;
    end else begin
      low_edges <= 0;
      high_edges <= high_edges + 1;
    end
  end

  function automatic void monitor();
    cycle++;
    if (low_edges >= 2) begin
      if (judged && low_edges == 2)
        flush();
      judged = 1'b1;
      if (cr_valid !== 1'b0 || rt_valid !== 1'b0 || rt_last !== 1'b0 || rd_ready !== 2'b00)
        fail($sformatf("cr_valid %b rt_valid %b rt_last %b rd_ready %b after the second edge with rst_n low",
                       cr_valid, rt_valid, rt_last, rd_ready));
    end else if (judged) begin
      check_report();
      check_return();
      if (high_edges >= 2)
        check_holding();
      if (low_edges == 0 && cr_due_queue.size() > 0 && cycle > cr_due_queue[0] + 4)
        fail($sformatf("no cr_valid for slot %0d within 4 cycles of its beat 15", cr_slot_queue[0]));
    end
    all_done = w_slot < 0 && cr_slot_queue.size() == 0 && stream0_queue.size() == 0 && stream1_queue.size() == 0;
    prev_rt_data = rt_data;
    prev_rt_stream = rt_stream;
    prev_rt_crc = rt_crc;
    prev_cr_slot = cr_slot;
    prev_cr_crc = cr_crc;
  endfunction

  // driving: 0 holds the inputs idle, 1 sends traffic
  bit traffic_on = 1'b0;

  always @(negedge clk) begin
    monitor();
    if (traffic_on && rst_n === 1'b1) begin
      drive_write();
      drive_read();
    end else begin
      drive_idle();
    end
  end

  // DRIVER
  function automatic int free_slot();
    int candidates [$];
    for (int slot = 0; slot < 32; slot++)
      if (!writing[slot] && reading[slot] == 0)
        candidates.push_back(slot);
    if (candidates.size() == 0)
      return -1;
    return candidates[below(candidates.size())];
  endfunction

  function automatic int readable_slot();
    int candidates [$];
    for (int slot = 0; slot < 32; slot++)
      if (known[slot] && !writing[slot])
        candidates.push_back(slot);
    if (candidates.size() == 0)
      return -1;
    return candidates[below(candidates.size())];
  endfunction

  function automatic void drive_write();
    wr_valid = 1'b0;
    wr_slot = 5'(below(32));
    wr_beat = 4'(below(16));
    if (chance(50))
      wr_beat = 4'd0;
    wr_data = draw_beat();
    if (w_slot < 0 && writes_on && chance(start_pct)) begin
      w_slot = free_slot();
      if (w_slot >= 0) begin
        w_beat = 0;
        writing[w_slot] = 1'b1;
        known[w_slot] = 1'b0;
        for (int b = 0; b < 16; b++)
          w_data[b] = draw_beat();
      end
    end
    if (w_slot < 0 || chance(gap_pct))
      return;
    wr_valid = 1'b1;
    wr_slot = 5'(w_slot);
    wr_beat = 4'(w_beat);
    wr_data = w_data[w_beat];
    if (w_beat == 15) begin
      for (int b = 0; b < 16; b++) begin
        sector[b] = w_data[b];
        memory[w_slot][b] = w_data[b];
      end
      memory_crc[w_slot] = sector_crc();
      cr_slot_queue.push_back(w_slot);
      cr_crc_queue.push_back(memory_crc[w_slot]);
      cr_due_queue.push_back(cycle);
      beats15++;
      written_at[w_slot] = cycle;
      w_slot = -1;
    end else if (chance(abandon_pct)) begin
      // The next beat 0 abandons this sector, whose slot then holds a part of it.
      writing[w_slot] = 1'b0;
      written_at[w_slot] = cycle;
      w_slot = -1;
      sectors_abandoned++;
    end else begin
      w_beat++;
    end
  endfunction

  function automatic void drive_read();
    int first = below(2);
    rd_valid = 1'b0;
    rd_stream = 1'(below(2));
    rd_slot = 5'(below(32));
    rd_credit = 1'b0;
    if (reads_on)
      for (int i = 0; i < 2; i++) begin
        int stream = (first + i) % 2;
        int slot;
        if (cycle - last_request[stream] < request_gap || rd_ready[stream] !== 1'b1 || !chance(read_pct))
          continue;
        slot = readable_slot();
        if (slot < 0)
          break;
        rd_valid = 1'b1;
        rd_stream = 1'(stream);
        rd_slot = 5'(slot);
        reading[slot]++;
        last_request[stream] = cycle;
        requests_sent[stream]++;
        if (stream == 0) begin
          stream0_queue.push_back(slot);
          drain_wanted += 16;
        end else begin
          stream1_queue.push_back(slot);
        end
        break;
      end
    if (credit_out < drain_wanted && credit_out < 9 && chance(credit_pct)) begin
      rd_credit = 1'b1;
      credit_out++;
    end
  endfunction

  function automatic void drive_idle();
    wr_valid = 1'b0;
    rd_valid = 1'b0;
    rd_credit = 1'b0;
  endfunction

  // SEQUENCE
  // The steps below only wait and set the knobs; the falling-edge process does the rest, so no
  // function is called from a process that waits.
  task automatic run_cycles(input int cycles);
    int limit;
    limit = cycle + cycles;
    wait (cycle >= limit);
  endtask

  // rst_n falls right after the falling edge at which the driver has acted, for CYCLES rising
  // edges; the bank takes nothing from the inputs of the first of them.
  task automatic reset_bank(input int cycles);
    rst_n = 1'b0;
    reset_cycle = cycle;
    resets++;
    run_cycles(cycles);
    rst_n = 1'b1;
  endtask

  // Writes and reads stop; credits go on until every request has returned.
  task automatic settle();
    int limit;
    writes_on = 1'b0;
    reads_on = 1'b0;
    limit = cycle + 2000;
    wait (all_done || cycle >= limit);
    settle_check();
    writes_on = 1'b1;
    reads_on = 1'b1;
  endtask

  task automatic test_traffic();
    traffic_on = 1'b1;
    reset_bank(4);
    run_cycles(3000);
    // a second phase with long gaps, so held beats meet idle cycles often
    gap_pct = 60;
    abandon_pct = 3;
    run_cycles(2000);
    // requests back to back while rd_ready is high: one more may be on its way when ready falls,
    // so a stream's queue fills its second waiting entry
    gap_pct = 10;
    abandon_pct = 1;
    request_gap = 1;
    read_pct = 80;
    run_cycles(2000);
    settle();
    traffic_check();
  endtask

  // A reset falls in each cycle from the one that drives a sector's beat 15 to 7 cycles later,
  // with reads going on, for three reset lengths.
  task automatic test_reset();
    traffic_on = 1'b1;
    reset_bank(4);
    gap_pct = 0;
    abandon_pct = 0;
    run_cycles(400);
    for (int length = 2; length <= 5; length++) begin
      if (length == 4)
        continue;
      for (int delay = 0; delay < 8; delay++) begin
        int target;
        int limit;
        target = beats15 + 1;
        limit = cycle + 200;
        wait (beats15 >= target || cycle >= limit);
        if (beats15 < target)
          missing_sector = 1'b1;
        run_cycles(delay);
        reset_bank(length);
        run_cycles(60 + 5 * delay);
      end
    end
    settle();
    reset_check();
  endtask

  function automatic void settle_check();
    if (!all_done)
      fail($sformatf("%0d reports and %0d + %0d requests still due after 2000 cycles", cr_slot_queue.size(),
                     stream0_queue.size(), stream1_queue.size()));
  endfunction

  function automatic void traffic_check();
    if (sectors_reported < 40 || sectors_abandoned == 0 || beats_returned[0] < 160 || beats_returned[1] < 160)
      fail($sformatf("too little traffic: %0d sectors reported, %0d abandoned, %0d and %0d beats returned",
                     sectors_reported, sectors_abandoned, beats_returned[0], beats_returned[1]));
  endfunction

  function automatic void reset_check();
    if (missing_sector)
      fail("a sector did not finish within 200 cycles");
    if (resets != 25 || reports_in_reset == 0 || beats_returned[0] < 160 || beats_returned[1] < 160)
      fail($sformatf("%0d resets, %0d reports in their first cycle, %0d and %0d beats returned",
                     resets, reports_in_reset, beats_returned[0], beats_returned[1]));
  endfunction

  function automatic void start();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    draw_state = draw_state ^ (64'(seed) * 64'hD1B54A32D192ED03);
    for (int i = 0; i < test_name.len(); i++)
      draw_state = (draw_state ^ 64'(test_name[i])) * 64'h100000001B3;
    for (int slot = 0; slot < 32; slot++) begin
      known[slot] = 1'b0;
      writing[slot] = 1'b0;
      reading[slot] = 0;
      written_at[slot] = -100;
      memory_crc[slot] = '0;
    end
    $display("bank_ports_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    if (test_name != "traffic" && test_name != "reset")
      fail($sformatf("unknown test %s", test_name));
  endfunction

  function automatic void finish();
    $display("bank_ports_tb: %0d sectors reported (%0d in a reset's first cycle), %0d abandoned, %0d and %0d requests, %0d and %0d beats returned, %0d resets",
             sectors_reported, reports_in_reset, sectors_abandoned, requests_sent[0], requests_sent[1],
             beats_returned[0], beats_returned[1], resets);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
  endfunction

  initial begin
    #30000.0;
    $display("BENCH FAIL watchdog expired at %0.1f ns", $realtime);
    $finish;
  end

  initial begin
    start();
    if (test_name == "traffic")
      test_traffic();
    else if (test_name == "reset")
      test_reset();
    finish();
    $finish;
  end

endmodule
