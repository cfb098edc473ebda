// Writes command headers and sector records into the header SRAM.
module header_writer (
  input  logic         clk,
  input  logic         rst_n,

  // command start from ingress, written in its own cycle
  input  logic         start_valid,
  input  logic [47:0]  start_lba,
  input  logic [6:0]   start_count,
  input  logic [15:0]  start_tag,
  input  logic [7:0]   start_slot,
  input  logic [7:0]   start_seq,
  input  logic [4:0]   start_entry,
  output logic         header_room,
  input  logic         read_waiting,    // a read at the header SRAM was refused for a write

  // fields of the last completed sector, held by ingress until its report
  input  logic [6:0]   sector_slot,
  input  logic [47:0]  sector_lba,
  input  logic [15:0]  sector_tag,
  input  logic [7:0]   sector_seq,

  // CRC report from the banks
  input  logic         report_valid,
  input  logic [6:0]   report_slot,
  input  logic [31:0]  report_crc,

  input  logic         inject_crc,
  output logic         inject_used,

  // sector record written
  output logic         record_valid,
  output logic [6:0]   record_slot,

  // header SRAM write, always granted
  output logic         write_valid,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data
);

  // REPORT HOLD
  // A command header takes the port in its start cycle, and a report that meets
  // it waits here for one cycle. No command opens while a report waits, nor in the
  // cycle in which a command header meets a read that was refused in the cycle
  // before, so that no two command headers in a row meet a waiting read.
  logic        held_valid;
  logic [6:0]  held_slot;
  logic [31:0] held_crc;
  logic [31:0] record_crc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (report_valid && start_valid) begin
      held_valid <= 1'b1;
    end else if (!start_valid) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (report_valid) begin
      held_slot <= report_slot;
      held_crc  <= report_crc;
    end
  end

  assign header_room = ~held_valid & ~(read_waiting & start_valid);

  // RECORD
  assign record_valid = ~start_valid & (held_valid | report_valid);
  assign record_slot  = held_valid ? held_slot : report_slot;
  assign record_crc   = held_valid ? held_crc : report_crc;
  assign inject_used  = record_valid & inject_crc;

  // SRAM WRITE
  assign write_valid = start_valid | record_valid;
  assign write_addr  = start_valid ? {1'b0, start_slot[6:0]} : {1'b1, record_slot};
  assign write_data  = start_valid ? {36'd0, start_entry, start_seq, start_slot, start_count, start_lba, start_tag}
                                   : {24'd0, sector_seq, sector_tag, sector_lba,
                                      record_crc[31:1], record_crc[0] ^ inject_crc};

  // CHECKS
  // Assertions are armed once a reset has been seen and then left for a full cycle. Gate-level runs
  // start from any state, and the reset synchronizer can then give a short low pulse ahead of the reset.
  logic [7:0] reset_mark;
  logic       reset_left;

  always_ff @(posedge clk) begin
    reset_left <= rst_n;
    if (!rst_n) begin
      reset_mark <= 8'hA5;
    end
  end

  record_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_mark !== 8'hA5 || reset_left !== 1'b1)
    record_valid |-> (record_slot == sector_slot));

  report_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_mark !== 8'hA5 || reset_left !== 1'b1)
    !(report_valid && held_valid));

endmodule
