// Register port, core side

module top_reg_core
  import gemv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // crossing from the register clock
  input  logic        request_level,
  input  logic        hold_we,
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        busy_level,
  output logic        ack_level,
  output logic [31:0] rdata_hold,

  // ring-engine register bus
  output logic        rb_req,
  output logic        rb_we,
  output logic [11:0] rb_addr,
  output logic [31:0] rb_wdata,
  input  logic        rb_ack,
  input  logic [31:0] rb_rdata,

  // tile registers
  output logic        run,
  output logic        wfill_armed,
  output logic        act_armed,
  output logic [3:0]  last_block,
  output logic [1:0]  batch_log2,
  output logic        ops_waiting,

  // sequencer events
  input  logic        busy,
  input  logic        op_start,
  input  logic        op_done
);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    RING,
    LOADED,
    ACKED
  } state_t;

  state_t      state;
  logic        request;
  logic        start;
  logic        access_clk;
  logic        we;
  logic [3:0]  page;
  logic        top_page;
  logic        ring_page;
  logic        write_top;
  logic        write_ops;
  logic        load_top;
  logic        load_ring;
  logic [31:0] read_value;
  logic [15:0] ops;
  logic [15:0] ops_finished;
  logic        op_done_q;
  logic [8:0]  pass_words;
  logic [3:0]  batch;
  logic [3:0]  block_written;
  logic [3:0]  settle;

  // synchronize the request level
  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request)
  );

  // Hold off new accesses for 15 cycles after a core reset. The register
  // clock side can still take the read data of an access acknowledged just
  // before the reset for two of its cycles, so the data must not change
  // in that time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (settle != 4'hF) begin
      settle <= settle + 4'h1;
    end
  end

  assign start = (state == IDLE) & request & (settle == 4'hF);

  // Copy the held access into this domain as it starts. The register clock
  // side holds it stable for a full period before raising the request.
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    we <= hold_we;
    page <= hold_addr[15:12];
    rb_addr <= hold_addr[11:0];
    rb_wdata <= hold_wdata;
  end

  assign rb_we = we;
  assign top_page = page == 4'h0;
  assign ring_page = page == 4'h1;
  assign write_top = (state == ACCESS) & we & top_page;

  // run the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy_level <= 1'b0;
      ack_level <= 1'b0;
      rb_req <= 1'b0;
    end else begin
      rb_req <= (state == ACCESS) & ring_page;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ACCESS;
            busy_level <= 1'b1;
          end
        end
        ACCESS: begin
          state <= ring_page ? RING : LOADED;
        end
        RING: begin
          if (rb_ack) begin
            state <= LOADED;
          end
        end
        LOADED: begin
          state <= ACKED;
          ack_level <= 1'b1;
        end
        ACKED: begin
          if (!request) begin
            state <= IDLE;
            busy_level <= 1'b0;
            ack_level <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // flag a tile-register access as it starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_top <= 1'b0;
    end else begin
      load_top <= start & (hold_addr[15:12] != 4'h1);
    end
  end

  assign load_ring = (state == RING) & rb_ack;

  // Load the read data one cycle before the acknowledge rises, and leave it
  // out of reset, so that it stays stable while the register clock side
  // may still take it across a core reset.
  always_ff @(posedge clk) begin
    if (load_top || load_ring) begin
      rdata_hold <= (ring_page ? rb_rdata : read_value) & ~{32{we}};
    end
  end

  // read the tile registers
  assign pass_words = {{1'b0, last_block} + 5'd1, 4'd0};
  assign batch = 4'd1 << batch_log2;

  always_comb begin
    read_value = 32'd0;
    if (top_page) begin
      case (rb_addr[11:2])
        10'h000: read_value = TILE_ID;
        10'h001: read_value = {29'd0, act_armed, wfill_armed, run};
        10'h002: read_value = {23'd0, pass_words};
        10'h003: read_value = {28'd0, batch};
        10'h004: read_value = {16'd0, ops};
        10'h005: read_value = {ops_finished, 13'd0, act_armed, wfill_armed, busy};
        10'h006: read_value = 32'(MAC_COLUMNS);
        default: read_value = 32'd0;
      endcase
    end
  end

  // Take a pass length to the nearest legal value below, 16 at least.
  assign block_written = rb_wdata[8] ? 4'hF : (rb_wdata[7:4] == 4'h0 ? 4'h0 : rb_wdata[7:4] - 4'h1);

  // write the tile registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      wfill_armed <= 1'b0;
      act_armed <= 1'b0;
      last_block <= 4'hF;
      batch_log2 <= 2'd2;
    end else if (write_top) begin
      case (rb_addr[11:2])
        10'h001: begin
          run <= rb_wdata[0];
          wfill_armed <= wfill_armed | rb_wdata[1];
          act_armed <= act_armed | rb_wdata[2];
        end
        10'h002: begin
          last_block <= block_written;
        end
        10'h003: begin
          case (rb_wdata[3:0])
            4'd1: batch_log2 <= 2'd0;
            4'd2: batch_log2 <= 2'd1;
            4'd8: batch_log2 <= 2'd3;
            default: batch_log2 <= 2'd2;
          endcase
        end
        default: begin
        end
      endcase
    end
  end

  // A write of OPS in the cycle that an operation starts takes precedence.
  assign write_ops = write_top & (rb_addr[11:2] == 10'h004);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ops <= '0;
    end else if (write_ops) begin
      ops <= rb_wdata[15:0];
    end else if (op_start) begin
      ops <= ops - 16'd1;
    end
  end

  // Flag waiting operations from the next count, with each outcome
  // prepared from flops, so that the start only selects one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ops_waiting <= 1'b0;
    end else if (write_ops) begin
      ops_waiting <= rb_wdata[15:0] != 16'd0;
    end else if (op_start) begin
      ops_waiting <= ops > 16'd1;
    end else begin
      ops_waiting <= ops != 16'd0;
    end
  end

  // count finished operations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_done_q <= 1'b0;
      ops_finished <= '0;
    end else begin
      op_done_q <= op_done;
      ops_finished <= ops_finished + {15'd0, op_done_q};
    end
  end

endmodule
