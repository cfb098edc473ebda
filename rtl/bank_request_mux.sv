// Per-bank sector read request mux, drain ahead of serve.
module bank_request_mux #(
  parameter int REQUEST_GAP = 2    // cycles a bank stream is left alone after a request
) (
  input  logic        clk,
  input  logic        rst_n,

  // drain, at most one bank per cycle
  input  logic [3:0]  drain_req,
  input  logic [4:0]  drain_slot,
  output logic [3:0]  drain_ready,

  // serve engine
  input  logic        srv_rd_valid,
  input  logic [1:0]  srv_rd_bank,
  input  logic [4:0]  srv_rd_slot,
  output logic        srv_rd_ready,

  // bank pins
  input  logic [7:0]  rd_ready,     // bank b at [2b+1:2b]
  output logic [3:0]  rd_valid,
  output logic [3:0]  rd_stream,
  output logic [19:0] rd_slot
);

  localparam int GAP_BITS = $clog2(REQUEST_GAP + 1);

  // The bank's rd_ready sees a request only a few cycles after it leaves here,
  // so a stream is not offered again until then.
  logic [GAP_BITS-1:0] quiet [4][2];
  logic [3:0]          serve_take;
  logic [3:0]          serve_ready;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign drain_ready[b] = rd_ready[2*b] & (quiet[b][0] == '0);
    assign serve_ready[b] = rd_ready[2*b+1] & (quiet[b][1] == '0) & ~drain_req[b];
    assign serve_take[b]  = srv_rd_valid & serve_ready[b] & (srv_rd_bank == 2'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rd_valid[b]   <= 1'b0;
        quiet[b][0]   <= '0;
        quiet[b][1]   <= '0;
      end else begin
        rd_valid[b] <= drain_req[b] | serve_take[b];
        for (int s = 0; s < 2; s++) begin
          if ((s == 0) ? drain_req[b] : serve_take[b]) begin
            quiet[b][s] <= GAP_BITS'(REQUEST_GAP);
          end else if (quiet[b][s] != '0) begin
            quiet[b][s] <= quiet[b][s] - 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      rd_stream[b]       <= ~drain_req[b];
      rd_slot[5*b +: 5]  <= drain_req[b] ? drain_slot : srv_rd_slot;
    end
  end

  assign srv_rd_ready = serve_ready[srv_rd_bank];

endmodule
