// Read query pipeline: query register, newest-match reduce, answer and read answer port.
module query_pipeline #(
  parameter int ENTRIES = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      rq_valid,
  input  logic [7:0]                rq_id,
  input  logic [47:0]               rq_lba,
  input  logic [6:0]                rq_count,
  output logic                      rs_valid,
  output logic [7:0]                rs_id,
  output logic [1:0]                rs_code,
  output logic [47:0]               rs_lba,
  output logic [6:0]                rs_count,

  output logic [41:0]               query_near_low,
  output logic [41:0]               query_near_high,
  output logic [8:0]                query_lba_low,
  output logic [6:0]                query_count,
  output logic [5:0]                query_first_block,
  output logic [5:0]                query_last_block,
  input  logic                      filter_hit,
  input  logic [ENTRIES-1:0]        entry_hit,
  input  logic [ENTRIES-1:0]        newer_mask,       // entries below the allocation pointer
  input  logic [ENTRIES-1:0]        entry_changed,
  input  logic [ENTRIES-1:0]        entry_committed,
  input  logic [ENTRIES-1:0][7:0]   entry_lba_low,
  input  logic [ENTRIES-1:0][6:0]   entry_count,
  input  logic [ENTRIES-1:0][7:0]   entry_slot,

  input  logic [4:0]                serve_room,
  output logic                      push_valid,
  output logic [7:0]                push_id,
  output logic [7:0]                push_slot,
  output logic [4:0]                push_count,

  output logic                      ev_query,
  output logic                      ev_answer_serve,
  output logic                      ev_answer_stall,
  output logic                      ev_answer_miss
);

  localparam logic [1:0] CODE_MISS = 2'd0;
  localparam logic [1:0] CODE_SERVE = 2'd1;
  localparam logic [1:0] CODE_STALL = 2'd2;

  // QUERY REGISTER
  logic                     q_valid;
  logic [7:0]               q_id;
  logic [47:0]              q_lba;
  logic [6:0]               q_count;
  logic [11:0]              q_last_sector_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= rq_valid;
    end
  end

  // Data registers of the pipeline load every cycle and are qualified by their valid bit.
  always_ff @(posedge clk) begin
    q_id <= rq_id;
    q_lba <= rq_lba;
    q_count <= rq_count;
  end

  // COMPARE CYCLE
  logic [48:0]              near_low;
  logic [48:0]              near_high;

  assign near_low = {1'b0, q_lba} - 49'd63;
  assign near_high = {1'b0, q_lba} + 49'd63;
  assign query_near_low = near_low[48:7];
  assign query_near_high = near_high[48:7];
  assign query_lba_low = q_lba[8:0];
  assign query_count = q_count;
  assign q_last_sector_low = q_lba[11:0] + {5'd0, q_count} - 12'd1;
  assign query_first_block = q_lba[11:6];
  assign query_last_block = q_last_sector_low[11:6];

  logic                     c_valid;
  logic [7:0]               c_id;
  logic [47:0]              c_lba;
  logic [6:0]               c_count;
  logic [7:0]               c_end_low;
  logic                     c_legal;
  logic                     c_filter;
  logic [ENTRIES-1:0]       c_hit;
  logic [ENTRIES-1:0]       c_newer;
  logic [ENTRIES-1:0]       c_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= q_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_id <= q_id;
    c_lba <= q_lba;
    c_count <= q_count;
    c_end_low <= q_lba[7:0] + {1'b0, q_count};
    c_legal <= (q_count != 7'd0) && (q_count <= 7'd64);
    c_filter <= filter_hit;
    c_hit <= entry_hit;
    c_newer <= newer_mask;
    c_changed <= entry_changed;
  end

  // NEWEST MATCH
  // Entries are taken in ring order, so the newest match is the highest hit
  // below the allocation pointer, or failing that the highest hit at or above it.
  logic [ENTRIES-1:0]       newer_hits;
  logic [ENTRIES-1:0]       candidates;
  logic [ENTRIES-1:0]       winner;
  logic                     higher;
  logic                     winner_committed;
  logic [7:0]               winner_lba_low;
  logic [6:0]               winner_count;
  logic [7:0]               winner_slot;

  assign newer_hits = c_hit & c_newer;
  assign candidates = (|newer_hits) ? newer_hits : c_hit;

  always_comb begin
    higher = 1'b0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      winner[i] = candidates[i] && !higher;
      higher = higher || candidates[i];
    end
  end

  // Fields are read from the live entry. Any change since the compare turns the answer into stall.
  always_comb begin
    winner_committed = 1'b0;
    winner_lba_low = 8'd0;
    winner_count = 7'd0;
    winner_slot = 8'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      winner_committed = winner_committed || (winner[i] && entry_committed[i]);
      winner_lba_low = winner_lba_low | ({8{winner[i]}} & entry_lba_low[i]);
      winner_count = winner_count | ({7{winner[i]}} & entry_count[i]);
      winner_slot = winner_slot | ({8{winner[i]}} & entry_slot[i]);
    end
  end

  logic                     r_valid;
  logic [7:0]               r_id;
  logic [47:0]              r_lba;
  logic [6:0]               r_count;
  logic [7:0]               r_end_low;
  logic                     r_legal;
  logic                     r_filter;
  logic                     r_any_hit;
  logic [ENTRIES-1:0]       r_winner;
  logic [ENTRIES-1:0]       r_changed;
  logic                     r_committed;
  logic [7:0]               r_winner_lba_low;
  logic [6:0]               r_winner_count;
  logic [7:0]               r_winner_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_id <= c_id;
    r_lba <= c_lba;
    r_count <= c_count;
    r_end_low <= c_end_low;
    r_legal <= c_legal;
    r_filter <= c_filter;
    r_any_hit <= |c_hit;
    r_winner <= winner;
    r_changed <= c_changed | entry_changed;
    r_committed <= winner_committed;
    r_winner_lba_low <= winner_lba_low;
    r_winner_count <= winner_count;
    r_winner_slot <= winner_slot;
  end

  // OVERLAP RANGE
  // Both ranges hold at most 64 sectors, so once they overlap every start and
  // end differs by less than 128 and the low eight bits order them.
  logic [7:0]               winner_end_low;
  logic [7:0]               start_difference;
  logic [7:0]               end_difference;
  logic                     query_starts_inside;
  logic                     query_ends_inside;
  logic [7:0]               start_low;
  logic [7:0]               end_low;
  logic [7:0]               overlap_count;
  logic [7:0]               entry_offset;
  logic [7:0]               lead_in;
  logic [7:0]               serve_slot;
  logic                     winner_changed;

  assign winner_end_low = r_winner_lba_low + {1'b0, r_winner_count};
  assign start_difference = r_lba[7:0] - r_winner_lba_low;
  assign end_difference = winner_end_low - r_end_low;
  assign query_starts_inside = !start_difference[7];
  assign query_ends_inside = !end_difference[7];
  assign start_low = query_starts_inside ? r_lba[7:0] : r_winner_lba_low;
  assign end_low = query_ends_inside ? r_end_low : winner_end_low;
  assign overlap_count = end_low - start_low;
  assign entry_offset = start_low - r_winner_lba_low;
  assign lead_in = query_starts_inside ? 8'd0 : (8'd0 - start_difference);
  assign serve_slot = r_winner_slot + entry_offset;
  assign winner_changed = |((r_changed | entry_changed) & r_winner);

  logic                     a_valid;
  logic [7:0]               a_id;
  logic [47:0]              a_lba;
  logic [6:0]               a_count;
  logic                     a_legal;
  logic                     a_filter;
  logic                     a_any_hit;
  logic                     a_committed;
  logic                     a_changed;
  logic [5:0]               a_lead_in;
  logic [6:0]               a_overlap_count;
  logic [7:0]               a_serve_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_id <= r_id;
    a_lba <= r_lba;
    a_count <= r_count;
    a_legal <= r_legal;
    a_filter <= r_filter;
    a_any_hit <= r_any_hit;
    a_committed <= r_committed;
    a_changed <= winner_changed;
    a_lead_in <= lead_in[5:0];
    a_overlap_count <= overlap_count[6:0];
    a_serve_slot <= serve_slot;
  end

  // ANSWER
  // Updates sampled up to the edge that loads the answer stage count as a change
  // of the winner. A slot sent after that can be freed only once the serve hold
  // already covers it, so later updates leave the answer alone.
  logic                     serve;
  logic                     stall;
  logic [6:0]               clipped_count;
  logic [1:0]               code;
  logic [47:0]              serve_lba;

  assign clipped_count = (a_overlap_count > {2'd0, serve_room}) ? {2'd0, serve_room} : a_overlap_count;
  assign serve = a_legal && a_any_hit && a_committed && !a_changed && (serve_room != 5'd0);
  assign stall = a_legal && !serve && (a_any_hit || a_filter);
  assign code = serve ? CODE_SERVE : (stall ? CODE_STALL : CODE_MISS);
  assign serve_lba = a_lba + {42'd0, a_lead_in};

  assign push_valid = a_valid && serve;
  assign push_id = a_id;
  assign push_slot = a_serve_slot;
  assign push_count = clipped_count[4:0];

  // ANSWER PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
      rs_code <= CODE_MISS;
      ev_query <= 1'b0;
      ev_answer_serve <= 1'b0;
      ev_answer_stall <= 1'b0;
      ev_answer_miss <= 1'b0;
    end else begin
      rs_valid <= a_valid;
      if (a_valid) begin
        rs_code <= code;
      end
      ev_query <= a_valid;
      ev_answer_serve <= a_valid && serve;
      ev_answer_stall <= a_valid && stall;
      ev_answer_miss <= a_valid && !serve && !stall;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      rs_id <= a_id;
      rs_lba <= serve ? serve_lba : a_lba;
      rs_count <= serve ? clipped_count : a_count;
    end
  end

endmodule
