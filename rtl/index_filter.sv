// Overflow filter counting live commands that lost their index entry, per 64-sector LBA block.
module index_filter (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       evict_valid,
  input  logic [5:0] evict_first_block,
  input  logic [5:0] evict_last_block,
  input  logic       drain_release_valid,
  input  logic [5:0] drain_release_first_block,
  input  logic [5:0] drain_release_last_block,
  input  logic       discard_release_valid,
  input  logic [5:0] discard_release_first_block,
  input  logic [5:0] discard_release_last_block,
  input  logic       release_drain,    // apply the drain release, else the discard one

  input  logic [5:0] query_first_block,
  input  logic [5:0] query_last_block,
  output logic       query_hit,
  output logic       nonzero
);

  // Eight bits, because up to 128 live commands can be counted in one block.
  logic [63:0][7:0] count;
  logic [63:0]      count_nonzero;
  logic [63:0]      increment;
  logic [63:0]      drain_decrement;
  logic [63:0]      discard_decrement;
  logic [63:0]      decrement;
  logic [63:0][7:0] count_after_drain;
  logic [63:0][7:0] count_after_discard;

  function automatic logic [7:0] step(input logic [7:0] value, input logic up, input logic down);
    if (up && !down) begin
      return value + 8'd1;
    end
    if (down && !up) begin
      return value - 8'd1;
    end
    return value;
  endfunction

  // BLOCK DECODE
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      increment[b] = evict_valid && (evict_first_block == b[5:0] || evict_last_block == b[5:0]);
      drain_decrement[b] = drain_release_valid
                         && (drain_release_first_block == b[5:0] || drain_release_last_block == b[5:0]);
      discard_decrement[b] = discard_release_valid
                           && (discard_release_first_block == b[5:0] || discard_release_last_block == b[5:0]);
      decrement[b] = release_drain ? drain_decrement[b] : discard_decrement[b];
      count_nonzero[b] = |count[b];
    end
  end

  // COUNTERS
  // Both releases are counted ahead and release_drain, which follows dr_ready, picks one at the flops.
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      count_after_drain[b] = step(count[b], increment[b], drain_decrement[b]);
      count_after_discard[b] = step(count[b], increment[b], discard_decrement[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int b = 0; b < 64; b++) begin
        count[b] <= release_drain ? count_after_drain[b] : count_after_discard[b];
      end
    end
  end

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

  // COUNTER CHECK
  always_ff @(posedge clk) begin
    for (int b = 0; b < 64; b++) begin
      if (rst_n && reset_mark == 8'hA5 && reset_left && increment[b] && !decrement[b]) begin
        assert (count[b] != 8'hFF);
      end
      if (rst_n && reset_mark == 8'hA5 && reset_left && decrement[b] && !increment[b]) begin
        assert (count[b] != 8'h00);
      end
    end
  end

  // QUERY LOOKUP
  assign query_hit = count_nonzero[query_first_block] || count_nonzero[query_last_block];
  assign nonzero = |count_nonzero;

endmodule
