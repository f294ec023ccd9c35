// Ring-engine registers

module ring_registers (
  input  logic        clk,
  input  logic        rst_n,

  // register bus pins
  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [11:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,

  // engine state
  output logic        rank_write,
  output logic        tag_write,
  output logic [2:0]  write_value,
  input  logic [2:0]  rank,
  input  logic [2:0]  alloc_tag,
  input  logic        drop,
  input  logic        chunk_freed,
  input  logic [3:0]  entries_used,
  input  logic [3:0]  out_credits
);

  localparam logic [11:2] RANK_ADDR = 10'h000;
  localparam logic [11:2] TAG_ADDR = 10'h001;
  localparam logic [11:2] STATUS_ADDR = 10'h002;
  localparam logic [11:2] DROPS_ADDR = 10'h003;
  localparam logic [11:2] CHUNKS_ADDR = 10'h004;

  logic        req_q;
  logic        we_q;
  logic [11:2] addr_q;
  logic [2:0]  wdata_q;
  logic        write;
  logic        read;

  logic        drop_flag;
  logic [15:0] drops;
  logic [15:0] chunks;
  logic [31:0] read_value;
  logic        ack_q;
  logic [31:0] rdata_q;

  // Register the bus port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= rb_req;
    end
  end

  // Keep only the bits that a register uses. Address bits 1:0 select a byte
  // within a word, and no field lies above bit 2.
  always_ff @(posedge clk) begin
    we_q <= rb_we;
    addr_q <= rb_addr[11:2];
    wdata_q <= rb_wdata[2:0];
  end

  assign write = req_q & we_q;
  assign read = req_q & ~we_q;

  // Write the rank and the tag, which the bank control keeps
  assign rank_write = write & (addr_q == RANK_ADDR);
  assign tag_write = write & (addr_q == TAG_ADDR);
  assign write_value = wdata_q;

  // Keep the drop flag, a drop winning over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_flag <= 1'b0;
    end else if (drop) begin
      drop_flag <= 1'b1;
    end else if (write & (addr_q == STATUS_ADDR) & wdata_q[0]) begin
      drop_flag <= 1'b0;
    end
  end

  // Count drops, saturating, and chunks sent, wrapping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops <= '0;
      chunks <= '0;
    end else begin
      if (drop & (drops != 16'hFFFF)) begin
        drops <= drops + 16'd1;
      end
      if (chunk_freed) begin
        chunks <= chunks + 16'd1;
      end
    end
  end

  // Read, with unused addresses returning 0
  always_comb begin
    case (addr_q)
      RANK_ADDR: read_value = {29'd0, rank};
      TAG_ADDR: read_value = {29'd0, alloc_tag};
      STATUS_ADDR: read_value = {12'd0, out_credits, 4'd0, entries_used, 7'd0, drop_flag};
      DROPS_ADDR: read_value = {16'd0, drops};
      CHUNKS_ADDR: read_value = {16'd0, chunks};
      default: read_value = '0;
    endcase
  end

  // Acknowledge two cycles after the request reaches the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= req_q;
      rdata_q <= read ? read_value : '0;
    end
  end

  assign rb_ack = ack_q;
  assign rb_rdata = rdata_q;

endmodule
