// Ingress framing check, slot allocation and write-bus registers.
module ingress_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // skid head
  input  logic         head_valid,
  input  logic [255:0] head_data,
  input  logic         head_last,
  input  logic [15:0]  head_tag,
  input  logic [47:0]  head_lba,
  input  logic [6:0]   head_count,
  output logic         head_pop,

  // ring
  input  logic [7:0]   ring_head,
  input  logic         ring_full,
  output logic         slot_take,

  // room downstream
  input  logic         header_room,     // no sector record waits for the header SRAM
  input  logic         commit_room,     // commit queue can take two more descriptors
  input  logic         discard_room,    // no discard waits for the index

  // bank write bus
  output logic [3:0]   wr_valid,
  output logic [4:0]   wr_slot,
  output logic [3:0]   wr_beat,
  output logic [255:0] wr_data,

  // command start (index entry and command header), fields held until the next start
  output logic         start_valid,
  output logic [47:0]  start_lba,
  output logic [6:0]   start_count,
  output logic [15:0]  start_tag,
  output logic [7:0]   start_slot,
  output logic [7:0]   start_seq,
  input  logic [4:0]   alloc_entry,

  // command end (commit descriptor)
  output logic         end_valid,
  output logic         end_discard,
  output logic [7:0]   end_first,
  output logic [6:0]   end_slots,
  output logic [6:0]   end_last_slot,
  output logic [15:0]  end_tag,
  output logic [7:0]   end_seq,
  output logic [4:0]   end_entry,

  // completed sector, fields held until the next one
  output logic         sector_valid,
  output logic [6:0]   sector_slot,
  output logic [47:0]  sector_lba,
  output logic [15:0]  sector_tag,
  output logic [7:0]   sector_seq,

  // events
  output logic         ev_framing_error,
  output logic         ev_count_error,
  output logic         ev_discard
);

  // COMMAND STATE
  logic        expect_first;    // next beat opens a command
  logic        dropping;        // beats are dropped up to in_tlast
  logic [3:0]  beat_index;
  logic [5:0]  sector_index;
  logic [6:0]  command_count;
  logic [47:0] command_lba;     // LBA of the current sector
  logic [15:0] command_tag;
  logic [7:0]  command_first;
  logic [7:0]  command_seq;
  logic [6:0]  current_slot;
  logic [7:0]  next_seq;
  logic [4:0]  command_entry;
  logic        end_opened;      // descriptor belongs to a command opened in the same beat

  // BEAT CLASSIFICATION
  logic       count_legal;
  logic       opens_good;
  logic       opens_bad;
  logic       writes;
  logic [3:0] beat;
  logic [5:0] sector;
  logic       needs_slot;
  logic       final_beat;
  logic       early;
  logic       late;
  logic       closes;
  logic       stall;
  logic [6:0] slot;

  assign count_legal = (head_count != 7'd0) && (head_count <= 7'd64);
  assign opens_good  = expect_first & count_legal;
  assign opens_bad   = expect_first & ~count_legal;
  assign writes      = opens_good | (~expect_first & ~dropping);
  assign beat        = expect_first ? 4'd0 : beat_index;
  assign sector      = expect_first ? 6'd0 : sector_index;
  assign needs_slot  = writes & (beat == 4'd0);
  // A first beat is never the sixteenth, so the last beat is found from the command registers alone.
  assign final_beat  = writes & ~expect_first & (beat_index == 4'd15) & ({1'b0, sector_index} == command_count - 7'd1);
  assign early       = writes & head_last & ~final_beat;
  assign late        = final_beat & ~head_last;
  assign closes      = writes & (head_last | final_beat);
  assign slot        = needs_slot ? ring_head[6:0] : current_slot;

  assign stall = (needs_slot & ring_full)
               | (opens_good & ~header_room)
               | (closes & ~commit_room)
               | ((early | late) & ~discard_room);

  assign head_pop  = head_valid & ~stall;
  assign slot_take = head_pop & needs_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
      dropping     <= 1'b0;
      beat_index   <= 4'd0;
      sector_index <= 6'd0;
      next_seq     <= 8'd0;
    end else if (head_pop) begin
      if (opens_good) begin
        next_seq <= next_seq + 8'd1;
      end

      if (writes) begin
        beat_index <= beat + 4'd1;
        if (beat == 4'd15) begin
          sector_index <= sector + 6'd1;
        end else begin
          sector_index <= sector;
        end
      end

      if (opens_bad) begin
        expect_first <= head_last;
        dropping     <= ~head_last;
      end else if (dropping) begin
        expect_first <= head_last;
        dropping     <= ~head_last;
      end else if (late) begin
        expect_first <= 1'b0;
        dropping     <= 1'b1;
      end else if (closes) begin
        expect_first <= 1'b1;
      end else begin
        expect_first <= 1'b0;
      end
    end
  end

  // command fields, valid while a command is open
  always_ff @(posedge clk) begin
    if (head_pop) begin
      if (opens_good) begin
        command_count <= head_count;
        command_lba   <= head_lba;
        command_tag   <= head_tag;
        command_first <= ring_head;
        command_seq   <= next_seq;
      end else if (writes && beat == 4'd15) begin
        command_lba <= command_lba + 48'd1;
      end
      if (needs_slot) begin
        current_slot <= ring_head[6:0];
      end
    end
  end

  // WRITE BUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        wr_valid[b] <= head_pop & writes & (slot[1:0] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_slot <= slot[6:2];
    wr_beat <= beat;
    wr_data <= head_data;
  end

  // START, END AND SECTOR EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid      <= 1'b0;
      end_valid        <= 1'b0;
      sector_valid     <= 1'b0;
      ev_framing_error <= 1'b0;
      ev_count_error   <= 1'b0;
      ev_discard       <= 1'b0;
    end else begin
      start_valid      <= head_pop & opens_good;
      end_valid        <= head_pop & closes;
      sector_valid     <= head_pop & writes & (beat == 4'd15);
      ev_framing_error <= head_pop & (early | late);
      ev_count_error   <= head_pop & opens_bad;
      ev_discard       <= head_pop & (early | late | opens_bad);
    end
  end

  // A discarded command is always the last one opened, so the start fields
  // still give its original range when its end is reported.
  logic start_clk;

  clock_gate u_start_gate (
    .clk       (clk),
    .enable    (head_pop & opens_good),
    .force_on  (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_lba   <= head_lba;
    start_count <= head_count;
    start_tag   <= head_tag;
    start_slot  <= ring_head;
    start_seq   <= next_seq;
  end

  always_ff @(posedge clk) begin
    end_discard   <= early | late;
    end_first     <= opens_good ? ring_head : command_first;
    end_slots     <= {1'b0, sector} + 7'd1;
    end_last_slot <= slot;
    end_tag       <= opens_good ? head_tag : command_tag;
    end_seq       <= opens_good ? next_seq : command_seq;
    end_opened    <= opens_good;
  end

  // The bank reports a sector within a few cycles of its last beat, and the next
  // sector ends 16 beats later, so one set of fields is enough.
  logic sector_clk;

  clock_gate u_sector_gate (
    .clk       (clk),
    .enable    (head_pop & writes & (beat == 4'd15)),
    .force_on  (~rst_n),
    .scan_en   (scan_en),
    .gated_clk (sector_clk)
  );

  always_ff @(posedge sector_clk) begin
    sector_slot <= slot;
    sector_lba  <= command_lba;
    sector_tag  <= command_tag;
    sector_seq  <= command_seq;
  end

  // The index reports the entry of an allocation in the cycle of its start pulse.
  always_ff @(posedge clk) begin
    if (start_valid) begin
      command_entry <= alloc_entry;
    end
  end

  assign end_entry = end_opened ? alloc_entry : command_entry;

endmodule
