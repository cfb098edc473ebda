// Serve engine reading one sector at a time: stored CRC, bank read, data mux and CRC compare.
module serve_engine (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           head_valid,
  input  logic [7:0]     head_id,
  input  logic [7:0]     head_slot,
  output logic           take,
  output logic           sector_done,

  output logic           srv_hdr_req,
  output logic [6:0]     srv_hdr_slot,
  input  logic           srv_hdr_gnt,
  input  logic           srv_hdr_valid,
  input  logic [31:0]    srv_hdr_crc,

  output logic           srv_rd_valid,
  output logic [1:0]     srv_rd_bank,
  output logic [4:0]     srv_rd_slot,
  input  logic           srv_rd_ready,

  input  logic [3:0]     rt_valid,
  input  logic [3:0]     rt_stream,
  input  logic [3:0]     rt_last,
  input  logic [1023:0]  rt_data,
  input  logic [127:0]   rt_crc,

  output logic           rs_data_valid,
  output logic [255:0]   rs_data,
  output logic           rs_data_last,
  output logic           rs_data_error,
  output logic [7:0]     rs_data_id,
  output logic           ev_sector_served,
  output logic           ev_serve_crc_error,

  output logic           next_valid,
  output logic [7:0]     next_slot,
  output logic           active_valid,
  output logic [7:0]     active_slot
);

  logic [7:0]   next_id;
  logic [31:0]  next_crc;
  logic         next_crc_ready;
  logic [7:0]   active_id;
  logic [31:0]  active_crc;
  logic [3:0]   active_bank;
  logic         move;
  logic [3:0]   beat_select;
  logic         beat;
  logic         beat_last;
  logic [255:0] beat_data;
  logic [31:0]  beat_crc;
  logic         crc_error;

  // NEXT SECTOR
  // The stored CRC of the next sector is fetched while the active one streams.
  // The next sector moves up one cycle after the active one ends, which keeps
  // the return beats from the banks off the queue logic.
  assign move = next_valid && next_crc_ready && !active_valid;
  assign take = head_valid && (!next_valid || move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_crc_ready <= 1'b0;
      srv_hdr_req <= 1'b0;
    end else begin
      if (take) begin
        next_valid <= 1'b1;
      end else if (move) begin
        next_valid <= 1'b0;
      end
      if (take) begin
        next_crc_ready <= 1'b0;
      end else if (srv_hdr_valid) begin
        next_crc_ready <= 1'b1;
      end
      if (take) begin
        srv_hdr_req <= 1'b1;
      end else if (srv_hdr_gnt) begin
        srv_hdr_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      next_id <= head_id;
      next_slot <= head_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (srv_hdr_valid) begin
      next_crc <= srv_hdr_crc;
    end
  end

  assign srv_hdr_slot = next_slot[6:0];

  // ACTIVE SECTOR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_bank <= 4'd0;
      srv_rd_valid <= 1'b0;
    end else begin
      if (move) begin
        active_valid <= 1'b1;
        active_bank <= 4'd1 << next_slot[1:0];
      end else if (sector_done) begin
        active_valid <= 1'b0;
        active_bank <= 4'd0;
      end
      if (move) begin
        srv_rd_valid <= 1'b1;
      end else if (srv_rd_ready) begin
        srv_rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      active_id <= next_id;
      active_slot <= next_slot;
      active_crc <= next_crc;
    end
  end

  assign srv_rd_bank = active_slot[1:0];
  assign srv_rd_slot = active_slot[6:2];

  // RETURN BEATS
  // Only one serve sector is in flight, so a serve beat comes from the active bank alone.
  assign beat_select = active_bank & rt_valid & rt_stream;
  assign beat = |beat_select;
  assign beat_last = |(beat_select & rt_last);
  assign sector_done = beat && beat_last;

  // The data mux is steered by the active bank alone, a register.
  always_comb begin
    beat_data = 256'd0;
    beat_crc = 32'd0;
    for (int b = 0; b < 4; b++) begin
      beat_data = beat_data | ({256{active_bank[b]}} & rt_data[256*b +: 256]);
      beat_crc = beat_crc | ({32{active_bank[b]}} & rt_crc[32*b +: 32]);
    end
  end

  assign crc_error = sector_done && (beat_crc != active_crc);

  // SERVE DATA PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_data_valid <= 1'b0;
      rs_data_last <= 1'b0;
      rs_data_error <= 1'b0;
      ev_sector_served <= 1'b0;
      ev_serve_crc_error <= 1'b0;
    end else begin
      rs_data_valid <= beat;
      rs_data_last <= sector_done;
      rs_data_error <= crc_error;
      ev_sector_served <= sector_done;
      ev_serve_crc_error <= crc_error;
    end
  end

  // Data and id load every cycle, qualified by rs_data_valid.
  always_ff @(posedge clk) begin
    rs_data <= beat_data;
    rs_data_id <= active_id;
  end

endmodule
