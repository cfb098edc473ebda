// Sector requests of one read stream: the active sector and up to two waiting.
module bank_stream (
  input  logic       clk,
  input  logic       reset,
  input  logic       push,
  input  logic [4:0] push_slot,
  input  logic       read_way,
  input  logic       grant,
  output logic       want,
  output logic [4:0] slot,
  output logic [3:0] beat,
  output logic       ready
);

  logic [2:0] entry_valid;
  logic [4:0] entry_slot [3];
  logic [2:0] shifted_valid;
  logic [4:0] shifted_slot [3];
  logic [2:0] next_valid;
  logic [4:0] next_slot [3];
  logic       pop;

  // HEAD OF QUEUE
  assign slot = entry_slot[0];
  assign want = entry_valid[0] && (beat[0] == read_way);
  assign pop = grant && (beat == 4'd15);

  // POP THEN PUSH
  always_comb begin
    shifted_valid = entry_valid;
    shifted_slot = entry_slot;
    if (pop) begin
      shifted_valid = {1'b0, entry_valid[2:1]};
      shifted_slot[0] = entry_slot[1];
      shifted_slot[1] = entry_slot[2];
    end

    next_valid = shifted_valid;
    next_slot = shifted_slot;
    if (push) begin
      if (!shifted_valid[0]) begin
        next_valid[0] = 1'b1;
        next_slot[0] = push_slot;
      end else if (!shifted_valid[1]) begin
        next_valid[1] = 1'b1;
        next_slot[1] = push_slot;
      end else begin
        next_valid[2] = 1'b1;
        next_slot[2] = push_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      entry_valid <= 3'b000;
    else
      entry_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    entry_slot <= next_slot;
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

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_mark !== 8'hA5 || reset_left !== 1'b1) push |-> !shifted_valid[2]);

  // BEAT COUNTER
  always_ff @(posedge clk) begin
    if (reset)
      beat <= 4'd0;
    else if (grant)
      beat <= beat + 4'd1;
  end

  // READY
  // A request reaches the queue two cycles after it is sent, so ready must leave
  // room for one request still on its way besides the one it admits.
  always_ff @(posedge clk) begin
    if (reset)
      ready <= 1'b0;
    else
      ready <= !next_valid[1];
  end

endmodule
