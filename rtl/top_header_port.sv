// Header SRAM with its port arbiter: writes, then drain, serve and register reads. A read
// refused for a write raises read_waiting for the next cycle, and the header writer opens no
// command behind a command header that meets a waiting read. Reports come at least 16 cycles
// apart, so at most one sector record falls into a run of refusals, and a read is refused in at
// most four cycles in a row.
module top_header_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,

  input  logic         drain_req,
  input  logic [7:0]   drain_addr,
  output logic         drain_gnt,
  output logic         drain_valid,

  input  logic         serve_req,
  input  logic [6:0]   serve_slot,
  output logic         serve_gnt,
  output logic         serve_valid,

  input  logic         register_req,
  input  logic [7:0]   register_addr,
  output logic         register_gnt,
  output logic         register_valid,

  output logic [127:0] read_data,
  output logic         read_waiting
);

  // ARBITER
  logic       read_any;
  logic [7:0] read_addr;

  assign drain_gnt    = drain_req & ~write_valid;
  assign serve_gnt    = serve_req & ~write_valid & ~drain_req;
  assign register_gnt = register_req & ~write_valid & ~drain_req & ~serve_req;
  assign read_any     = drain_gnt | serve_gnt | register_gnt;

  // READ WAIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
    end else begin
      read_waiting <= (drain_req | serve_req | register_req) & write_valid;
    end
  end

  always_comb begin
    if (drain_req) begin
      read_addr = drain_addr;
    end else if (serve_req) begin
      read_addr = {1'b1, serve_slot};
    end else begin
      read_addr = register_addr;
    end
  end

  // SRAM INPUT REGISTERS
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [103:0] sram_wdata;      // bits 127:104 of every word are zero

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= write_valid | read_any;
      sram_we <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr  <= write_valid ? write_addr : read_addr;
    sram_wdata <= write_data[103:0];
  end

  sram_256x128 u_sram (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata ({24'd0, sram_wdata}),
    .rdata (read_data)
  );

  // READ RETURN
  // Data of a grant in cycle t is on read_data in cycle t+3.
  logic [2:0] owner [3];    // {register, serve, drain}

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        owner[i] <= 3'd0;
      end
    end else begin
      owner[0] <= {register_gnt, serve_gnt, drain_gnt};
      for (int i = 1; i < 3; i++) begin
        owner[i] <= owner[i-1];
      end
    end
  end

  assign drain_valid    = owner[2][0];
  assign serve_valid    = owner[2][1];
  assign register_valid = owner[2][2];

  // CHECKS
  // Assertions are armed once a reset has been seen and then left for a full cycle. Gate-level runs
  // start from any state, and the reset synchronizer can then give a short low pulse ahead of the reset.
  logic [7:0] reset_mark;
  logic       reset_left;
  logic [3:0] refused_run;     // a read refused for a write in each of the four cycles before

  always_ff @(posedge clk) begin
    reset_left <= rst_n;
    if (!rst_n) begin
      reset_mark <= 8'hA5;
    end
  end

  always_ff @(posedge clk) begin
    refused_run <= {refused_run[2:0], (drain_req | serve_req | register_req) & write_valid};
  end

  read_wait_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_mark !== 8'hA5 || reset_left !== 1'b1)
    !((drain_req | serve_req | register_req) & write_valid & (&refused_run)));

endmodule
