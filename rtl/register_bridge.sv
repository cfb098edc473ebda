// Register port front end in clk_reg and its level handshake into the core clock.
module register_bridge (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        core_irq
);

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_SETUP,
    FRONT_WAIT,
    FRONT_CORE_RESET,
    FRONT_CORE_HOLD,
    FRONT_ACKED
  } front_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_HOLD,
    CORE_ACK
  } core_state_t;

  // front end, clk_reg
  logic         reg_rst_n;      // synchronized rst_reg_n
  logic         core_alive;     // core_rst_n seen in clk_reg
  logic         ack_seen;       // acknowledge level seen in clk_reg
  logic         irq_seen;
  front_state_t front_state;
  logic         request_level;
  logic         hold_write;
  logic [7:0]   hold_addr;
  logic [31:0]  hold_wdata;
  logic         take_request;
  logic         complete;

  // core side, clk
  logic         request_seen;   // request level seen in clk
  core_state_t  core_state;
  logic         ack_level;
  logic         cancelled;
  logic [31:0]  rdata_hold;

  // RESET AND LEVEL SYNCHRONIZERS

  reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .rst_out_n (reg_rst_n)
  );

  sync_cell u_core_alive_sync (
    .clk (clk_reg),
    .d   (core_rst_n),
    .q   (core_alive)
  );

  sync_cell u_ack_sync (
    .clk (clk_reg),
    .d   (ack_level),
    .q   (ack_seen)
  );

  sync_cell u_irq_sync (
    .clk (clk_reg),
    .d   (core_irq),
    .q   (irq_seen)
  );

  sync_cell u_req_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_seen)
  );

  // FRONT END

  // A new request waits for the acknowledge level of the previous one to fall,
  // which also covers an acknowledge still pending after rst_reg_n.
  assign take_request = (front_state == FRONT_IDLE) && reg_req && core_alive && !ack_seen;
  assign complete = (front_state == FRONT_WAIT) && core_alive && ack_seen;

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      front_state <= FRONT_IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (front_state)
        FRONT_IDLE: begin
          if (take_request) begin
            front_state <= FRONT_SETUP;
          end
        end

        // fields settle one cycle before the level
        FRONT_SETUP: begin
          front_state <= FRONT_WAIT;
          request_level <= 1'b1;
        end

        FRONT_WAIT: begin
          if (!core_alive) begin
            front_state <= FRONT_CORE_RESET;
          end else if (ack_seen) begin
            front_state <= FRONT_ACKED;
            request_level <= 1'b0;
            reg_ack <= 1'b1;
          end
        end

        // The request level stays high through a core reset, so the core
        // performs the access once after it. An acknowledge from before the
        // reset must be seen to fall first.
        FRONT_CORE_RESET: begin
          if (!ack_seen) begin
            front_state <= core_alive ? FRONT_WAIT : FRONT_CORE_HOLD;
          end
        end

        FRONT_CORE_HOLD: begin
          if (core_alive) begin
            front_state <= FRONT_WAIT;
          end
        end

        // a core reset here ends the acknowledge early
        FRONT_ACKED: begin
          if (!core_alive) begin
            reg_ack <= 1'b0;
          end
          if (!reg_req) begin
            front_state <= FRONT_IDLE;
            reg_ack <= 1'b0;
          end
        end

        default: begin
          front_state <= FRONT_IDLE;
        end
      endcase
    end
  end

  // request fields
  always_ff @(posedge clk_reg) begin
    if (take_request) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // read data, sampled only after the acknowledge level is seen
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (complete) begin
      reg_rdata <= rdata_hold;
    end
  end

  // interrupt
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      reg_irq <= 1'b0;
    end else begin
      reg_irq <= irq_seen;
    end
  end

  // CORE SIDE

  // A request level that falls while the access is in progress belongs to a
  // front end reset. The access is finished but not acknowledged.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      ack_level <= 1'b0;
      acc_valid <= 1'b0;
      cancelled <= 1'b0;
    end else begin
      acc_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            core_state <= CORE_BUSY;
            acc_valid <= 1'b1;
            cancelled <= 1'b0;
          end
        end

        CORE_BUSY: begin
          if (!request_seen) begin
            cancelled <= 1'b1;
          end
          if (acc_done) begin
            core_state <= (cancelled || !request_seen) ? CORE_IDLE : CORE_HOLD;
          end
        end

        // read data is held one cycle before the acknowledge level rises
        CORE_HOLD: begin
          if (request_seen) begin
            core_state <= CORE_ACK;
            ack_level <= 1'b1;
          end else begin
            core_state <= CORE_IDLE;
          end
        end

        CORE_ACK: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
            ack_level <= 1'b0;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // access fields, taken from the front end while its request level is seen
  always_ff @(posedge clk) begin
    if ((core_state == CORE_IDLE) && request_seen) begin
      acc_write <= hold_write;
      acc_addr <= hold_addr;
      acc_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if ((core_state == CORE_BUSY) && acc_done) begin
      rdata_hold <= acc_rdata;
    end
  end

endmodule
