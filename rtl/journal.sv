// Atomic-write journal: ingress, ring, commit, drain, index and four bank partitions.
module journal #(
  parameter int INDEX_ENTRIES = 20
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         scan_en,
  input  logic [63:0]  scan_in,
  output logic [63:0]  scan_out,

  input  logic [255:0] in_tdata,
  input  logic         in_tvalid,
  input  logic         in_tlast,
  input  logic [15:0]  in_tag,
  input  logic [47:0]  in_lba,
  input  logic [6:0]   in_count,
  output logic         in_tready,

  output logic [255:0] dr_data,
  output logic         dr_valid,
  output logic         dr_last,
  output logic         dr_end,
  output logic [15:0]  dr_tag,
  output logic [47:0]  dr_lba,
  output logic         dr_error,
  input  logic         dr_ready,

  input  logic         rq_valid,
  input  logic [7:0]   rq_id,
  input  logic [47:0]  rq_lba,
  input  logic [6:0]   rq_count,
  output logic         rs_valid,
  output logic [7:0]   rs_id,
  output logic [1:0]   rs_code,
  output logic [47:0]  rs_lba,
  output logic [6:0]   rs_count,
  output logic         rs_data_valid,
  output logic [255:0] rs_data,
  output logic         rs_data_last,
  output logic         rs_data_error,
  output logic [7:0]   rs_data_id,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq
);

  // RESET
  logic core_rst_n;
  logic bank_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  always_ff @(posedge clk) begin
    bank_rst_n <= core_rst_n;
  end

  // SCAN
  // The top's own chains are stitched in the flow.
  assign scan_out[63:32] = 32'd0;

  // CONFIGURATION AND EVENTS
  logic       cfg_ingress_enable;
  logic       cfg_drain_enable;
  logic       cfg_inject_crc;
  logic       inject_used;
  logic       ev_framing_error;
  logic       ev_count_error;
  logic       ev_discard;
  logic       ev_commit;
  logic       ev_sector_drained;
  logic       ev_drain_crc_error;
  logic       ev_query;
  logic       ev_answer_serve;
  logic       ev_answer_stall;
  logic       ev_answer_miss;
  logic       ev_sector_served;
  logic       ev_serve_crc_error;
  logic [7:0] st_ring_used;
  logic [7:0] st_index_valid;
  logic [7:0] st_serve_queued;
  logic       st_overflow_nonzero;

  // BANK PINS
  logic [3:0]    bank_wr_valid;
  logic [4:0]    bank_wr_slot;
  logic [3:0]    bank_wr_beat;
  logic [255:0]  bank_wr_data;
  logic [3:0]    cr_valid;
  logic [19:0]   cr_slot;
  logic [127:0]  cr_crc;
  logic [3:0]    rd_valid;
  logic [3:0]    rd_stream;
  logic [19:0]   rd_slot;
  logic [7:0]    rd_ready;
  logic [3:0]    rd_credit;
  logic [3:0]    rt_valid;
  logic [3:0]    rt_stream;
  logic [3:0]    rt_last;
  logic [1023:0] rt_data;
  logic [127:0]  rt_crc;

  // INGRESS
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_last;
  logic [15:0]  head_tag;
  logic [47:0]  head_lba;
  logic [6:0]   head_count;
  logic         head_pop;

  ingress_skid u_skid (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (cfg_ingress_enable),
    .in_tdata   (in_tdata),
    .in_tvalid  (in_tvalid),
    .in_tlast   (in_tlast),
    .in_tag     (in_tag),
    .in_lba     (in_lba),
    .in_count   (in_count),
    .in_tready  (in_tready),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_last  (head_last),
    .head_tag   (head_tag),
    .head_lba   (head_lba),
    .head_count (head_count),
    .head_pop   (head_pop)
  );

  logic [7:0]  ring_head;
  logic [7:0]  ring_send;
  logic        ring_full;
  logic        slot_take;
  logic        header_room;
  logic        commit_room;
  logic        header_read_waiting;   // a read at the header SRAM was refused for a write
  logic        log_read_waiting;      // a read at the commit log was refused for an append
  logic        start_valid;
  logic [47:0] start_lba;
  logic [6:0]  start_count;
  logic [15:0] start_tag;
  logic [7:0]  start_slot;
  logic [7:0]  start_seq;
  logic [4:0]  alloc_entry;
  logic        end_valid;
  logic        end_discard;
  logic [7:0]  end_first;
  logic [6:0]  end_slots;
  logic [6:0]  end_last_slot;
  logic [15:0] end_tag;
  logic [7:0]  end_seq;
  logic [4:0]  end_entry;
  logic        discard_room;
  logic        sector_valid;
  logic [6:0]  sector_slot;
  logic [47:0] sector_lba;
  logic [15:0] sector_tag;
  logic [7:0]  sector_seq;

  ingress_framer u_framer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_last        (head_last),
    .head_tag         (head_tag),
    .head_lba         (head_lba),
    .head_count       (head_count),
    .head_pop         (head_pop),
    .ring_head        (ring_head),
    .ring_full        (ring_full),
    .slot_take        (slot_take),
    .header_room      (header_room),
    .commit_room      (commit_room),
    .discard_room     (discard_room),
    .wr_valid         (bank_wr_valid),
    .wr_slot          (bank_wr_slot),
    .wr_beat          (bank_wr_beat),
    .wr_data          (bank_wr_data),
    .start_valid      (start_valid),
    .start_lba        (start_lba),
    .start_count      (start_count),
    .start_tag        (start_tag),
    .start_slot       (start_slot),
    .start_seq        (start_seq),
    .alloc_entry      (alloc_entry),
    .end_valid        (end_valid),
    .end_discard      (end_discard),
    .end_first        (end_first),
    .end_slots        (end_slots),
    .end_last_slot    (end_last_slot),
    .end_tag          (end_tag),
    .end_seq          (end_seq),
    .end_entry        (end_entry),
    .sector_valid     (sector_valid),
    .sector_slot      (sector_slot),
    .sector_lba       (sector_lba),
    .sector_tag       (sector_tag),
    .sector_seq       (sector_seq),
    .ev_framing_error (ev_framing_error),
    .ev_count_error   (ev_count_error),
    .ev_discard       (ev_discard)
  );

  // RING
  logic       drain_sent;
  logic       drain_skip;
  logic [6:0] drain_skip_slots;
  logic       srv_hold_valid;
  logic [7:0] srv_hold_slot;

  ring_pointers u_ring (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .take       (slot_take),
    .sent       (drain_sent),
    .skip_valid (drain_skip),
    .skip_slots (drain_skip_slots),
    .hold_valid (srv_hold_valid),
    .hold_slot  (srv_hold_slot),
    .head       (ring_head),
    .send       (ring_send),
    .full       (ring_full),
    .used       (st_ring_used)
  );

  // HEADER WRITER AND COMMIT
  logic         report_valid;
  logic [6:0]   report_slot;
  logic [31:0]  report_crc;
  logic         record_valid;
  logic [6:0]   record_slot;
  logic         header_write_valid;
  logic [7:0]   header_write_addr;
  logic [127:0] header_write_data;
  logic         log_write_valid;
  logic [7:0]   log_write_addr;
  logic [63:0]  log_write_data;
  logic [7:0]   log_count;
  logic         ix_commit_valid;
  logic [4:0]   ix_commit_entry;
  logic [7:0]   ix_commit_seq;

  header_writer u_header_writer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start_valid  (start_valid),
    .start_lba    (start_lba),
    .start_count  (start_count),
    .start_tag    (start_tag),
    .start_slot   (start_slot),
    .start_seq    (start_seq),
    .start_entry  (alloc_entry),
    .header_room  (header_room),
    .read_waiting (header_read_waiting),
    .sector_slot  (sector_slot),
    .sector_lba   (sector_lba),
    .sector_tag   (sector_tag),
    .sector_seq   (sector_seq),
    .report_valid (report_valid),
    .report_slot  (report_slot),
    .report_crc   (report_crc),
    .inject_crc   (cfg_inject_crc),
    .inject_used  (inject_used),
    .record_valid (record_valid),
    .record_slot  (record_slot),
    .write_valid  (header_write_valid),
    .write_addr   (header_write_addr),
    .write_data   (header_write_data)
  );

  commit_tracker u_commit (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cr_valid        (cr_valid),
    .cr_slot         (cr_slot),
    .cr_crc          (cr_crc),
    .report_valid    (report_valid),
    .report_slot     (report_slot),
    .report_crc      (report_crc),
    .sector_valid    (sector_valid),
    .record_valid    (record_valid),
    .record_slot     (record_slot),
    .end_valid       (end_valid),
    .end_discard     (end_discard),
    .end_first       (end_first),
    .end_slots       (end_slots),
    .end_last_slot   (end_last_slot),
    .end_tag         (end_tag),
    .end_seq         (end_seq),
    .end_entry       (end_entry),
    .commit_room     (commit_room),
    .read_waiting    (log_read_waiting),
    .log_write_valid (log_write_valid),
    .log_write_addr  (log_write_addr),
    .log_write_data  (log_write_data),
    .log_count       (log_count),
    .ix_commit_valid (ix_commit_valid),
    .ix_commit_entry (ix_commit_entry),
    .ix_commit_seq   (ix_commit_seq),
    .ev_commit       (ev_commit)
  );

  // HEADER SRAM AND COMMIT LOG
  logic         drain_header_req;
  logic [7:0]   drain_header_addr;
  logic         drain_header_gnt;
  logic         drain_header_valid;
  logic         drain_log_req;
  logic [7:0]   drain_log_addr;
  logic         drain_log_gnt;
  logic         drain_log_valid;
  logic         srv_hdr_req;
  logic [6:0]   srv_hdr_slot;
  logic         srv_hdr_gnt;
  logic         srv_hdr_valid;
  logic         mem_req;
  logic         mem_sel;
  logic [7:0]   mem_addr;
  logic         mem_header_gnt;
  logic         mem_header_valid;
  logic         mem_log_gnt;
  logic         mem_log_valid;
  logic [127:0] header_read_data;
  logic [63:0]  log_read_data;

  top_header_port u_header_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .write_valid    (header_write_valid),
    .write_addr     (header_write_addr),
    .write_data     (header_write_data),
    .drain_req      (drain_header_req),
    .drain_addr     (drain_header_addr),
    .drain_gnt      (drain_header_gnt),
    .drain_valid    (drain_header_valid),
    .serve_req      (srv_hdr_req),
    .serve_slot     (srv_hdr_slot),
    .serve_gnt      (srv_hdr_gnt),
    .serve_valid    (srv_hdr_valid),
    .register_req   (mem_req & ~mem_sel),
    .register_addr  (mem_addr),
    .register_gnt   (mem_header_gnt),
    .register_valid (mem_header_valid),
    .read_data      (header_read_data),
    .read_waiting   (header_read_waiting)
  );

  top_log_port u_log_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .write_valid    (log_write_valid),
    .write_addr     (log_write_addr),
    .write_data     (log_write_data),
    .drain_req      (drain_log_req),
    .drain_addr     (drain_log_addr),
    .drain_gnt      (drain_log_gnt),
    .drain_valid    (drain_log_valid),
    .register_req   (mem_req & mem_sel),
    .register_addr  (mem_addr),
    .register_gnt   (mem_log_gnt),
    .register_valid (mem_log_valid),
    .read_data      (log_read_data),
    .read_waiting   (log_read_waiting)
  );

  logic         mem_gnt;
  logic         mem_valid;
  logic [127:0] mem_data;

  assign mem_gnt   = mem_header_gnt | mem_log_gnt;
  assign mem_valid = mem_header_valid | mem_log_valid;
  assign mem_data  = mem_log_valid ? {64'd0, log_read_data} : header_read_data;

  // DRAIN
  logic        token_room;
  logic        token_valid;
  logic        token_skip;
  logic [47:0] token_lba;
  logic [15:0] token_tag;
  logic [31:0] token_crc;
  logic [6:0]  token_slot;
  logic [6:0]  token_span;
  logic        token_end;
  logic [6:0]  token_count;
  logic [4:0]  token_entry;
  logic [7:0]  token_seq;

  drain_reader u_drain_reader (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .log_count    (log_count),
    .token_room   (token_room),
    .log_req      (drain_log_req),
    .log_addr     (drain_log_addr),
    .log_gnt      (drain_log_gnt),
    .log_valid    (drain_log_valid),
    .log_data     (log_read_data),
    .header_req   (drain_header_req),
    .header_addr  (drain_header_addr),
    .header_gnt   (drain_header_gnt),
    .header_valid (drain_header_valid),
    .header_data  (header_read_data),
    .token_valid  (token_valid),
    .token_skip   (token_skip),
    .token_lba    (token_lba),
    .token_tag    (token_tag),
    .token_crc    (token_crc),
    .token_slot   (token_slot),
    .token_span   (token_span),
    .token_end    (token_end),
    .token_count  (token_count),
    .token_entry  (token_entry),
    .token_seq    (token_seq)
  );

  logic [3:0]  drain_req;
  logic [4:0]  drain_slot;
  logic [3:0]  drain_ready;
  logic        ix_drain_end;
  logic [4:0]  ix_drain_entry;
  logic [7:0]  ix_drain_seq;
  logic [5:0]  ix_drain_first_block;
  logic [5:0]  ix_drain_last_block;
  logic        ix_discard_valid;
  logic [4:0]  ix_discard_entry;
  logic [7:0]  ix_discard_seq;
  logic [5:0]  ix_discard_first_block;
  logic [5:0]  ix_discard_last_block;

  drain_engine u_drain (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .drain_enable           (cfg_drain_enable),
    .token_valid            (token_valid),
    .token_skip             (token_skip),
    .token_lba              (token_lba),
    .token_tag              (token_tag),
    .token_crc              (token_crc),
    .token_slot             (token_slot),
    .token_span             (token_span),
    .token_end              (token_end),
    .token_count            (token_count),
    .token_entry            (token_entry),
    .token_seq              (token_seq),
    .token_room             (token_room),
    .discard_valid          (end_valid & end_discard),
    .discard_entry          (end_entry),
    .discard_seq            (end_seq),
    .discard_lba            (start_lba),
    .discard_count          (start_count),
    .discard_room           (discard_room),
    .drain_req              (drain_req),
    .drain_slot             (drain_slot),
    .drain_ready            (drain_ready),
    .rd_credit              (rd_credit),
    .rt_valid               (rt_valid),
    .rt_stream              (rt_stream),
    .rt_last                (rt_last),
    .rt_data                (rt_data),
    .rt_crc                 (rt_crc),
    .dr_data                (dr_data),
    .dr_valid               (dr_valid),
    .dr_last                (dr_last),
    .dr_end                 (dr_end),
    .dr_tag                 (dr_tag),
    .dr_lba                 (dr_lba),
    .dr_error               (dr_error),
    .dr_ready               (dr_ready),
    .sent                   (drain_sent),
    .skip_valid             (drain_skip),
    .skip_slots             (drain_skip_slots),
    .ix_drain_end           (ix_drain_end),
    .ix_drain_entry         (ix_drain_entry),
    .ix_drain_seq           (ix_drain_seq),
    .ix_drain_first_block   (ix_drain_first_block),
    .ix_drain_last_block    (ix_drain_last_block),
    .ix_discard_valid       (ix_discard_valid),
    .ix_discard_entry       (ix_discard_entry),
    .ix_discard_seq         (ix_discard_seq),
    .ix_discard_first_block (ix_discard_first_block),
    .ix_discard_last_block  (ix_discard_last_block),
    .ev_sector_drained      (ev_sector_drained),
    .ev_drain_crc_error     (ev_drain_crc_error)
  );

  // BANK READ REQUESTS
  logic       srv_rd_valid;
  logic [1:0] srv_rd_bank;
  logic [4:0] srv_rd_slot;
  logic       srv_rd_ready;

  bank_request_mux u_request_mux (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .drain_req    (drain_req),
    .drain_slot   (drain_slot),
    .drain_ready  (drain_ready),
    .srv_rd_valid (srv_rd_valid),
    .srv_rd_bank  (srv_rd_bank),
    .srv_rd_slot  (srv_rd_slot),
    .srv_rd_ready (srv_rd_ready),
    .rd_ready     (rd_ready),
    .rd_valid     (rd_valid),
    .rd_stream    (rd_stream),
    .rd_slot      (rd_slot)
  );

  // INDEX AND READ PORT
  journal_query #(
    .INDEX_ENTRIES (INDEX_ENTRIES)
  ) u_query (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .rq_valid               (rq_valid),
    .rq_id                  (rq_id),
    .rq_lba                 (rq_lba),
    .rq_count               (rq_count),
    .rs_valid               (rs_valid),
    .rs_id                  (rs_id),
    .rs_code                (rs_code),
    .rs_lba                 (rs_lba),
    .rs_count               (rs_count),
    .rs_data_valid          (rs_data_valid),
    .rs_data                (rs_data),
    .rs_data_last           (rs_data_last),
    .rs_data_error          (rs_data_error),
    .rs_data_id             (rs_data_id),
    .ix_alloc_valid         (start_valid),
    .ix_alloc_lba           (start_lba),
    .ix_alloc_count         (start_count),
    .ix_alloc_slot          (start_slot),
    .ix_alloc_seq           (start_seq),
    .ix_alloc_entry         (alloc_entry),
    .ix_commit_valid        (ix_commit_valid),
    .ix_commit_entry        (ix_commit_entry),
    .ix_commit_seq          (ix_commit_seq),
    .ix_sent                (drain_sent),
    .ix_drain_end           (ix_drain_end),
    .ix_drain_entry         (ix_drain_entry),
    .ix_drain_seq           (ix_drain_seq),
    .ix_drain_first_block   (ix_drain_first_block),
    .ix_drain_last_block    (ix_drain_last_block),
    .ix_discard_valid       (ix_discard_valid),
    .ix_discard_entry       (ix_discard_entry),
    .ix_discard_seq         (ix_discard_seq),
    .ix_discard_first_block (ix_discard_first_block),
    .ix_discard_last_block  (ix_discard_last_block),
    .ring_send_ptr          (ring_send),
    .srv_hold_valid         (srv_hold_valid),
    .srv_hold_slot          (srv_hold_slot),
    .srv_rd_valid           (srv_rd_valid),
    .srv_rd_bank            (srv_rd_bank),
    .srv_rd_slot            (srv_rd_slot),
    .srv_rd_ready           (srv_rd_ready),
    .srv_hdr_req            (srv_hdr_req),
    .srv_hdr_slot           (srv_hdr_slot),
    .srv_hdr_gnt            (srv_hdr_gnt),
    .srv_hdr_valid          (srv_hdr_valid),
    .srv_hdr_crc            (header_read_data[31:0]),
    .rt_valid               (rt_valid),
    .rt_stream              (rt_stream),
    .rt_last                (rt_last),
    .rt_data                (rt_data),
    .rt_crc                 (rt_crc),
    .ev_query               (ev_query),
    .ev_answer_serve        (ev_answer_serve),
    .ev_answer_stall        (ev_answer_stall),
    .ev_answer_miss         (ev_answer_miss),
    .ev_sector_served       (ev_sector_served),
    .ev_serve_crc_error     (ev_serve_crc_error),
    .st_index_valid         (st_index_valid),
    .st_serve_queued        (st_serve_queued),
    .st_overflow_nonzero    (st_overflow_nonzero)
  );

  // REGISTERS
  logic        acc_valid;
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        core_irq;

  register_bridge u_bridge (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata),
    .core_irq   (core_irq)
  );

  journal_registers u_registers (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .acc_valid           (acc_valid),
    .acc_write           (acc_write),
    .acc_addr            (acc_addr),
    .acc_wdata           (acc_wdata),
    .acc_done            (acc_done),
    .acc_rdata           (acc_rdata),
    .cfg_ingress_enable  (cfg_ingress_enable),
    .cfg_drain_enable    (cfg_drain_enable),
    .cfg_inject_crc      (cfg_inject_crc),
    .inject_used         (inject_used),
    .ev_framing_error    (ev_framing_error),
    .ev_count_error      (ev_count_error),
    .ev_drain_crc_error  (ev_drain_crc_error),
    .ev_serve_crc_error  (ev_serve_crc_error),
    .ev_commit           (ev_commit),
    .ev_discard          (ev_discard),
    .ev_sector_drained   (ev_sector_drained),
    .ev_query            (ev_query),
    .ev_answer_serve     (ev_answer_serve),
    .ev_answer_stall     (ev_answer_stall),
    .ev_answer_miss      (ev_answer_miss),
    .ev_sector_served    (ev_sector_served),
    .st_ring_used        (st_ring_used),
    .st_index_valid      (st_index_valid),
    .st_serve_queued     (st_serve_queued),
    .st_overflow_nonzero (st_overflow_nonzero),
    .mem_req             (mem_req),
    .mem_sel             (mem_sel),
    .mem_addr            (mem_addr),
    .mem_gnt             (mem_gnt),
    .mem_valid           (mem_valid),
    .mem_data            (mem_data),
    .core_irq            (core_irq)
  );

  // BANKS
  journal_bank u_bank0 (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:0]),
    .scan_out  (scan_out[7:0]),
    .wr_valid  (bank_wr_valid[0]),
    .wr_slot   (bank_wr_slot),
    .wr_beat   (bank_wr_beat),
    .wr_data   (bank_wr_data),
    .cr_valid  (cr_valid[0]),
    .cr_slot   (cr_slot[4:0]),
    .cr_crc    (cr_crc[31:0]),
    .rd_valid  (rd_valid[0]),
    .rd_stream (rd_stream[0]),
    .rd_slot   (rd_slot[4:0]),
    .rd_ready  (rd_ready[1:0]),
    .rd_credit (rd_credit[0]),
    .rt_valid  (rt_valid[0]),
    .rt_stream (rt_stream[0]),
    .rt_last   (rt_last[0]),
    .rt_data   (rt_data[255:0]),
    .rt_crc    (rt_crc[31:0])
  );

  journal_bank u_bank1 (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:8]),
    .scan_out  (scan_out[15:8]),
    .wr_valid  (bank_wr_valid[1]),
    .wr_slot   (bank_wr_slot),
    .wr_beat   (bank_wr_beat),
    .wr_data   (bank_wr_data),
    .cr_valid  (cr_valid[1]),
    .cr_slot   (cr_slot[9:5]),
    .cr_crc    (cr_crc[63:32]),
    .rd_valid  (rd_valid[1]),
    .rd_stream (rd_stream[1]),
    .rd_slot   (rd_slot[9:5]),
    .rd_ready  (rd_ready[3:2]),
    .rd_credit (rd_credit[1]),
    .rt_valid  (rt_valid[1]),
    .rt_stream (rt_stream[1]),
    .rt_last   (rt_last[1]),
    .rt_data   (rt_data[511:256]),
    .rt_crc    (rt_crc[63:32])
  );

  journal_bank u_bank2 (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:16]),
    .scan_out  (scan_out[23:16]),
    .wr_valid  (bank_wr_valid[2]),
    .wr_slot   (bank_wr_slot),
    .wr_beat   (bank_wr_beat),
    .wr_data   (bank_wr_data),
    .cr_valid  (cr_valid[2]),
    .cr_slot   (cr_slot[14:10]),
    .cr_crc    (cr_crc[95:64]),
    .rd_valid  (rd_valid[2]),
    .rd_stream (rd_stream[2]),
    .rd_slot   (rd_slot[14:10]),
    .rd_ready  (rd_ready[5:4]),
    .rd_credit (rd_credit[2]),
    .rt_valid  (rt_valid[2]),
    .rt_stream (rt_stream[2]),
    .rt_last   (rt_last[2]),
    .rt_data   (rt_data[767:512]),
    .rt_crc    (rt_crc[95:64])
  );

  journal_bank u_bank3 (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:24]),
    .scan_out  (scan_out[31:24]),
    .wr_valid  (bank_wr_valid[3]),
    .wr_slot   (bank_wr_slot),
    .wr_beat   (bank_wr_beat),
    .wr_data   (bank_wr_data),
    .cr_valid  (cr_valid[3]),
    .cr_slot   (cr_slot[19:15]),
    .cr_crc    (cr_crc[127:96]),
    .rd_valid  (rd_valid[3]),
    .rd_stream (rd_stream[3]),
    .rd_slot   (rd_slot[19:15]),
    .rd_ready  (rd_ready[7:6]),
    .rd_credit (rd_credit[3]),
    .rt_valid  (rt_valid[3]),
    .rt_stream (rt_stream[3]),
    .rt_last   (rt_last[3]),
    .rt_data   (rt_data[1023:768]),
    .rt_crc    (rt_crc[127:96])
  );

endmodule
