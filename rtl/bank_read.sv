// Read side of a bank: drain and serve streams, credit, read pipeline and return beats.
module bank_read (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         parity,
  input  logic         request_valid,
  input  logic         request_stream,
  input  logic [4:0]   request_slot,
  input  logic         credit_in,
  input  logic [255:0] way0_data,
  input  logic [255:0] way1_data,
  output logic         read_go,
  output logic [7:0]   read_address,
  output logic [1:0]   rd_ready,
  output logic         rt_valid,
  output logic         rt_stream,
  output logic         rt_last,
  output logic [255:0] rt_data,
  output logic [31:0]  rt_crc
);

  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;
  localparam int CREDIT_BITS = 8;

  logic                   read_way;
  logic [1:0]             stream_want;
  logic [1:0]             stream_grant;
  logic [4:0]             stream_slot [2];
  logic [3:0]             stream_beat [2];
  logic [CREDIT_BITS-1:0] credit;
  logic                   credit_available;
  logic                   drain_go;
  logic                   serve_go;
  logic                   read_stream;
  logic [3:0]             read_beat;
  logic [2:0]             stage_valid;
  logic                   stage_stream [3];
  logic [3:0]             stage_beat [3];
  logic [255:0]           beat_data;
  logic [31:0]            drain_crc;
  logic [31:0]            serve_crc;
  logic                   stage_first;
  logic [31:0]            state_selected;
  logic [31:0]            data_term;
  logic [31:0]            state_term;
  logic [31:0]            init_term;
  logic [31:0]            crc_next;
  logic                   return_clk;

  assign read_way = !parity;

  // STREAMS
  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    bank_stream u_stream (
      .clk       (clk),
      .reset     (reset),
      .push      (request_valid && (request_stream == 1'(stream))),
      .push_slot (request_slot),
      .read_way  (read_way),
      .grant     (stream_grant[stream]),
      .want      (stream_want[stream]),
      .slot      (stream_slot[stream]),
      .beat      (stream_beat[stream]),
      .ready     (rd_ready[stream])
    );
  end

  // DRAIN CREDIT
  // A credit is spent in the cycle after its input register takes it, before the
  // counter holds it. With rd_credit high in cycle t, the beat is on rt in cycle
  // t+5, or t+6 when the next beat lies in the other way.
  assign credit_available = (credit != '0) || credit_in;

  always_ff @(posedge clk) begin
    if (reset)
      credit <= '0;
    else
      credit <= credit + CREDIT_BITS'(credit_in) - CREDIT_BITS'(drain_go);
  end

  // CHECKS
  // Assertions are armed once a reset has been seen and then left for a full cycle. Gate-level runs
  // start from any state, and the reset synchronizer can then give a short low pulse ahead of the reset.
  logic [7:0] reset_mark;
  logic       reset_left;

  always_ff @(posedge clk) begin
    reset_left <= !reset;
    if (reset) begin
      reset_mark <= 8'hA5;
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_mark !== 8'hA5 || reset_left !== 1'b1) !(credit_in && !drain_go && (&credit)));

  // READ ARBITER
  assign drain_go = stream_want[0] && credit_available;
  assign serve_go = stream_want[1] && !drain_go;
  assign stream_grant = {serve_go, drain_go};

  assign read_go = drain_go || serve_go;
  assign read_stream = !drain_go;
  assign read_beat = drain_go ? stream_beat[0] : stream_beat[1];
  assign read_address = drain_go ? {stream_slot[0], stream_beat[0][3:1]} : {stream_slot[1], stream_beat[1][3:1]};

  // READ PIPELINE
  // Tag stages 0, 1 and 2 travel with the SRAM port registers, the macro read and
  // the wrapper register, so a beat read in cycle c is on rt in cycle c+4.
  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= 3'b000;
    else
      stage_valid <= {stage_valid[1:0], read_go};
  end

  always_ff @(posedge clk) begin
    stage_stream[0] <= read_stream;
    stage_beat[0] <= read_beat;
    stage_stream[1] <= stage_stream[0];
    stage_beat[1] <= stage_beat[0];
    stage_stream[2] <= stage_stream[1];
    stage_beat[2] <= stage_beat[1];
    stage_first <= (stage_beat[1] == 4'd0);
  end

  assign beat_data = stage_beat[2][0] ? way1_data : way0_data;

  // READ CRC
  // One data tree serves both streams since at most one beat returns per cycle.
  // The seed is chosen after the trees, as on the write side.
  assign state_selected = stage_stream[2] ? serve_crc : drain_crc;

  crc32c_256 u_data_term (
    .crc_in  (32'h0),
    .data    (beat_data),
    .crc_out (data_term)
  );

  crc32c_256 u_state_term (
    .crc_in  (state_selected),
    .data    (256'h0),
    .crc_out (state_term)
  );

  crc32c_256 u_init_term (
    .crc_in  (CRC_INIT),
    .data    (256'h0),
    .crc_out (init_term)
  );

  assign crc_next = data_term ^ (stage_first ? init_term : state_term);

  always_ff @(posedge clk) begin
    if (stage_valid[2] && !stage_stream[2])
      drain_crc <= crc_next;
    if (stage_valid[2] && stage_stream[2])
      serve_crc <= crc_next;
  end

  // RETURN REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      rt_valid <= 1'b0;
      rt_stream <= 1'b0;
      rt_last <= 1'b0;
    end else begin
      rt_valid <= stage_valid[2];
      rt_last <= stage_valid[2] && (stage_beat[2] == 4'd15);
      if (stage_valid[2])
        rt_stream <= stage_stream[2];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2] && (stage_beat[2] == 4'd15))
      rt_crc <= ~crc_next;
  end

  clock_gate u_return_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .force_on  (reset),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    rt_data <= beat_data;
  end

endmodule
