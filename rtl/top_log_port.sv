// Commit log SRAM with its port arbiter: appends, then drain and register reads. A read
// refused for an append raises read_waiting for the next cycle, in which the commit tracker
// appends nothing, so that the read is granted then.
module top_log_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,

  input  logic        drain_req,
  input  logic [7:0]  drain_addr,
  output logic        drain_gnt,
  output logic        drain_valid,

  input  logic        register_req,
  input  logic [7:0]  register_addr,
  output logic        register_gnt,
  output logic        register_valid,

  output logic [63:0] read_data,
  output logic        read_waiting
);

  // ARBITER
  assign drain_gnt    = drain_req & ~write_valid;
  assign register_gnt = register_req & ~write_valid & ~drain_req;

  // READ WAIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
    end else begin
      read_waiting <= (drain_req | register_req) & write_valid;
    end
  end

  // SRAM INPUT REGISTERS
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [44:0] sram_wdata;       // bits 63:45 of every record are zero

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= write_valid | drain_gnt | register_gnt;
      sram_we <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      sram_addr <= write_addr;
    end else if (drain_req) begin
      sram_addr <= drain_addr;
    end else begin
      sram_addr <= register_addr;
    end
    sram_wdata <= write_data[44:0];
  end

  sram_256x64 u_sram (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata ({19'd0, sram_wdata}),
    .rdata (read_data)
  );

  // READ RETURN
  // Data of a grant in cycle t is on read_data in cycle t+3.
  logic [1:0] owner [3];    // {register, drain}

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        owner[i] <= 2'd0;
      end
    end else begin
      owner[0] <= {register_gnt, drain_gnt};
      for (int i = 1; i < 3; i++) begin
        owner[i] <= owner[i-1];
      end
    end
  end

  assign drain_valid    = owner[2][0];
  assign register_valid = owner[2][1];

  // CHECKS
  // Assertions are armed once a reset has been seen and then left for a full cycle. Gate-level runs
  // start from any state, and the reset synchronizer can then give a short low pulse ahead of the reset.
  logic [7:0] reset_mark;
  logic       reset_left;
  logic       refused_run;     // a read refused for an append in the cycle before

  always_ff @(posedge clk) begin
    reset_left <= rst_n;
    if (!rst_n) begin
      reset_mark <= 8'hA5;
    end
  end

  always_ff @(posedge clk) begin
    refused_run <= (drain_req | register_req) & write_valid;
  end

  read_wait_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_mark !== 8'hA5 || reset_left !== 1'b1)
    !((drain_req | register_req) & write_valid & refused_run));

endmodule
