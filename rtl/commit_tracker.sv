// Collects the bank CRC reports and appends commit records in ring order.
module commit_tracker (
  input  logic         clk,
  input  logic         rst_n,

  // bank CRC reports
  input  logic [3:0]   cr_valid,
  input  logic [19:0]  cr_slot,
  input  logic [127:0] cr_crc,
  output logic         report_valid,
  output logic [6:0]   report_slot,
  output logic [31:0]  report_crc,

  // sector handed to a bank, and its record written
  input  logic         sector_valid,
  input  logic         record_valid,
  input  logic [6:0]   record_slot,

  // command end from ingress
  input  logic         end_valid,
  input  logic         end_discard,
  input  logic [7:0]   end_first,
  input  logic [6:0]   end_slots,
  input  logic [6:0]   end_last_slot,
  input  logic [15:0]  end_tag,
  input  logic [7:0]   end_seq,
  input  logic [4:0]   end_entry,
  output logic         commit_room,
  input  logic         read_waiting,    // a read at the commit log was refused for an append

  // commit log write, always granted
  output logic         log_write_valid,
  output logic [7:0]   log_write_addr,
  output logic [63:0]  log_write_data,
  output logic [7:0]   log_count,         // records appended so far

  // index
  output logic         ix_commit_valid,
  output logic [4:0]   ix_commit_entry,
  output logic [7:0]   ix_commit_seq,
  output logic         ev_commit
);

  localparam int DEPTH = 4;

  // REPORT MERGE
  // Sectors land one at a time, so at most one bank reports in a cycle.
  always_comb begin
    report_valid = 1'b0;
    report_slot  = 7'd0;
    report_crc   = 32'd0;
    for (int b = 0; b < 4; b++) begin
      report_valid = report_valid | cr_valid[b];
      report_slot  = report_slot | ({7{cr_valid[b]}} & {cr_slot[5*b +: 5], 2'(b)});
      report_crc   = report_crc | ({32{cr_valid[b]}} & cr_crc[32*b +: 32]);
    end
  end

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

  report_single : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_mark !== 8'hA5 || reset_left !== 1'b1) $onehot0(cr_valid));

  // DESCRIPTOR QUEUE
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_landed;
  logic [DEPTH-1:0] entry_discard;
  logic [7:0]       entry_first     [DEPTH];
  logic [6:0]       entry_slots     [DEPTH];
  logic [6:0]       entry_last_slot [DEPTH];
  logic [15:0]      entry_tag       [DEPTH];
  logic [7:0]       entry_seq       [DEPTH];
  logic [4:0]       entry_index     [DEPTH];
  logic [1:0]       write_select;
  logic [1:0]       read_select;
  logic [2:0]       fill;
  logic             head_ready;
  logic             pop;
  logic             report_due;     // the last sector handed to a bank has not reported

  // A discard waits for the reports of the sectors it completed, so that a late
  // report can never be taken for the next owner of the slot. The next sector
  // completes 16 beats later, so the wait is short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_due <= 1'b0;
    end else if (sector_valid) begin
      report_due <= 1'b1;
    end else if (record_valid) begin
      report_due <= 1'b0;
    end
  end

  assign commit_room = (fill <= 3'(DEPTH - 2));
  assign head_ready  = entry_valid[read_select]
                     & (entry_discard[read_select] ? ~report_due : entry_landed[read_select]);
  // An append waits for one cycle behind a read that it refused, which takes the port then.
  assign pop         = head_ready & ~read_waiting;

  always_ff @(posedge clk) begin
    if (end_valid) begin
      entry_discard[write_select]   <= end_discard;
      entry_first[write_select]     <= end_first;
      entry_slots[write_select]     <= end_slots;
      entry_last_slot[write_select] <= end_last_slot;
      entry_tag[write_select]       <= end_tag;
      entry_seq[write_select]       <= end_seq;
      entry_index[write_select]     <= end_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid  <= '0;
      entry_landed <= '0;
      write_select <= 2'd0;
      read_select  <= 2'd0;
      fill         <= 3'd0;
      log_count    <= 8'd0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (record_valid && entry_valid[i] && !entry_discard[i]
            && record_slot == entry_last_slot[i]) begin
          entry_landed[i] <= 1'b1;
        end
      end
      if (pop) begin
        entry_valid[read_select] <= 1'b0;
        read_select              <= read_select + 2'd1;
        log_count                <= log_count + 8'd1;
      end
      if (end_valid) begin
        entry_valid[write_select]  <= 1'b1;
        entry_landed[write_select] <= 1'b0;
        write_select               <= write_select + 2'd1;
      end
      fill <= fill + {2'd0, end_valid} - {2'd0, pop};
    end
  end

  // COMMIT RECORD
  assign log_write_valid = pop;
  assign log_write_addr  = log_count;
  assign log_write_data  = {19'd0,
                            entry_tag[read_select],
                            entry_discard[read_select],
                            entry_index[read_select],
                            entry_slots[read_select],
                            entry_first[read_select],
                            entry_seq[read_select]};

  assign ix_commit_valid = pop & ~entry_discard[read_select];
  assign ix_commit_entry = entry_index[read_select];
  assign ix_commit_seq   = entry_seq[read_select];
  assign ev_commit       = ix_commit_valid;

endmodule
