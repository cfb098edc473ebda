// Serve queue in answer order, with the head serve handed out one sector at a time.
module serve_queue #(
  parameter int SERVE_LIMIT = 24
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          push_valid,
  input  logic [7:0]                    push_id,
  input  logic [7:0]                    push_slot,
  input  logic [4:0]                    push_count,

  input  logic                          take,
  output logic                          head_valid,
  output logic [7:0]                    head_id,
  output logic [7:0]                    head_slot,
  input  logic                          sector_done,

  output logic [4:0]                    serve_room,
  output logic [7:0]                    serve_sectors,   // queued or active
  output logic [SERVE_LIMIT-1:0]        buffer_valid,
  output logic [SERVE_LIMIT-1:0][7:0]   buffer_slot
);

  localparam int INDEX_BITS = $clog2(SERVE_LIMIT);

  logic [SERVE_LIMIT-1:0][7:0]  buffer_id;
  logic [SERVE_LIMIT-1:0][4:0]  buffer_count;
  logic [INDEX_BITS-1:0]        write_index;
  logic [INDEX_BITS-1:0]        read_index;
  logic [4:0]                   head_count;
  logic                         head_empties;
  logic                         head_load;
  logic                         read_valid;
  logic [7:0]                   read_id;
  logic [7:0]                   read_slot;
  logic [4:0]                   read_count;

  // BUFFER
  // Every queued serve holds at least one of the SERVE_LIMIT sectors, so the
  // buffer never overflows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (push_valid) begin
      write_index <= (write_index == INDEX_BITS'(SERVE_LIMIT - 1)) ? '0 : write_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
    end else if (head_load) begin
      read_index <= (read_index == INDEX_BITS'(SERVE_LIMIT - 1)) ? '0 : read_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else begin
      for (int i = 0; i < SERVE_LIMIT; i++) begin
        if (push_valid && write_index == INDEX_BITS'(i)) begin
          buffer_valid[i] <= 1'b1;
        end else if (head_load && read_index == INDEX_BITS'(i)) begin
          buffer_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SERVE_LIMIT; i++) begin
      if (push_valid && write_index == INDEX_BITS'(i)) begin
        buffer_id[i] <= push_id;
        buffer_slot[i] <= push_slot;
        buffer_count[i] <= push_count;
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_mark == 8'hA5 && reset_left && push_valid) begin
      assert (push_count != 5'd0 && push_count <= serve_room);
    end
  end

  // HEAD SERVE
  always_comb begin
    read_valid = 1'b0;
    read_id = 8'd0;
    read_slot = 8'd0;
    read_count = 5'd0;
    for (int i = 0; i < SERVE_LIMIT; i++) begin
      if (read_index == INDEX_BITS'(i)) begin
        read_valid = buffer_valid[i];
        read_id = buffer_id[i];
        read_slot = buffer_slot[i];
        read_count = buffer_count[i];
      end
    end
  end

  assign head_empties = !head_valid || (take && head_count == 5'd1);
  assign head_load = head_empties && read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_empties) begin
      head_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_id <= read_id;
      head_slot <= read_slot;
      head_count <= read_count;
    end else if (take) begin
      head_slot <= head_slot + 8'd1;
      head_count <= head_count - 5'd1;
    end
  end

  // SECTOR ACCOUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_sectors <= 8'd0;
      serve_room <= 5'(SERVE_LIMIT);
    end else begin
      serve_sectors <= serve_sectors + (push_valid ? {3'd0, push_count} : 8'd0) - {7'd0, sector_done};
      serve_room <= serve_room - (push_valid ? push_count : 5'd0) + {4'd0, sector_done};
    end
  end

endmodule
