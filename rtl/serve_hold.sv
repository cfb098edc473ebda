// Oldest ring slot that a queued or active serve has still to read.
module serve_hold #(
  parameter int ITEMS = 27
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [ITEMS-1:0]        item_valid,
  input  logic [ITEMS-1:0][7:0]   item_slot,
  input  logic                    push_valid,
  input  logic [7:0]              push_slot,

  output logic                    hold_valid,
  output logic [7:0]              hold_slot
);

  localparam int GROUPS = (ITEMS + 3) / 4;

  // Pointers are {valid, ring pointer}. Two live slots are less than 128 apart,
  // so the sign of their 8-bit difference gives the older one.
  function automatic logic [8:0] older(input logic [8:0] a, input logic [8:0] b);
    logic [7:0] difference;
    difference = a[7:0] - b[7:0];
    if (!b[8]) begin
      return a;
    end
    if (!a[8]) begin
      return b;
    end
    return difference[7] ? a : b;
  endfunction

  function automatic logic older_slot(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return difference[7];
  endfunction

  // FIRST HALF
  logic [GROUPS*4-1:0][8:0]       items;
  logic [GROUPS-1:0][8:0]         group_oldest;
  logic [GROUPS-1:0]              partial_valid;
  logic [GROUPS-1:0][7:0]         partial_slot;

  always_comb begin
    for (int i = 0; i < GROUPS * 4; i++) begin
      items[i] = (i < ITEMS) ? {item_valid[i], item_slot[i]} : 9'd0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_oldest[g] = older(older(items[4*g], items[4*g+1]), older(items[4*g+2], items[4*g+3]));
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n) begin
        partial_valid[g] <= 1'b0;
      end else begin
        partial_valid[g] <= group_oldest[g][8];
      end
      partial_slot[g] <= group_oldest[g][7:0];
    end
  end

  // SECOND HALF
  // The tree sees the queue as it stood two cycles ago, so the serve being
  // pushed now and the one pushed at the last edge join here. A serve is then
  // held from the cycle of its answer on.
  // Every pair is compared at once and the oldest is taken by a one-hot select,
  // so the push meets a single compare. Among equal slots the lowest index wins,
  // and with none valid the first group is passed on as the tree did.
  localparam int FINAL_ITEMS = GROUPS + 2;

  logic                           recent_valid;
  logic [7:0]                     recent_slot;
  logic [FINAL_ITEMS-1:0]         final_valid;
  logic [FINAL_ITEMS-1:0][7:0]    final_slot;
  logic [FINAL_ITEMS-1:0][FINAL_ITEMS-1:0] ahead;   // item i is strictly older than item j
  logic [FINAL_ITEMS-1:0]         pick;
  logic [8:0]                     oldest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
    end else begin
      recent_valid <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      recent_slot <= push_slot;
    end
  end

  assign final_valid = {push_valid, recent_valid, partial_valid};
  assign final_slot = {push_slot, recent_slot, partial_slot};

  always_comb begin
    for (int i = 0; i < FINAL_ITEMS; i++) begin
      for (int j = 0; j < FINAL_ITEMS; j++) begin
        ahead[i][j] = older_slot(final_slot[i], final_slot[j]);
      end
    end
    for (int i = 0; i < FINAL_ITEMS; i++) begin
      pick[i] = final_valid[i];
      for (int j = 0; j < FINAL_ITEMS; j++) begin
        if (j < i) begin
          pick[i] = pick[i] && (!final_valid[j] || ahead[i][j]);
        end else if (j > i) begin
          pick[i] = pick[i] && (!final_valid[j] || !ahead[j][i]);
        end
      end
    end
    oldest = {1'b0, partial_slot[0]};
    if (|final_valid) begin
      oldest = 9'h100;
      for (int i = 0; i < FINAL_ITEMS; i++) begin
        oldest[7:0] = oldest[7:0] | ({8{pick[i]}} & final_slot[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= oldest[8];
    end
  end

  always_ff @(posedge clk) begin
    hold_slot <= oldest[7:0];
  end

endmodule
