// Head, send and tail pointers of the 128-slot ring.
module ring_pointers (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,          // ingress takes the slot at head
  input  logic       sent,          // drain sent the slot at send
  input  logic       skip_valid,    // drain skipped a discarded command
  input  logic [6:0] skip_slots,
  input  logic       hold_valid,
  input  logic [7:0] hold_slot,
  output logic [7:0] head,
  output logic [7:0] send,
  output logic       full,
  output logic [7:0] used
);

  logic [7:0] tail;
  logic       release_tail;

  assign used = head - tail;
  assign full = (head[7] != tail[7]) && (head[6:0] == tail[6:0]);

  // Slots leave in ring order, so stopping at the held slot also keeps every later one.
  assign release_tail = (tail != send) && !(hold_valid && (tail == hold_slot));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 8'd0;
      send <= 8'd0;
      tail <= 8'd0;
    end else begin
      if (take) begin
        head <= head + 8'd1;
      end
      if (sent) begin
        send <= send + 8'd1;
      end else if (skip_valid) begin
        send <= send + {1'b0, skip_slots};
      end
      if (release_tail) begin
        tail <= tail + 8'd1;
      end
    end
  end

endmodule
