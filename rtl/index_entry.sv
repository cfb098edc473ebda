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
  input  logic [7:0]  alloc_seq,

  input  logic        commit_select,
  input  logic [7:0]  commit_seq,
  input  logic        shrink_select,
  input  logic [7:0]  shrink_seq,
  input  logic [47:0] shrink_lba,
  input  logic [6:0]  shrink_count,
  input  logic [7:0]  shrink_slot,
  input  logic        done_select,
  input  logic [7:0]  done_seq,

  input  logic [41:0] query_near_low,   // bits 48:7 of query LBA - 63
  input  logic [41:0] query_near_high,  // bits 48:7 of query LBA + 63
  input  logic [8:0]  query_lba_low,
  input  logic [6:0]  query_count,
  output logic        hit,

  output logic        valid,
  output logic        committed,
  output logic [47:0] lba,
  output logic [6:0]  count,          // sectors not yet sent
  output logic [7:0]  slot,
  output logic [5:0]  first_block,
  output logic [5:0]  last_block,
  output logic        changed,        // rewritten, committed, shrunk or cleared this cycle
  output logic        done_owner      // done_seq names the command that owns the entry
);

  logic        valid_after_alloc;
  logic [7:0]  seq;
  logic [7:0]  seq_after_alloc;
  logic        commit_hit;
  logic        shrink_hit;
  logic        done_match;

  // UPDATE ORDER
  // An alloc takes effect first, so commit, shrink and done of the same cycle
  // compare their sequence with the command that now owns the entry.
  assign valid_after_alloc = alloc_take || valid;
  assign seq_after_alloc = alloc_take ? alloc_seq : seq;

  assign commit_hit = commit_select && valid_after_alloc && (seq_after_alloc == commit_seq);
  assign shrink_hit = shrink_select && valid_after_alloc && (seq_after_alloc == shrink_seq);
  assign done_owner = valid_after_alloc && (seq_after_alloc == done_seq);
  assign done_match = done_select && done_owner;
  assign changed = alloc_take || commit_hit || shrink_hit || done_match;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      committed <= 1'b0;
    end else begin
      valid <= valid_after_alloc && !done_match;
      committed <= commit_hit || (committed && !alloc_take);
    end
  end

  // RANGE FIELDS
  // Start LBA, count and first slot move with every shrink, the rest only at alloc.
  always_ff @(posedge clk) begin
    if (alloc_take) begin
      lba <= alloc_lba;
      count <= alloc_count;
      slot <= alloc_slot;
    end else if (shrink_hit) begin
      lba <= shrink_lba;
      count <= shrink_count;
      slot <= shrink_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_take) begin
      first_block <= alloc_first_block;
      last_block <= alloc_last_block;
      seq <= alloc_seq;
    end
  end

  // OVERLAP COMPARE
  // An overlapping entry starts less than 64 sectors from the query, so its
  // upper LBA bits equal those of query - 63 or query + 63. The distance is
  // then below 256 and nine low bits give it exactly.
  logic       near;
  logic [8:0] distance;              // query LBA - entry LBA
  logic [9:0] below_end;
  logic [9:0] past_start;

  assign near = ({1'b0, lba[47:7]} == query_near_low) || ({1'b0, lba[47:7]} == query_near_high);
  assign distance = query_lba_low - lba[8:0];
  assign below_end = {distance[8], distance} - {3'd0, count};
  assign past_start = {distance[8], distance} + {3'd0, query_count};
  assign hit = valid && near && below_end[9] && !past_start[9] && (past_start != 10'd0);

endmodule
