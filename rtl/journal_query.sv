// Index of open commands and the read port with its serve path.
module journal_query #(
  parameter int INDEX_ENTRIES = 16
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           rq_valid,
  input  logic [7:0]     rq_id,
  input  logic [47:0]    rq_lba,
  input  logic [6:0]     rq_count,
  output logic           rs_valid,
  output logic [7:0]     rs_id,
  output logic [1:0]     rs_code,
  output logic [47:0]    rs_lba,
  output logic [6:0]     rs_count,
  output logic           rs_data_valid,
  output logic [255:0]   rs_data,
  output logic           rs_data_last,
  output logic           rs_data_error,
  output logic [7:0]     rs_data_id,

  input  logic           ix_alloc_valid,
  input  logic [47:0]    ix_alloc_lba,
  input  logic [6:0]     ix_alloc_count,
  input  logic [7:0]     ix_alloc_slot,
  input  logic [7:0]     ix_alloc_seq,
  output logic [4:0]     ix_alloc_entry,
  input  logic           ix_commit_valid,
  input  logic [4:0]     ix_commit_entry,
  input  logic [7:0]     ix_commit_seq,
  input  logic           ix_sent,
  input  logic           ix_drain_end,
  input  logic [4:0]     ix_drain_entry,
  input  logic [7:0]     ix_drain_seq,
  input  logic [5:0]     ix_drain_first_block,
  input  logic [5:0]     ix_drain_last_block,
  input  logic           ix_discard_valid,
  input  logic [4:0]     ix_discard_entry,
  input  logic [7:0]     ix_discard_seq,
  input  logic [5:0]     ix_discard_first_block,
  input  logic [5:0]     ix_discard_last_block,
  input  logic [7:0]     ring_send_ptr,

  output logic           srv_hold_valid,
  output logic [7:0]     srv_hold_slot,
  output logic           srv_rd_valid,
  output logic [1:0]     srv_rd_bank,
  output logic [4:0]     srv_rd_slot,
  input  logic           srv_rd_ready,
  output logic           srv_hdr_req,
  output logic [6:0]     srv_hdr_slot,
  input  logic           srv_hdr_gnt,
  input  logic           srv_hdr_valid,
  input  logic [31:0]    srv_hdr_crc,
  input  logic [3:0]     rt_valid,
  input  logic [3:0]     rt_stream,
  input  logic [3:0]     rt_last,
  input  logic [1023:0]  rt_data,
  input  logic [127:0]   rt_crc,

  output logic           ev_query,
  output logic           ev_answer_serve,
  output logic           ev_answer_stall,
  output logic           ev_answer_miss,
  output logic           ev_sector_served,
  output logic           ev_serve_crc_error,
  output logic [7:0]     st_index_valid,
  output logic [7:0]     st_serve_queued,
  output logic           st_overflow_nonzero
);

  localparam int ENTRIES = INDEX_ENTRIES;
  localparam int SERVE_LIMIT = 24;
  localparam int HOLD_ITEMS = SERVE_LIMIT + 3;

  localparam int QUERY_COPIES = (ENTRIES + 3) / 4;

  // ring_send_ptr is not used. The valid bit of an entry clears in the cycle its
  // last sector is sent, so every valid entry already lies between the send
  // pointer and the head, and entries are taken in ring order. A discard releases
  // the entry or the filter exactly as a done does.

  // ALLOCATION POINTER
  logic [4:0]               alloc_index;
  logic [ENTRIES-1:0]       alloc_select;
  logic [ENTRIES-1:0]       alloc_take;
  logic [ENTRIES-1:0]       newer_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_index <= 5'd0;
      alloc_select <= ENTRIES'(1);
    end else if (ix_alloc_valid) begin
      alloc_index <= (alloc_index == 5'(ENTRIES - 1)) ? 5'd0 : alloc_index + 5'd1;
      alloc_select <= {alloc_select[ENTRIES-2:0], alloc_select[ENTRIES-1]};
    end
  end

  assign ix_alloc_entry = alloc_index;
  assign alloc_take = ix_alloc_valid ? alloc_select : '0;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      newer_mask[i] = 5'(i) < alloc_index;
    end
  end

  // ALLOC FIELDS
  logic [11:0]              alloc_last_sector_low;
  logic [9:0]               alloc_end_low;
  logic [7:0]               alloc_slot_base;

  assign alloc_last_sector_low = ix_alloc_lba[11:0] + {5'd0, ix_alloc_count} - 12'd1;
  assign alloc_end_low = ix_alloc_lba[9:0] + {3'd0, ix_alloc_count};
  assign alloc_slot_base = ix_alloc_slot - ix_alloc_lba[7:0];

  // UPDATE SELECTS
  // ix_sent follows dr_ready, which arrives late. Shrink and done are prepared for
  // the drain command and for the discard, and ix_sent only picks between them.
  logic [ENTRIES-1:0]       commit_select;
  logic [ENTRIES-1:0]       drain_pick;
  logic [ENTRIES-1:0]       discard_pick;
  logic [ENTRIES-1:0]       discard_select;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      commit_select[i] = ix_commit_valid && ix_commit_entry == 5'(i);
      drain_pick[i] = ix_drain_entry == 5'(i);
      discard_pick[i] = ix_discard_entry == 5'(i);
      discard_select[i] = ix_discard_valid && discard_pick[i];
    end
  end

  // ENTRIES
  logic [QUERY_COPIES-1:0][41:0] query_near_low;
  logic [QUERY_COPIES-1:0][41:0] query_near_high;
  logic [QUERY_COPIES-1:0][9:0]  query_lba_low;
  logic [QUERY_COPIES-1:0][9:0]  query_end_low;
  logic [47:0]              shrink_lba;
  logic [6:0]               shrink_count;
  logic [7:0]               shrink_slot;
  logic [ENTRIES-1:0]       entry_hit;
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_committed;
  logic [ENTRIES-1:0][47:0] entry_lba;
  logic [ENTRIES-1:0][6:0]  entry_count;
  logic [ENTRIES-1:0][7:0]  entry_slot;
  logic [ENTRIES-1:0][9:0]  entry_end_low;
  logic [ENTRIES-1:0][7:0]  entry_slot_base;
  logic [ENTRIES-1:0][5:0]  entry_first_block;
  logic [ENTRIES-1:0][5:0]  entry_last_block;
  logic [ENTRIES-1:0]       entry_changed_sent;
  logic [ENTRIES-1:0]       entry_changed_idle;
  logic [ENTRIES-1:0]       entry_drain_owner;
  logic [ENTRIES-1:0]       entry_discard_owner;
  logic [ENTRIES-1:0][7:0]  entry_lba_low;
  logic [ENTRIES-1:0][7:0]  entry_end_byte;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    index_entry u_entry (
      .clk               (clk),
      .rst_n             (rst_n),
      .alloc_take        (alloc_take[i]),
      .alloc_lba         (ix_alloc_lba),
      .alloc_count       (ix_alloc_count),
      .alloc_slot        (ix_alloc_slot),
      .alloc_first_block (ix_alloc_lba[11:6]),
      .alloc_last_block  (alloc_last_sector_low[11:6]),
      .alloc_end_low     (alloc_end_low),
      .alloc_slot_base   (alloc_slot_base),
      .alloc_seq         (ix_alloc_seq),
      .commit_select     (commit_select[i]),
      .commit_seq        (ix_commit_seq),
      .sent              (ix_sent),
      .drain_select      (drain_pick[i]),
      .drain_end         (ix_drain_end),
      .drain_seq         (ix_drain_seq),
      .shrink_lba        (shrink_lba),
      .shrink_count      (shrink_count),
      .shrink_slot       (shrink_slot),
      .discard_select    (discard_select[i]),
      .discard_seq       (ix_discard_seq),
      .query_near_low    (query_near_low[i/4]),
      .query_near_high   (query_near_high[i/4]),
      .query_lba_low     (query_lba_low[i/4]),
      .query_end_low     (query_end_low[i/4]),
      .hit               (entry_hit[i]),
      .valid             (entry_valid[i]),
      .committed         (entry_committed[i]),
      .lba               (entry_lba[i]),
      .count             (entry_count[i]),
      .slot              (entry_slot[i]),
      .end_low           (entry_end_low[i]),
      .slot_base         (entry_slot_base[i]),
      .first_block       (entry_first_block[i]),
      .last_block        (entry_last_block[i]),
      .changed_sent      (entry_changed_sent[i]),
      .changed_idle      (entry_changed_idle[i]),
      .drain_owner       (entry_drain_owner[i]),
      .discard_owner     (entry_discard_owner[i])
    );

    assign entry_lba_low[i] = entry_lba[i][7:0];
    assign entry_end_byte[i] = entry_end_low[i][7:0];
  end

  // SHRINK
  // At most one sector is sent per cycle, so one incrementer serves every entry.
  logic [47:0]              shrink_source_lba;
  logic [6:0]               shrink_source_count;
  logic [7:0]               shrink_source_slot;

  always_comb begin
    shrink_source_lba = 48'd0;
    shrink_source_count = 7'd0;
    shrink_source_slot = 8'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      shrink_source_lba = shrink_source_lba | ({48{drain_pick[i]}} & entry_lba[i]);
      shrink_source_count = shrink_source_count | ({7{drain_pick[i]}} & entry_count[i]);
      shrink_source_slot = shrink_source_slot | ({8{drain_pick[i]}} & entry_slot[i]);
    end
  end

  assign shrink_lba = shrink_source_lba + 48'd1;
  assign shrink_count = shrink_source_count - 7'd1;
  assign shrink_slot = shrink_source_slot + 8'd1;

  // OVERFLOW FILTER
  logic                     evict_valid;
  logic [5:0]               evict_first_block;
  logic [5:0]               evict_last_block;
  logic                     drain_release_valid;
  logic                     discard_release_valid;
  logic [5:0]               query_first_block;
  logic [5:0]               query_last_block;
  logic                     filter_hit;
  logic                     filter_nonzero;

  always_comb begin
    evict_first_block = 6'd0;
    evict_last_block = 6'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      evict_first_block = evict_first_block | ({6{alloc_select[i]}} & entry_first_block[i]);
      evict_last_block = evict_last_block | ({6{alloc_select[i]}} & entry_last_block[i]);
    end
  end

  // A done that matches no entry belongs to a command that was evicted.
  assign evict_valid = ix_alloc_valid && (|(alloc_select & entry_valid));
  assign drain_release_valid = ix_drain_end && !(|(drain_pick & entry_drain_owner));
  assign discard_release_valid = ix_discard_valid && !(|(discard_pick & entry_discard_owner));

  index_filter u_filter (
    .clk                         (clk),
    .rst_n                       (rst_n),
    .evict_valid                 (evict_valid),
    .evict_first_block           (evict_first_block),
    .evict_last_block            (evict_last_block),
    .drain_release_valid         (drain_release_valid),
    .drain_release_first_block   (ix_drain_first_block),
    .drain_release_last_block    (ix_drain_last_block),
    .discard_release_valid       (discard_release_valid),
    .discard_release_first_block (ix_discard_first_block),
    .discard_release_last_block  (ix_discard_last_block),
    .release_drain               (ix_sent && ix_drain_end),
    .query_first_block           (query_first_block),
    .query_last_block            (query_last_block),
    .query_hit                   (filter_hit),
    .nonzero                     (filter_nonzero)
  );

  // QUERY PIPELINE
  logic [4:0]               serve_room;
  logic                     push_valid;
  logic [7:0]               push_id;
  logic [7:0]               push_slot;
  logic [4:0]               push_count;

  query_pipeline #(
    .ENTRIES (ENTRIES),
    .COPIES  (QUERY_COPIES)
  ) u_pipeline (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .rq_valid           (rq_valid),
    .rq_id              (rq_id),
    .rq_lba             (rq_lba),
    .rq_count           (rq_count),
    .rs_valid           (rs_valid),
    .rs_id              (rs_id),
    .rs_code            (rs_code),
    .rs_lba             (rs_lba),
    .rs_count           (rs_count),
    .query_near_low     (query_near_low),
    .query_near_high    (query_near_high),
    .query_lba_low      (query_lba_low),
    .query_end_low      (query_end_low),
    .query_first_block  (query_first_block),
    .query_last_block   (query_last_block),
    .filter_hit         (filter_hit),
    .entry_hit          (entry_hit),
    .newer_mask         (newer_mask),
    .sent               (ix_sent),
    .entry_changed_sent (entry_changed_sent),
    .entry_changed_idle (entry_changed_idle),
    .entry_committed    (entry_committed),
    .entry_lba_low      (entry_lba_low),
    .entry_end_low      (entry_end_byte),
    .entry_count        (entry_count),
    .entry_slot         (entry_slot),
    .entry_slot_base    (entry_slot_base),
    .serve_room         (serve_room),
    .push_valid         (push_valid),
    .push_id            (push_id),
    .push_slot          (push_slot),
    .push_count         (push_count),
    .ev_query           (ev_query),
    .ev_answer_serve    (ev_answer_serve),
    .ev_answer_stall    (ev_answer_stall),
    .ev_answer_miss     (ev_answer_miss)
  );

  // SERVE QUEUE AND ENGINE
  logic                         take;
  logic                         head_valid;
  logic [7:0]                   head_id;
  logic [7:0]                   head_slot;
  logic                         sector_done;
  logic [SERVE_LIMIT-1:0]       buffer_valid;
  logic [SERVE_LIMIT-1:0][7:0]  buffer_slot;
  logic                         next_valid;
  logic [7:0]                   next_slot;
  logic                         active_valid;
  logic [7:0]                   active_slot;

  serve_queue #(
    .SERVE_LIMIT (SERVE_LIMIT)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push_valid    (push_valid),
    .push_id       (push_id),
    .push_slot     (push_slot),
    .push_count    (push_count),
    .take          (take),
    .head_valid    (head_valid),
    .head_id       (head_id),
    .head_slot     (head_slot),
    .sector_done   (sector_done),
    .serve_room    (serve_room),
    .serve_sectors (st_serve_queued),
    .buffer_valid  (buffer_valid),
    .buffer_slot   (buffer_slot)
  );

  serve_engine u_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .head_valid         (head_valid),
    .head_id            (head_id),
    .head_slot          (head_slot),
    .take               (take),
    .sector_done        (sector_done),
    .srv_hdr_req        (srv_hdr_req),
    .srv_hdr_slot       (srv_hdr_slot),
    .srv_hdr_gnt        (srv_hdr_gnt),
    .srv_hdr_valid      (srv_hdr_valid),
    .srv_hdr_crc        (srv_hdr_crc),
    .srv_rd_valid       (srv_rd_valid),
    .srv_rd_bank        (srv_rd_bank),
    .srv_rd_slot        (srv_rd_slot),
    .srv_rd_ready       (srv_rd_ready),
    .rt_valid           (rt_valid),
    .rt_stream          (rt_stream),
    .rt_last            (rt_last),
    .rt_data            (rt_data),
    .rt_crc             (rt_crc),
    .rs_data_valid      (rs_data_valid),
    .rs_data            (rs_data),
    .rs_data_last       (rs_data_last),
    .rs_data_error      (rs_data_error),
    .rs_data_id         (rs_data_id),
    .ev_sector_served   (ev_sector_served),
    .ev_serve_crc_error (ev_serve_crc_error),
    .next_valid         (next_valid),
    .next_slot          (next_slot),
    .active_valid       (active_valid),
    .active_slot        (active_slot)
  );

  // SERVE HOLD
  serve_hold #(
    .ITEMS (HOLD_ITEMS)
  ) u_hold (
    .clk        (clk),
    .rst_n      (rst_n),
    .item_valid ({active_valid, next_valid, head_valid, buffer_valid}),
    .item_slot  ({active_slot, next_slot, head_slot, buffer_slot}),
    .push_valid (push_valid),
    .push_slot  (push_slot),
    .hold_valid (srv_hold_valid),
    .hold_slot  (srv_hold_slot)
  );

  // STATUS
  logic [7:0]               valid_count;

  always_comb begin
    valid_count = 8'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      valid_count = valid_count + {7'd0, entry_valid[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_index_valid <= 8'd0;
      st_overflow_nonzero <= 1'b0;
    end else begin
      st_index_valid <= valid_count;
      st_overflow_nonzero <= filter_nonzero;
    end
  end

endmodule
