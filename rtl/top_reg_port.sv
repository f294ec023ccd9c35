// Register port, register clock side

module top_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // crossing to the core clock
  output logic        request_level,
  output logic        hold_we,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        busy_level,
  input  logic        ack_level,
  input  logic [31:0] rdata_hold
);

  typedef enum logic [2:0] {
    SETTLE,
    SETTLE_AGAIN,
    IDLE,
    LAUNCH,
    WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        req_port;
  logic        we_port;
  logic [15:0] addr_port;
  logic [31:0] wdata_port;
  logic        core_busy;
  logic        core_ack;
  logic        core_idle;
  logic        take;
  logic        finish;

  // port registers
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      req_port <= 1'b0;
    end else begin
      req_port <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    we_port <= reg_we;
    addr_port <= reg_addr;
    wdata_port <= reg_wdata;
  end

  // synchronize the core side's levels
  sync_2ff u_busy_sync (
    .clk (reg_clk),
    .d   (busy_level),
    .q   (core_busy)
  );

  sync_2ff u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (core_ack)
  );

  assign core_idle = ~core_busy & ~core_ack;
  assign take = (state == IDLE) & req_port & core_idle;
  assign finish = (state == WAIT) & core_ack;

  // Leave the hold registers out of reset, so that a register-side reset
  // never changes an access that the core side may be copying.
  always_ff @(posedge reg_clk) begin
    if (take) begin
      hold_we <= we_port;
      hold_addr <= addr_port;
      hold_wdata <= wdata_port;
    end
  end

  // After a reset, see the core side idle in two successive cycles before
  // taking a request, so that an access the core side began just before the
  // reset is seen as busy and finishes first.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      state <= SETTLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          state <= core_idle ? SETTLE_AGAIN : SETTLE;
        end
        SETTLE_AGAIN: begin
          state <= core_idle ? IDLE : SETTLE;
        end
        IDLE: begin
          if (take) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          state <= WAIT;
          request_level <= 1'b1;
        end
        WAIT: begin
          if (finish) begin
            state <= DONE;
            request_level <= 1'b0;
            reg_ack <= 1'b1;
          end
        end
        DONE: begin
          if (!req_port) begin
            state <= IDLE;
            reg_ack <= 1'b0;
          end
        end
        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  // return the read data with the acknowledge
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (finish) begin
      reg_rdata <= rdata_hold;
    end
  end

endmodule
