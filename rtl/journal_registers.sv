// Core register file with error flags, event counters and indirect SRAM reads.
module journal_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         acc_valid,
  input  logic         acc_write,
  input  logic [7:0]   acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic         acc_done,
  output logic [31:0]  acc_rdata,
  output logic         cfg_ingress_enable,
  output logic         cfg_drain_enable,
  output logic         cfg_inject_crc,
  input  logic         inject_used,
  input  logic         ev_framing_error,
  input  logic         ev_count_error,
  input  logic         ev_drain_crc_error,
  input  logic         ev_serve_crc_error,
  input  logic         ev_commit,
  input  logic         ev_discard,
  input  logic         ev_sector_drained,
  input  logic         ev_query,
  input  logic         ev_answer_serve,
  input  logic         ev_answer_stall,
  input  logic         ev_answer_miss,
  input  logic         ev_sector_served,
  input  logic [7:0]   st_ring_used,
  input  logic [7:0]   st_index_valid,
  input  logic [7:0]   st_serve_queued,
  input  logic         st_overflow_nonzero,
  output logic         mem_req,
  output logic         mem_sel,
  output logic [7:0]   mem_addr,
  input  logic         mem_gnt,
  input  logic         mem_valid,
  input  logic [127:0] mem_data,
  output logic         core_irq
);

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CONTROL       = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_ERROR         = 8'h03;
  localparam logic [7:0] ADDR_IRQ_ENABLE    = 8'h04;
  localparam logic [7:0] ADDR_COUNTER_CLEAR = 8'h05;
  localparam logic [7:0] ADDR_ERROR_INJECT  = 8'h06;
  localparam logic [7:0] ADDR_COUNTER_FIRST = 8'h08;
  localparam logic [7:0] ADDR_MEM_ADDR      = 8'h20;
  localparam logic [7:0] ADDR_MEM_READ      = 8'h21;
  localparam logic [7:0] ADDR_MEM_DATA0     = 8'h24;
  localparam logic [7:0] ADDR_MEM_DATA1     = 8'h25;
  localparam logic [7:0] ADDR_MEM_DATA2     = 8'h26;
  localparam logic [7:0] ADDR_MEM_DATA3     = 8'h27;

  localparam logic [31:0] ID_VALUE = 32'h4A4E4C01;
  localparam int COUNTERS = 10;

  logic                write_access;
  logic                read_access;
  logic                mem_read_start;
  logic [1:0]          control;
  logic [3:0]          error;
  logic [3:0]          irq_enable;
  logic [3:0]          error_event;
  logic [3:0]          error_clear;
  logic [8:0]          mem_address;    // [8] selects the commit log
  logic [127:0]        mem_word;
  logic                mem_wait;
  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_clear;
  logic [31:0]         counter [COUNTERS];
  logic [31:0]         read_value;
  logic [7:0]          counter_index;
  logic [7:0]          revision;

  // ACCESS DECODE

  assign write_access = acc_valid && acc_write;
  assign read_access = acc_valid && !acc_write;
  assign mem_read_start = write_access && (acc_addr == ADDR_MEM_READ);

  // CONFIGURATION

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= 2'b11;
      irq_enable <= 4'hF;
      mem_address <= '0;
    end else if (write_access) begin
      if (acc_addr == ADDR_CONTROL) begin
        control <= acc_wdata[1:0];
      end
      if (acc_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= acc_wdata[3:0];
      end
      if (acc_addr == ADDR_MEM_ADDR) begin
        mem_address <= acc_wdata[8:0];
      end
    end
  end

  assign cfg_ingress_enable = control[0];
  assign cfg_drain_enable = control[1];

  // A register write in the same cycle as inject_used wins over the clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_inject_crc <= 1'b0;
    end else if (write_access && (acc_addr == ADDR_ERROR_INJECT)) begin
      cfg_inject_crc <= acc_wdata[0];
    end else if (inject_used) begin
      cfg_inject_crc <= 1'b0;
    end
  end

  // ERROR FLAGS AND INTERRUPT

  assign error_event = {ev_serve_crc_error, ev_drain_crc_error, ev_count_error, ev_framing_error};
  assign error_clear = (write_access && (acc_addr == ADDR_ERROR)) ? acc_wdata[3:0] : 4'b0;

  // a new error wins over a write-one-to-clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | error_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_irq <= 1'b0;
    end else begin
      core_irq <= |(error & irq_enable);
    end
  end

  // EVENT COUNTERS

  assign count_event = {
    ev_serve_crc_error,
    ev_sector_served,
    ev_answer_miss,
    ev_answer_stall,
    ev_answer_serve,
    ev_query,
    ev_drain_crc_error,
    ev_sector_drained,
    ev_discard,
    ev_commit
  };
  assign count_clear = (write_access && (acc_addr == ADDR_COUNTER_CLEAR)) ? acc_wdata[COUNTERS-1:0] : '0;

  // a clear and an increment in the same cycle leave 1
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= (count_clear[i] ? 32'd0 : counter[i]) + {31'd0, count_event[i]};
      end
    end
  end

  // INDIRECT MEMORY READ

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req <= 1'b0;
      mem_wait <= 1'b0;
    end else begin
      if (mem_read_start) begin
        mem_req <= 1'b1;
        mem_wait <= 1'b1;
      end else if (mem_gnt) begin
        mem_req <= 1'b0;
      end
      if (mem_wait && mem_valid) begin
        mem_wait <= 1'b0;
      end
    end
  end

  assign mem_sel = mem_address[8];
  assign mem_addr = mem_address[7:0];

  // commit log words are 64 bits wide
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_word <= '0;
    end else if (mem_wait && mem_valid) begin
      mem_word[63:0] <= mem_data[63:0];
      mem_word[127:64] <= mem_sel ? 64'd0 : mem_data[127:64];
    end
  end

  // REVISION BYTE

  revision_ties #(
    .VALUE (ID_VALUE[7:0])
  ) u_revision (
    .revision (revision)
  );

  // READ MUX

  assign counter_index = acc_addr - ADDR_COUNTER_FIRST;

  always_comb begin
    read_value = '0;
    case (acc_addr)
      ADDR_ID:           read_value = {ID_VALUE[31:8], revision};
      ADDR_CONTROL:      read_value = {30'd0, control};
      ADDR_STATUS:       read_value = {7'd0, st_overflow_nonzero, st_serve_queued, st_index_valid, st_ring_used};
      ADDR_ERROR:        read_value = {28'd0, error};
      ADDR_IRQ_ENABLE:   read_value = {28'd0, irq_enable};
      ADDR_ERROR_INJECT: read_value = {31'd0, cfg_inject_crc};
      ADDR_MEM_ADDR:     read_value = {23'd0, mem_address};
      ADDR_MEM_DATA0:    read_value = mem_word[31:0];
      ADDR_MEM_DATA1:    read_value = mem_word[63:32];
      ADDR_MEM_DATA2:    read_value = mem_word[95:64];
      ADDR_MEM_DATA3:    read_value = mem_word[127:96];
      default: begin
        if (counter_index < 8'(COUNTERS)) begin
          read_value = counter[counter_index[3:0]];
        end
      end
    endcase
  end

  // DONE AND READ DATA

  // plain registers answer in the next cycle, MEM_READ after its data is captured
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= (acc_valid && !mem_read_start) || (mem_wait && mem_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (read_access) begin
      acc_rdata <= read_value;
    end else if (acc_valid || (mem_wait && mem_valid)) begin
      acc_rdata <= '0;
    end
  end

endmodule
