// Drain token queue, bank requests and credits, CRC compare and drain port registers.
module drain_engine #(
  parameter int FIFO_DEPTH  = 9,
  parameter int TOKEN_DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          drain_enable,

  // token write from the reader
  input  logic          token_valid,
  input  logic          token_skip,
  input  logic [47:0]   token_lba,
  input  logic [15:0]   token_tag,
  input  logic [31:0]   token_crc,
  input  logic [6:0]    token_slot,
  input  logic [6:0]    token_span,
  input  logic          token_end,
  input  logic [6:0]    token_count,
  input  logic [4:0]    token_entry,
  input  logic [7:0]    token_seq,
  output logic          token_room,

  // bank requests and credits
  output logic [3:0]    drain_req,
  output logic [4:0]    drain_slot,
  input  logic [3:0]    drain_ready,
  output logic [3:0]    rd_credit,

  // bank returns
  input  logic [3:0]    rt_valid,
  input  logic [3:0]    rt_stream,
  input  logic [3:0]    rt_last,
  input  logic [1023:0] rt_data,
  input  logic [127:0]  rt_crc,

  // drain port
  output logic [255:0]  dr_data,
  output logic          dr_valid,
  output logic          dr_last,
  output logic          dr_end,
  output logic [15:0]   dr_tag,
  output logic [47:0]   dr_lba,
  output logic          dr_error,
  input  logic          dr_ready,

  // discarded command from ingress
  input  logic          discard_valid,
  input  logic [4:0]    discard_entry,
  input  logic [7:0]    discard_seq,
  input  logic [47:0]   discard_lba,
  input  logic [6:0]    discard_count,
  output logic          discard_room,

  // ring
  output logic          sent,
  output logic          skip_valid,
  output logic [6:0]    skip_slots,

  // index
  output logic          ix_drain_end,            // the sector on the port ends its command
  output logic [4:0]    ix_drain_entry,
  output logic [7:0]    ix_drain_seq,
  output logic [5:0]    ix_drain_first_block,
  output logic [5:0]    ix_drain_last_block,
  output logic          ix_discard_valid,
  output logic [4:0]    ix_discard_entry,
  output logic [7:0]    ix_discard_seq,
  output logic [5:0]    ix_discard_first_block,
  output logic [5:0]    ix_discard_last_block,

  output logic          ev_sector_drained,
  output logic          ev_drain_crc_error
);

  localparam int INDEX_BITS = $clog2(TOKEN_DEPTH);
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);

  typedef struct packed {
    logic        skip;
    logic [47:0] lba;
    logic [15:0] tag;
    logic [31:0] crc;
    logic [6:0]  slot;
    logic [6:0]  span;
    logic        last;       // last sector of its command
    logic [6:0]  count;
    logic [4:0]  entry;
    logic [7:0]  seq;
  } token_t;

  // TOKEN QUEUE
  // Five pointers walk the queue in order: write, request, credit, receive and port.
  token_t                 token [TOKEN_DEPTH];
  logic [TOKEN_DEPTH-1:0] token_clk;
  logic [INDEX_BITS:0]    write_ptr;
  logic [INDEX_BITS:0]    request_ptr;
  logic [INDEX_BITS:0]    credit_ptr;
  logic [INDEX_BITS:0]    receive_ptr;
  logic [INDEX_BITS:0]    port_ptr;
  logic [INDEX_BITS:0]    token_used;

  for (genvar i = 0; i < TOKEN_DEPTH; i++) begin : g_token
    token_t word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (token_valid & (write_ptr[INDEX_BITS-1:0] == INDEX_BITS'(i))),
      .force_on  (~rst_n),
      .scan_en   (scan_en),
      .gated_clk (token_clk[i])
    );

    always_ff @(posedge token_clk[i]) begin
      word <= '{skip:  token_skip,
                lba:   token_lba,
                tag:   token_tag,
                crc:   token_crc,
                slot:  token_slot,
                span:  token_span,
                last:  token_end,
                count: token_count,
                entry: token_entry,
                seq:   token_seq};
    end

    assign token[i] = word;
  end

  assign token_used = write_ptr - port_ptr;
  assign token_room = token_used < (INDEX_BITS+1)'(TOKEN_DEPTH);

  token_t request_token;
  token_t credit_token;
  token_t receive_token;
  token_t port_token;

  assign request_token = token[request_ptr[INDEX_BITS-1:0]];
  assign credit_token  = token[credit_ptr[INDEX_BITS-1:0]];
  assign receive_token = token[receive_ptr[INDEX_BITS-1:0]];
  assign port_token    = token[port_ptr[INDEX_BITS-1:0]];

  // SECTOR REQUEST
  logic request_has;
  logic request_advance;

  assign request_has     = (request_ptr != write_ptr);
  assign request_advance = request_has & (request_token.skip | drain_ready[request_token.slot[1:0]]);
  assign drain_slot      = request_token.slot[6:2];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      drain_req[b] = request_has & ~request_token.skip & drain_ready[b]
                   & (request_token.slot[1:0] == 2'(b));
    end
  end

  // CREDIT
  // A credit is given only against a reserved FIFO entry, and only for a sector
  // whose request left in an earlier cycle.
  logic                  credit_has;
  logic                  credit_go;
  logic                  credit_advance;
  logic [3:0]            credit_beat;
  logic [COUNT_BITS-1:0] reserved;
  logic                  fifo_pop;

  assign credit_has     = (credit_ptr != request_ptr);
  assign credit_go      = credit_has & ~credit_token.skip & (reserved < COUNT_BITS'(FIFO_DEPTH));
  assign credit_advance = credit_has & (credit_token.skip | (credit_go & (credit_beat == 4'd15)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_credit   <= 4'd0;
      credit_beat <= 4'd0;
      reserved    <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        rd_credit[b] <= credit_go & (credit_token.slot[1:0] == 2'(b));
      end
      if (credit_go) begin
        credit_beat <= credit_beat + 4'd1;
      end
      reserved <= reserved + COUNT_BITS'(credit_go) - COUNT_BITS'(fifo_pop);
    end
  end

  // RECEIVE AND CRC COMPARE
  // Credits leave one at a time in beat order, so drain beats return in order,
  // at most one per cycle over the four banks.
  logic [3:0]   arrive;
  logic         arrive_any;
  logic         arrive_last;
  logic [255:0] arrive_data;
  logic [31:0]  arrive_crc;
  logic         arrive_error;
  logic         receive_advance;

  always_comb begin
    arrive_any  = 1'b0;
    arrive_last = 1'b0;
    arrive_data = '0;
    arrive_crc  = '0;
    for (int b = 0; b < 4; b++) begin
      arrive[b]   = rt_valid[b] & ~rt_stream[b];
      arrive_any  = arrive_any | arrive[b];
      arrive_last = arrive_last | (arrive[b] & rt_last[b]);
      arrive_data = arrive_data | ({256{arrive[b]}} & rt_data[256*b +: 256]);
      arrive_crc  = arrive_crc | ({32{arrive[b]}} & rt_crc[32*b +: 32]);
    end
  end

  assign arrive_error    = arrive_last & (arrive_crc != receive_token.crc);
  assign receive_advance = (arrive_any & arrive_last)
                         | ((receive_ptr != credit_ptr) & receive_token.skip);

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

  arrive_single : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_mark !== 8'hA5 || reset_left !== 1'b1) $onehot0(arrive));

  // FIFO
  logic         fifo_valid;
  logic [257:0] fifo_head;

  drain_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (258)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (arrive_any),
    .write_data  ({arrive_error, arrive_last, arrive_data}),
    .head_valid  (fifo_valid),
    .head_data   (fifo_head),
    .pop         (fifo_pop)
  );

  // PORT
  logic        sector_open;     // a sector has begun on the port
  logic        load;
  logic        skip_now;
  logic        out_last_sector;
  logic [4:0]  out_entry;
  logic [7:0]  out_seq;
  logic [11:0] out_first_sector_low;
  logic [5:0]  out_first_block;
  logic [5:0]  out_last_block;
  logic        data_clk;

  assign load     = fifo_valid & (~dr_valid | dr_ready) & ~port_token.skip
                  & (sector_open | drain_enable);
  assign fifo_pop = load;
  assign skip_now = (port_ptr != receive_ptr) & port_token.skip & ~dr_valid;
  assign sent     = dr_valid & dr_ready & dr_last;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load),
    .force_on  (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    dr_data <= fifo_head[255:0];
  end

  // The flags of the port are reset so that no control output is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_last  <= 1'b0;
      dr_error <= 1'b0;
      dr_end   <= 1'b0;
    end else if (load) begin
      dr_last  <= fifo_head[256];
      dr_error <= fifo_head[257] & fifo_head[256];
      dr_end   <= fifo_head[256] & port_token.last;
    end
  end

  // The index needs only the block range of the command, so twelve low bits give its first sector.
  assign out_first_sector_low = port_token.lba[11:0] - {5'd0, port_token.count} + 12'd1;

  always_ff @(posedge clk) begin
    if (load) begin
      dr_tag          <= port_token.tag;
      dr_lba          <= port_token.lba;
      out_last_sector <= port_token.last;
      out_entry       <= port_token.entry;
      out_seq         <= port_token.seq;
      out_first_block <= out_first_sector_low[11:6];
      out_last_block  <= port_token.lba[11:6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_valid    <= 1'b0;
      sector_open <= 1'b0;
    end else begin
      if (load) begin
        dr_valid    <= 1'b1;
        sector_open <= ~fifo_head[256];
      end else if (dr_ready) begin
        dr_valid <= 1'b0;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      request_ptr <= '0;
      credit_ptr  <= '0;
      receive_ptr <= '0;
      port_ptr    <= '0;
    end else begin
      if (token_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (request_advance) begin
        request_ptr <= request_ptr + 1'b1;
      end
      if (credit_advance) begin
        credit_ptr <= credit_ptr + 1'b1;
      end
      if (receive_advance) begin
        receive_ptr <= receive_ptr + 1'b1;
      end
      if ((load && fifo_head[256]) || skip_now) begin
        port_ptr <= port_ptr + 1'b1;
      end
    end
  end

  // RING AND INDEX
  assign skip_valid      = skip_now;
  assign skip_slots      = port_token.span;

  assign ix_drain_end         = out_last_sector;
  assign ix_drain_entry       = out_entry;
  assign ix_drain_seq         = out_seq;
  assign ix_drain_first_block = out_first_block;
  assign ix_drain_last_block  = out_last_block;

  // DISCARD DONE
  // A discarded command leaves the index as soon as ingress reports it. A command
  // finishing on the port takes the done port first, and the discard then waits
  // here. Finishes are at least 16 cycles apart, so one register is enough as
  // long as ingress holds back a discard while another waits.
  logic        drain_done;
  logic        held_valid;
  logic        discard_store;
  logic [11:0] discard_last_sector_low;
  logic [4:0]  held_entry;
  logic [7:0]  held_seq;
  logic [5:0]  held_first_block;
  logic [5:0]  held_last_block;

  assign drain_done    = sent & out_last_sector;
  assign discard_store = discard_valid & (drain_done | held_valid);
  assign discard_room  = ~(held_valid & discard_valid);
  assign discard_last_sector_low = discard_lba[11:0] + {5'd0, discard_count} - 12'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= discard_store | (held_valid & drain_done);
    end
  end

  always_ff @(posedge clk) begin
    if (discard_store) begin
      held_entry       <= discard_entry;
      held_seq         <= discard_seq;
      held_first_block <= discard_lba[11:6];
      held_last_block  <= discard_last_sector_low[11:6];
    end
  end

  discard_single : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_mark !== 8'hA5 || reset_left !== 1'b1)
    !(discard_valid && held_valid && drain_done));

  // The index applies the drain done when a last sector is sent and the discard
  // done otherwise, so dr_ready selects between two updates prepared in advance.
  assign ix_discard_valid       = held_valid | discard_valid;
  assign ix_discard_entry       = held_valid ? held_entry       : discard_entry;
  assign ix_discard_seq         = held_valid ? held_seq         : discard_seq;
  assign ix_discard_first_block = held_valid ? held_first_block : discard_lba[11:6];
  assign ix_discard_last_block  = held_valid ? held_last_block  : discard_last_sector_low[11:6];

  // Counters take the events a cycle late to keep dr_ready off their adders.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_sector_drained  <= 1'b0;
      ev_drain_crc_error <= 1'b0;
    end else begin
      ev_sector_drained  <= sent;
      ev_drain_crc_error <= sent & dr_error;
    end
  end

endmodule
