// Index of open commands and the read port with its serve path.
module journal_query #(
  parameter int INDEX_ENTRIES = 16
) (
  input  logic           clk,
  input  logic           rst_n,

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
  input  logic           ix_shrink_valid,
  input  logic [4:0]     ix_shrink_entry,
  input  logic [7:0]     ix_shrink_seq,
  input  logic           ix_done_valid,
  input  logic [4:0]     ix_done_entry,
  input  logic [7:0]     ix_done_seq,
  input  logic [47:0]    ix_done_lba,
  input  logic [6:0]     ix_done_count,
  input  logic           ix_done_discard,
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

  // ring_send_ptr and ix_done_discard are not used. The valid bit of an entry
  // clears in the cycle its last sector is sent, so every valid entry already
  // lies between the send pointer and the head, and entries are taken in ring
  // order. A discard releases the entry or the filter exactly as a done does.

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

  assign alloc_last_sector_low = ix_alloc_lba[11:0] + {5'd0, ix_alloc_count} - 12'd1;

  // UPDATE SELECTS
  // Shrink and done pulse in the cycle a sector leaves the drain port, so their
  // valid bits arrive late and only gate the last step of each update.
  logic [ENTRIES-1:0]       commit_select;
  logic [ENTRIES-1:0]       shrink_pick;
  logic [ENTRIES-1:0]       shrink_select;
  logic [ENTRIES-1:0]       done_pick;
  logic [ENTRIES-1:0]       done_select;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      commit_select[i] = ix_commit_valid && ix_commit_entry == 5'(i);
      shrink_pick[i] = ix_shrink_entry == 5'(i);
      shrink_select[i] = ix_shrink_valid && shrink_pick[i];
      done_pick[i] = ix_done_entry == 5'(i);
      done_select[i] = ix_done_valid && done_pick[i];
    end
  end

  // ENTRIES
  logic [41:0]              query_near_low;
  logic [41:0]              query_near_high;
  logic [8:0]               query_lba_low;
  logic [6:0]               query_count;
  logic [47:0]              shrink_lba;
  logic [6:0]               shrink_count;
  logic [7:0]               shrink_slot;
  logic [ENTRIES-1:0]       entry_hit;
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0]       entry_committed;
  logic [ENTRIES-1:0][47:0] entry_lba;
  logic [ENTRIES-1:0][6:0]  entry_count;
  logic [ENTRIES-1:0][7:0]  entry_slot;
  logic [ENTRIES-1:0][5:0]  entry_first_block;
  logic [ENTRIES-1:0][5:0]  entry_last_block;
  logic [ENTRIES-1:0]       entry_changed;
  logic [ENTRIES-1:0]       entry_done_owner;
  logic [ENTRIES-1:0][7:0]  entry_lba_low;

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
      .alloc_seq         (ix_alloc_seq),
      .commit_select     (commit_select[i]),
      .commit_seq        (ix_commit_seq),
      .shrink_select     (shrink_select[i]),
      .shrink_seq        (ix_shrink_seq),
      .shrink_lba        (shrink_lba),
      .shrink_count      (shrink_count),
      .shrink_slot       (shrink_slot),
      .done_select       (done_select[i]),
      .done_seq          (ix_done_seq),
      .query_near_low    (query_near_low),
      .query_near_high   (query_near_high),
      .query_lba_low     (query_lba_low),
      .query_count       (query_count),
      .hit               (entry_hit[i]),
      .valid             (entry_valid[i]),
      .committed         (entry_committed[i]),
      .lba               (entry_lba[i]),
      .count             (entry_count[i]),
      .slot              (entry_slot[i]),
      .first_block       (entry_first_block[i]),
      .last_block        (entry_last_block[i]),
      .changed           (entry_changed[i]),
      .done_owner        (entry_done_owner[i])
    );

    assign entry_lba_low[i] = entry_lba[i][7:0];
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
      shrink_source_lba = shrink_source_lba | ({48{shrink_pick[i]}} & entry_lba[i]);
      shrink_source_count = shrink_source_count | ({7{shrink_pick[i]}} & entry_count[i]);
      shrink_source_slot = shrink_source_slot | ({8{shrink_pick[i]}} & entry_slot[i]);
    end
  end

  assign shrink_lba = shrink_source_lba + 48'd1;
  assign shrink_count = shrink_source_count - 7'd1;
  assign shrink_slot = shrink_source_slot + 8'd1;

  // OVERFLOW FILTER
  logic                     evict_valid;
  logic [5:0]               evict_first_block;
  logic [5:0]               evict_last_block;
  logic                     release_valid;
  logic [11:0]              done_last_sector_low;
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
  assign release_valid = ix_done_valid && !(|(done_pick & entry_done_owner));
  assign done_last_sector_low = ix_done_lba[11:0] + {5'd0, ix_done_count} - 12'd1;

  index_filter u_filter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .evict_valid         (evict_valid),
    .evict_first_block   (evict_first_block),
    .evict_last_block    (evict_last_block),
    .release_valid       (release_valid),
    .release_first_block (ix_done_lba[11:6]),
    .release_last_block  (done_last_sector_low[11:6]),
    .query_first_block   (query_first_block),
    .query_last_block    (query_last_block),
    .query_hit           (filter_hit),
    .nonzero             (filter_nonzero)
  );

  // QUERY PIPELINE
  logic [4:0]               serve_room;
  logic                     push_valid;
  logic [7:0]               push_id;
  logic [7:0]               push_slot;
  logic [4:0]               push_count;

  query_pipeline #(
    .ENTRIES (ENTRIES)
  ) u_pipeline (
    .clk               (clk),
    .rst_n             (rst_n),
    .rq_valid          (rq_valid),
    .rq_id             (rq_id),
    .rq_lba            (rq_lba),
    .rq_count          (rq_count),
    .rs_valid          (rs_valid),
    .rs_id             (rs_id),
    .rs_code           (rs_code),
    .rs_lba            (rs_lba),
    .rs_count          (rs_count),
    .query_near_low    (query_near_low),
    .query_near_high   (query_near_high),
    .query_lba_low     (query_lba_low),
    .query_count       (query_count),
    .query_first_block (query_first_block),
    .query_last_block  (query_last_block),
    .filter_hit        (filter_hit),
    .entry_hit         (entry_hit),
    .newer_mask        (newer_mask),
    .entry_changed     (entry_changed),
    .entry_committed   (entry_committed),
    .entry_lba_low     (entry_lba_low),
    .entry_count       (entry_count),
    .entry_slot        (entry_slot),
    .serve_room        (serve_room),
    .push_valid        (push_valid),
    .push_id           (push_id),
    .push_slot         (push_slot),
    .push_count        (push_count),
    .ev_query          (ev_query),
    .ev_answer_serve   (ev_answer_serve),
    .ev_answer_stall   (ev_answer_stall),
    .ev_answer_miss    (ev_answer_miss)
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
