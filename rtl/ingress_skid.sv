// Ingress port registers, held as a two-beat skid behind a registered ready.
module ingress_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [255:0] in_tdata,
  input  logic         in_tvalid,
  input  logic         in_tlast,
  input  logic [15:0]  in_tag,
  input  logic [47:0]  in_lba,
  input  logic [6:0]   in_count,
  output logic         in_tready,
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic         head_last,
  output logic [15:0]  head_tag,
  output logic [47:0]  head_lba,
  output logic [6:0]   head_count,
  input  logic         head_pop
);

  localparam int WIDTH = 7 + 48 + 16 + 1 + 256;

  logic [WIDTH-1:0] entry [2];
  logic [1:0]       entry_clk;
  logic             write_select;
  logic             read_select;
  logic [1:0]       fill;
  logic [1:0]       fill_bound;
  logic             push;

  assign push = in_tvalid & in_tready;

  // ENTRY STORAGE
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_select == 1'(i))),
      .force_on  (~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= {in_count, in_lba, in_tag, in_tlast, in_tdata};
    end

    assign entry[i] = word;
  end

  // HEAD
  assign head_valid = (fill != 2'd0);
  assign {head_count, head_lba, head_tag, head_last, head_data} = entry[read_select];

  // READY
  // The bound counts the offered beat as taken whenever in_tready is high, so that
  // in_tvalid stays off the ready flop's input cone.
  assign fill_bound = fill + {1'b0, in_tready} - {1'b0, head_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 1'b0;
      read_select  <= 1'b0;
      fill         <= 2'd0;
      in_tready    <= 1'b0;
    end else begin
      if (push) begin
        write_select <= ~write_select;
      end
      if (head_pop) begin
        read_select <= ~read_select;
      end
      fill      <= fill + {1'b0, push} - {1'b0, head_pop};
      in_tready <= enable & (fill_bound < 2'd2);
    end
  end

endmodule
