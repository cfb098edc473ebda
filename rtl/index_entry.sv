// One index entry of an open command and its overlap compare against the query.
module index_entry (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        alloc_take,
  input  logic [47:0] alloc_lba,
  input  logic [6:0]  alloc_count,
  input  logic [7:0]  alloc_slot,
  input  logic [5:0]  alloc_first_block,
  input  logic [5:0]  alloc_last_block,
  input  logic [9:0]  alloc_end_low,
  input  logic [7:0]  alloc_slot_base,
  input  logic [7:0]  alloc_seq,

  input  logic        commit_select,
  input  logic [7:0]  commit_seq,
  input  logic        sent,             // a sector left the drain port
  input  logic        drain_select,     // the command on the drain port names this entry
  input  logic        drain_end,
  input  logic [7:0]  drain_seq,
  input  logic [47:0] shrink_lba,
  input  logic [6:0]  shrink_count,
  input  logic [7:0]  shrink_slot,
  input  logic        discard_select,
  input  logic [7:0]  discard_seq,

  input  logic [41:0] query_near_low,   // bits 48:7 of query LBA - 63
  input  logic [41:0] query_near_high,  // bits 48:7 of query LBA + 63
  input  logic [9:0]  query_lba_low,
  input  logic [9:0]  query_end_low,    // query LBA + count
  output logic        hit,

  output logic        valid,
  output logic        committed,
  output logic [47:0] lba,
  output logic [6:0]  count,            // sectors not yet sent
  output logic [7:0]  slot,
  output logic [9:0]  end_low,          // lba + count
  output logic [7:0]  slot_base,        // slot - lba
  output logic [5:0]  first_block,
  output logic [5:0]  last_block,
  output logic        changed_sent,     // rewritten, committed, shrunk or cleared, if a sector is sent
  output logic        changed_idle,     // the same, if none is sent
  output logic        drain_owner,      // drain_seq names the command that owns the entry
  output logic        discard_owner     // discard_seq names the command that owns the entry
);

  logic        valid_after_alloc;
  logic [7:0]  seq;
  logic [7:0]  seq_after_alloc;
  logic        commit_hit;
  logic        drain_hit;
  logic        discard_hit;
  logic        shrink_ready;
  logic        done_if_sent;

  // UPDATE ORDER
  // An alloc takes effect first, so commit, shrink and done of the same cycle
  // compare their sequence with the command that now owns the entry.
  assign valid_after_alloc = alloc_take || valid;
  assign seq_after_alloc = alloc_take ? alloc_seq : seq;

  assign commit_hit = commit_select && valid_after_alloc && (seq_after_alloc == commit_seq);
  assign drain_owner = valid_after_alloc && (seq_after_alloc == drain_seq);
  assign discard_owner = valid_after_alloc && (seq_after_alloc == discard_seq);
  assign drain_hit = drain_select && drain_owner;
  assign discard_hit = discard_select && discard_owner;

  // SENT AND IDLE OUTCOMES
  // A sent sector shrinks the entry, or at the end of its command releases it and
  // holds the discard back. Both outcomes are ready before sent, which picks one last.
  assign shrink_ready = drain_hit && !drain_end;
  assign done_if_sent = drain_end ? drain_hit : discard_hit;
  assign changed_sent = alloc_take || commit_hit || drain_hit || (discard_hit && !drain_end);
  assign changed_idle = alloc_take || commit_hit || discard_hit;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      committed <= 1'b0;
    end else begin
      valid <= sent ? (valid_after_alloc && !done_if_sent) : (valid_after_alloc && !discard_hit);
      committed <= commit_hit || (committed && !alloc_take);
    end
  end

  // RANGE FIELDS
  // Start LBA, count and first slot move with every shrink, the rest only at alloc.
  // A shrink keeps lba + count and slot - lba, so those two are set at alloc alone.
  always_ff @(posedge clk) begin
    if (alloc_take) begin
      lba <= alloc_lba;
      count <= alloc_count;
      slot <= alloc_slot;
    end else if (sent && shrink_ready) begin
      lba <= shrink_lba;
      count <= shrink_count;
      slot <= shrink_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_take) begin
      first_block <= alloc_first_block;
      last_block <= alloc_last_block;
      end_low <= alloc_end_low;
      slot_base <= alloc_slot_base;
      seq <= alloc_seq;
    end
  end

  // OVERLAP COMPARE
  // An overlapping entry starts less than 64 sectors from the query, so its
  // upper LBA bits equal those of query - 63 or query + 63. The distance is
  // then within 190 and ten low bits order both ends exactly.
  logic       near;
  logic [9:0] below_end;             // query LBA - entry end
  logic [9:0] past_start;            // query end - entry LBA

  assign near = ({1'b0, lba[47:7]} == query_near_low) || ({1'b0, lba[47:7]} == query_near_high);
  assign below_end = query_lba_low - end_low;
  assign past_start = query_end_low - lba[9:0];
  assign hit = valid && near && below_end[9] && !past_start[9] && (past_start != 10'd0);

endmodule
