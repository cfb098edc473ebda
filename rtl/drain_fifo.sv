// Beat storage of the drain, one 258-bit entry per credited beat.
module drain_fifo #(
  parameter int DEPTH = 9,
  parameter int WIDTH = 258
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [DEPTH-1:0]        entry_clk;
  logic [POINTER_BITS-1:0] write_select;
  logic [POINTER_BITS-1:0] read_select;
  logic [POINTER_BITS:0]   fill;

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid & (write_select == POINTER_BITS'(i))),
      .force_on  (~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= write_data;
    end

    assign entry[i] = word;
  end

  assign head_valid = (fill != '0);

  // An AND-OR read keeps the unused pointer values defined.
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({WIDTH{read_select == POINTER_BITS'(i)}} & entry[i]);
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= '0;
      read_select  <= '0;
      fill         <= '0;
    end else begin
      if (write_valid) begin
        write_select <= (write_select == POINTER_BITS'(DEPTH - 1)) ? '0 : write_select + 1'b1;
      end
      if (pop) begin
        read_select <= (read_select == POINTER_BITS'(DEPTH - 1)) ? '0 : read_select + 1'b1;
      end
      fill <= fill + {{POINTER_BITS{1'b0}}, write_valid} - {{POINTER_BITS{1'b0}}, pop};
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

  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_mark !== 8'hA5 || reset_left !== 1'b1)
    write_valid |-> (fill < (POINTER_BITS+1)'(DEPTH)) || pop);

endmodule
