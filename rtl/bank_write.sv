// Write side of a bank: skid entry, way scheduling and the write CRC report.
module bank_write (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         parity,
  input  logic         in_valid,
  input  logic [4:0]   in_slot,
  input  logic [3:0]   in_beat,
  input  logic [255:0] in_data,
  output logic         write_go,
  output logic [7:0]   write_address,
  output logic [255:0] write_data,
  output logic         cr_valid,
  output logic [4:0]   cr_slot,
  output logic [31:0]  cr_crc
);

  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  logic         hold_valid;
  logic [4:0]   hold_slot;
  logic [3:0]   hold_beat;
  logic [255:0] hold_data;
  logic         hold_drop;
  logic         hold_live;
  logic         hold_load;
  logic         hold_on_way;
  logic         in_on_way;
  logic         hold_clk;
  logic [4:0]   pick_slot;
  logic [3:0]   pick_beat;
  logic         write_valid;
  logic [4:0]   write_slot;
  logic [3:0]   write_beat;
  logic         write_clk;
  logic         write_first;
  logic [31:0]  crc_state;
  logic [31:0]  data_term;
  logic [31:0]  state_term;
  logic [31:0]  init_term;
  logic [31:0]  crc_next;
  logic         sector_done;

  // WAY SCHEDULING
  // A beat 0 abandons a held beat of an unfinished sector. Dropping it keeps the
  // skid at one entry, because only a restart puts two beats of one way in a row.
  assign hold_drop = hold_valid && in_valid && (in_beat == 4'd0) && (hold_beat != 4'd15);
  assign hold_live = hold_valid && !hold_drop;

  assign hold_on_way = (hold_beat[0] == parity);
  assign in_on_way = (in_beat[0] == parity);

  assign pick_slot = hold_live ? hold_slot : in_slot;
  assign pick_beat = hold_live ? hold_beat : in_beat;

  assign write_go = hold_live ? hold_on_way : (in_valid && in_on_way);
  assign write_address = {pick_slot, pick_beat[3:1]};

  assign hold_load = in_valid && (hold_live || !in_on_way);

  // SKID ENTRY
  always_ff @(posedge clk) begin
    if (reset)
      hold_valid <= 1'b0;
    else
      hold_valid <= hold_load || (hold_live && !write_go);
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_slot <= in_slot;
      hold_beat <= in_beat;
    end
  end

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .force_on  (reset),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= in_data;
  end

  // A held beat always meets its way in the next cycle.
  // CHECKS
  // Assertions are armed once a reset has been seen and then left for a full cycle. Gate-level runs
  // start from any state, and the reset synchronizer can then give a short low pulse ahead of the reset.
  logic [7:0] reset_mark;
  logic       reset_left;

  always_ff @(posedge clk) begin
    reset_left <= !reset;
    if (reset) begin
      reset_mark <= 8'hA5;
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_mark !== 8'hA5 || reset_left !== 1'b1) hold_live |-> write_go);

  // WRITE DATA REGISTER
  always_ff @(posedge clk) begin
    if (reset)
      write_valid <= 1'b0;
    else
      write_valid <= write_go;
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      write_slot <= pick_slot;
      write_beat <= pick_beat;
      write_first <= (pick_beat == 4'd0);
    end
  end

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_go),
    .force_on  (reset),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (hold_live)
      write_data <= hold_data;
    else
      write_data <= in_data;
  end

  // WRITE CRC
  // The data and state terms are built apart, and the choice of seed comes after
  // both trees to keep the beat-0 decode off the long path. The report leaves on
  // the edge at which the SRAM takes beat 15.
  crc32c_256 u_data_term (
    .crc_in  (32'h0),
    .data    (write_data),
    .crc_out (data_term)
  );

  crc32c_256 u_state_term (
    .crc_in  (crc_state),
    .data    (256'h0),
    .crc_out (state_term)
  );

  crc32c_256 u_init_term (
    .crc_in  (CRC_INIT),
    .data    (256'h0),
    .crc_out (init_term)
  );

  assign crc_next = data_term ^ (write_first ? init_term : state_term);

  assign sector_done = write_valid && (write_beat == 4'd15);

  always_ff @(posedge clk) begin
    if (write_valid)
      crc_state <= crc_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      cr_valid <= 1'b0;
    else
      cr_valid <= sector_done;
  end

  always_ff @(posedge clk) begin
    if (sector_done) begin
      cr_slot <= write_slot;
      cr_crc <= ~crc_next;
    end
  end

endmodule
