// Journal bank partition holding 32 sector slots in two SRAM ways.
module journal_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         wr_valid,
  input  logic [4:0]   wr_slot,
  input  logic [3:0]   wr_beat,
  input  logic [255:0] wr_data,
  output logic         cr_valid,
  output logic [4:0]   cr_slot,
  output logic [31:0]  cr_crc,
  input  logic         rd_valid,
  input  logic         rd_stream,
  input  logic [4:0]   rd_slot,
  output logic [1:0]   rd_ready,
  input  logic         rd_credit,
  output logic         rt_valid,
  output logic         rt_stream,
  output logic         rt_last,
  output logic [255:0] rt_data,
  output logic [31:0]  rt_crc
);

  logic         reset;        // active high, one cycle after rst_n
  logic         parity;       // write way, the read way is its complement
  logic         wr_valid_q;
  logic [4:0]   wr_slot_q;
  logic [3:0]   wr_beat_q;
  logic [255:0] wr_data_q;
  logic         wr_data_clk;
  logic         rd_valid_q;
  logic         rd_stream_q;
  logic [4:0]   rd_slot_q;
  logic         rd_credit_q;
  logic         write_go;
  logic [7:0]   write_address;
  logic [255:0] write_data;
  logic         read_go;
  logic [7:0]   read_address;
  logic [1:0]   ram_ce;
  logic [1:0]   ram_we;
  logic [7:0]   ram_address [2];
  logic [255:0] way0_data;
  logic [255:0] way1_data;

  // Chains are stitched in the flow.
  assign scan_out = 8'h00;

  // RESET AND PARITY
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset)
      parity <= 1'b0;
    else
      parity <= !parity;
  end

  // INPUT REGISTERS
  // These valid flops clear on the rst_n pin itself. The internal reset is one
  // cycle later and would drop a beat or credit sent right after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
      rd_valid_q <= 1'b0;
      rd_credit_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
      rd_valid_q <= rd_valid;
      rd_credit_q <= rd_credit;
    end
  end

  always_ff @(posedge clk) begin
    wr_slot_q <= wr_slot;
    wr_beat_q <= wr_beat;
    rd_stream_q <= rd_stream;
    rd_slot_q <= rd_slot;
  end

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (wr_valid),
    .force_on  (reset),
    .scan_en   (scan_en),
    .gated_clk (wr_data_clk)
  );

  always_ff @(posedge wr_data_clk) begin
    wr_data_q <= wr_data;
  end

  // WRITE SIDE
  bank_write u_write (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .parity        (parity),
    .in_valid      (wr_valid_q),
    .in_slot       (wr_slot_q),
    .in_beat       (wr_beat_q),
    .in_data       (wr_data_q),
    .write_go      (write_go),
    .write_address (write_address),
    .write_data    (write_data),
    .cr_valid      (cr_valid),
    .cr_slot       (cr_slot),
    .cr_crc        (cr_crc)
  );

  // READ SIDE
  bank_read u_read (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .parity         (parity),
    .request_valid  (rd_valid_q),
    .request_stream (rd_stream_q),
    .request_slot   (rd_slot_q),
    .credit_in      (rd_credit_q),
    .way0_data      (way0_data),
    .way1_data      (way1_data),
    .read_go        (read_go),
    .read_address   (read_address),
    .rd_ready       (rd_ready),
    .rt_valid       (rt_valid),
    .rt_stream      (rt_stream),
    .rt_last        (rt_last),
    .rt_data        (rt_data),
    .rt_crc         (rt_crc)
  );

  // SRAM PORT REGISTERS
  // Way 0 writes while parity is 0 and way 1 while it is 1. The other way reads.
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_ce <= 2'b00;
      ram_we <= 2'b00;
    end else if (parity) begin
      ram_ce <= {write_go, read_go};
      ram_we <= 2'b10;
    end else begin
      ram_ce <= {read_go, write_go};
      ram_we <= 2'b01;
    end
  end

  always_ff @(posedge clk) begin
    if (parity) begin
      ram_address[0] <= read_address;
      ram_address[1] <= write_address;
    end else begin
      ram_address[0] <= write_address;
      ram_address[1] <= read_address;
    end
  end

  // SRAMS
  sram_256x128 u_sram0 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_address[0]),
    .wdata (write_data[127:0]),
    .rdata (way0_data[127:0])
  );

  sram_256x128 u_sram1 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_address[0]),
    .wdata (write_data[255:128]),
    .rdata (way0_data[255:128])
  );

  sram_256x128 u_sram2 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_address[1]),
    .wdata (write_data[127:0]),
    .rdata (way1_data[127:0])
  );

  sram_256x128 u_sram3 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_address[1]),
    .wdata (write_data[255:128]),
    .rdata (way1_data[255:128])
  );

endmodule
