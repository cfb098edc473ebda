// Reads commit records and sector records in ring order and turns them into drain tokens.
module drain_reader (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   log_count,
  input  logic         token_room,

  // commit log read
  output logic         log_req,
  output logic [7:0]   log_addr,
  input  logic         log_gnt,
  input  logic         log_valid,
  input  logic [63:0]  log_data,

  // header SRAM read
  output logic         header_req,
  output logic [7:0]   header_addr,
  input  logic         header_gnt,
  input  logic         header_valid,
  input  logic [127:0] header_data,

  // token write
  output logic         token_valid,
  output logic         token_skip,
  output logic [47:0]  token_lba,
  output logic [15:0]  token_tag,
  output logic [31:0]  token_crc,
  output logic [6:0]   token_slot,
  output logic [6:0]   token_span,
  output logic         token_end,
  output logic [6:0]   token_count,
  output logic [4:0]   token_entry,
  output logic [7:0]   token_seq
);

  typedef enum logic [2:0] {
    IDLE,
    LOG_WAIT,
    SECTOR_READ,
    SECTOR_WAIT,
    SKIP
  } state_t;

  state_t     state;
  logic [7:0] record;           // next commit record
  logic [6:0] sector_left;      // sectors still to read after the current one
  logic [6:0] slot;

  // command fields from the commit record
  logic [7:0]  command_seq;
  logic [6:0]  command_slots;
  logic [4:0]  command_entry;
  logic [15:0] command_tag;

  assign log_req     = (state == IDLE) && (record != log_count);
  assign log_addr    = record;
  assign header_req  = (state == SECTOR_READ) && token_room;
  assign header_addr = {1'b1, slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state  <= IDLE;
      record <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (log_req && log_gnt) begin
            record <= record + 8'd1;
            state  <= LOG_WAIT;
          end
        end
        LOG_WAIT: begin
          if (log_valid) begin
            state <= log_data[28] ? SKIP : SECTOR_READ;
          end
        end
        SECTOR_READ: begin
          if (header_req && header_gnt) begin
            state <= SECTOR_WAIT;
          end
        end
        SECTOR_WAIT: begin
          if (header_valid) begin
            state <= (sector_left == 7'd0) ? IDLE : SECTOR_READ;
          end
        end
        SKIP: begin
          if (token_room) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COMMAND FIELDS
  always_ff @(posedge clk) begin
    if (state == LOG_WAIT && log_valid) begin
      command_seq     <= log_data[7:0];
      slot            <= log_data[14:8];
      command_slots   <= log_data[22:16];
      sector_left     <= log_data[22:16] - 7'd1;
      command_entry   <= log_data[27:23];
      command_tag     <= log_data[44:29];
    end else if (state == SECTOR_WAIT && header_valid) begin
      slot        <= slot + 7'd1;
      sector_left <= sector_left - 7'd1;
    end
  end

  // TOKEN
  // A skip token only carries the number of slots that the discarded command took.
  assign token_valid = ((state == SECTOR_WAIT) & header_valid) | ((state == SKIP) & token_room);
  assign token_skip  = (state == SKIP);
  assign token_lba   = header_data[79:32];
  assign token_tag   = command_tag;
  assign token_crc   = header_data[31:0];
  assign token_slot  = slot;
  assign token_span  = command_slots;
  assign token_end   = (sector_left == 7'd0);
  assign token_count = command_slots;
  assign token_entry = command_entry;
  assign token_seq   = command_seq;

endmodule
