// Read query pipeline: query register, newest-match reduce, answer and read answer port.
module query_pipeline #(
  parameter int ENTRIES = 16,
  parameter int COPIES  = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      rq_valid,
  input  logic [7:0]                rq_id,
  input  logic [47:0]               rq_lba,
  input  logic [6:0]                rq_count,
  output logic                      rs_valid,
  output logic [7:0]                rs_id,
  output logic [1:0]                rs_code,
  output logic [47:0]               rs_lba,
  output logic [6:0]                rs_count,

  output logic [COPIES-1:0][41:0]   query_near_low,
  output logic [COPIES-1:0][41:0]   query_near_high,
  output logic [COPIES-1:0][9:0]    query_lba_low,
  output logic [COPIES-1:0][9:0]    query_end_low,
  output logic [5:0]                query_first_block,
  output logic [5:0]                query_last_block,
  input  logic                      filter_hit,
  input  logic [ENTRIES-1:0]        entry_hit,
  input  logic [ENTRIES-1:0]        newer_mask,       // entries below the allocation pointer
  input  logic                      sent,
  input  logic [ENTRIES-1:0]        entry_changed_sent,
  input  logic [ENTRIES-1:0]        entry_changed_idle,
  input  logic [ENTRIES-1:0]        entry_committed,
  input  logic [ENTRIES-1:0][7:0]   entry_lba_low,
  input  logic [ENTRIES-1:0][7:0]   entry_end_low,
  input  logic [ENTRIES-1:0][6:0]   entry_count,
  input  logic [ENTRIES-1:0][7:0]   entry_slot,
  input  logic [ENTRIES-1:0][7:0]   entry_slot_base,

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
  // The compare terms are formed from the request before the query register, and
  // each copy of them feeds four entries to keep the compare within one cycle.
  logic                     q_valid;
  logic [7:0]               q_id;
  logic [47:0]              q_lba;
  logic [6:0]               q_count;
  logic [48:0]              near_low;
  logic [48:0]              near_high;
  logic [9:0]               end_low;
  logic [11:0]              last_sector_low;

  assign near_low = {1'b0, rq_lba} - 49'd63;
  assign near_high = {1'b0, rq_lba} + 49'd63;
  assign end_low = rq_lba[9:0] + {3'd0, rq_count};
  assign last_sector_low = rq_lba[11:0] + {5'd0, rq_count} - 12'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= rq_valid;
    end
  end

  // The query register loads every cycle, and each later stage only behind a valid query.
  always_ff @(posedge clk) begin
    q_id <= rq_id;
    q_lba <= rq_lba;
    q_count <= rq_count;
    query_first_block <= rq_lba[11:6];
    query_last_block <= last_sector_low[11:6];
    for (int k = 0; k < COPIES; k++) begin
      query_near_low[k] <= near_low[48:7];
      query_near_high[k] <= near_high[48:7];
      query_lba_low[k] <= rq_lba[9:0];
      query_end_low[k] <= end_low;
    end
  end

  // COMPARE CYCLE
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
  logic [ENTRIES-1:0]       entry_changed;

  assign entry_changed = sent ? entry_changed_sent : entry_changed_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= q_valid;
    end
  end

  logic                     c_clk;

  clock_gate u_c_gate (
    .clk       (clk),
    .enable    (q_valid),
    .force_on  (1'b0),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_id <= q_id;
    c_lba <= q_lba;
    c_count <= q_count;
    c_end_low <= query_end_low[0][7:0];
    c_legal <= (q_count != 7'd0) && (q_count <= 7'd64);
    c_filter <= filter_hit;
    c_hit <= entry_hit;
    c_newer <= newer_mask;
    c_changed <= entry_changed;
  end

  // NEWEST MATCH
  // Entries are taken in ring order, so the newest match is the highest hit
  // below the allocation pointer, or failing that the highest hit at or above it.
  // The hits below the pointer are ranked above all hits, so one flat priority
  // pick over both finds it without a select in front.
  logic [2*ENTRIES-1:0]     ranked;
  logic [2*ENTRIES-1:0]     ranked_winner;
  logic [ENTRIES-1:0]       winner;
  logic                     winner_committed;
  logic [7:0]               winner_lba_low;
  logic [7:0]               winner_end_low;
  logic [6:0]               winner_count;
  logic [7:0]               winner_slot;
  logic [7:0]               winner_slot_base;

  assign ranked = {c_hit & c_newer, c_hit};

  always_comb begin
    for (int k = 0; k < 2 * ENTRIES; k++) begin
      ranked_winner[k] = ranked[k] && !(|(ranked >> (k + 1)));
    end
    winner = ranked_winner[2*ENTRIES-1:ENTRIES] | ranked_winner[ENTRIES-1:0];
  end

  // Fields are read from the live entry. Any change since the compare turns the answer into stall.
  always_comb begin
    winner_committed = 1'b0;
    winner_lba_low = 8'd0;
    winner_end_low = 8'd0;
    winner_count = 7'd0;
    winner_slot = 8'd0;
    winner_slot_base = 8'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      winner_committed = winner_committed || (winner[i] && entry_committed[i]);
      winner_lba_low = winner_lba_low | ({8{winner[i]}} & entry_lba_low[i]);
      winner_end_low = winner_end_low | ({8{winner[i]}} & entry_end_low[i]);
      winner_count = winner_count | ({7{winner[i]}} & entry_count[i]);
      winner_slot = winner_slot | ({8{winner[i]}} & entry_slot[i]);
      winner_slot_base = winner_slot_base | ({8{winner[i]}} & entry_slot_base[i]);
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
  logic [7:0]               r_winner_end_low;
  logic [6:0]               r_winner_count;
  logic [7:0]               r_winner_slot;
  logic [7:0]               r_winner_slot_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= c_valid;
    end
  end

  logic                     r_clk;

  clock_gate u_r_gate (
    .clk       (clk),
    .enable    (c_valid),
    .force_on  (1'b0),
    .scan_en   (scan_en),
    .gated_clk (r_clk)
  );

  always_ff @(posedge r_clk) begin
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
    r_winner_end_low <= winner_end_low;
    r_winner_count <= winner_count;
    r_winner_slot <= winner_slot;
    r_winner_slot_base <= winner_slot_base;
  end

  // OVERLAP RANGE
  // Both ranges hold at most 64 sectors, so once they overlap every start and
  // end differs by less than 128 and the low eight bits order them. Each result
  // is formed for every order of the ends, and the two compares pick one.
  logic [7:0]               start_difference;
  logic [7:0]               end_difference;
  logic [7:0]               lead_difference;
  logic [7:0]               query_start_to_winner_end;
  logic [7:0]               winner_start_to_query_end;
  logic                     query_starts_inside;
  logic                     query_ends_inside;
  logic [7:0]               overlap_count;
  logic [7:0]               lead_in;
  logic [7:0]               serve_slot;
  logic                     winner_changed_sent;
  logic                     winner_changed_idle;

  assign start_difference = r_lba[7:0] - r_winner_lba_low;
  assign end_difference = r_winner_end_low - r_end_low;
  assign lead_difference = r_winner_lba_low - r_lba[7:0];
  assign query_start_to_winner_end = r_winner_end_low - r_lba[7:0];
  assign winner_start_to_query_end = r_end_low - r_winner_lba_low;
  assign query_starts_inside = !start_difference[7];
  assign query_ends_inside = !end_difference[7];

  always_comb begin
    case ({query_starts_inside, query_ends_inside})
      2'b11:   overlap_count = {1'b0, r_count};
      2'b10:   overlap_count = query_start_to_winner_end;
      2'b01:   overlap_count = winner_start_to_query_end;
      default: overlap_count = {1'b0, r_winner_count};
    endcase
  end

  assign lead_in = query_starts_inside ? 8'd0 : lead_difference;
  assign serve_slot = query_starts_inside ? (r_winner_slot_base + r_lba[7:0]) : r_winner_slot;

  // The change terms of this cycle are reduced once for each outcome of sent.
  assign winner_changed_sent = |((r_changed | entry_changed_sent) & r_winner);
  assign winner_changed_idle = |((r_changed | entry_changed_idle) & r_winner);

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

  logic                     a_clk;

  clock_gate u_a_gate (
    .clk       (clk),
    .enable    (r_valid),
    .force_on  (1'b0),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_id <= r_id;
    a_lba <= r_lba;
    a_count <= r_count;
    a_legal <= r_legal;
    a_filter <= r_filter;
    a_any_hit <= r_any_hit;
    a_committed <= r_committed;
    a_changed <= sent ? winner_changed_sent : winner_changed_idle;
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
