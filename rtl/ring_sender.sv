// Ring-out and result sender

module ring_sender
  import gemv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ring-out pins
  output logic                  ring_out_valid,
  output logic [HDR_BITS-1:0]   ring_out_hdr,
  output logic [FLIT_BITS-1:0]  ring_out_data,
  input  logic                  ring_out_credit,

  // sum stage
  input  logic                  sum_valid,
  input  logic [1:0]            sum_bank,
  input  logic [6:0]            sum_index,
  input  logic                  sum_result,
  input  logic [FLIT_BITS-1:0]  sum_data,

  // head chunk
  input  logic [1:0]            head,
  input  logic [7:0]            sent,
  input  logic [2:0]            head_k,
  input  logic [2:0]            head_tag,
  input  logic [2:0]            head_chunk,
  input  logic                  head_result,
  input  logic                  send_issue,
  input  logic [3:0][FLIT_BITS-1:0] bank_data,
  output logic                  bypass,
  output logic                  send_room,
  output logic                  send_busy,

  // result FIFO
  output logic                  result_push,
  output logic                  result_load,
  output logic [FLIT_BITS-1:0]  result_data,
  input  logic                  result_pop,

  output logic [3:0]            out_credits
);

  localparam logic [3:0] RESULT_SLOTS = 4'd8;

  logic                  credit_q;
  logic [3:0]            credits;
  logic [3:0]            result_free;

  logic                  send_read_valid;
  logic                  send_read_result;
  logic [6:0]            send_read_index;
  logic [8:0]            send_read_hdr;
  logic [3:0]            send_read_select;
  logic                  send_data_valid;
  logic                  send_data_result;
  logic [6:0]            send_data_index;
  logic [8:0]            send_data_hdr;
  logic [3:0]            send_data_select;

  logic                  ring_room;
  logic                  result_room;
  logic                  bypass_now;
  logic                  follow;
  logic                  bypass_ring;
  logic                  bypass_result;
  logic                  taken_ring;
  logic                  taken_result;
  logic                  send_read_follow;
  logic                  send_data_follow;
  logic                  follow_read_clk;
  logic                  follow_data_clk;
  logic [FLIT_BITS-1:0]  follow_read_data;
  logic [FLIT_BITS-1:0]  follow_data;
  logic                  ring_used;
  logic                  result_used;

  logic [FLIT_BITS-1:0]  out_data;
  logic [6:0]            out_index;
  logic [8:0]            out_chunk_hdr;
  logic                  to_ring;
  logic                  out_clk;
  logic                  out_valid_q;
  logic [15:0]           out_hdr_q;
  logic [FLIT_BITS-1:0]  out_data_q;

  // Register the credit port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= ring_out_credit;
    end
  end

  // Bypass a sum that is next in line
  assign ring_room = (credits != 4'd0);
  assign result_room = (result_free != 4'd0);
  assign send_busy = send_read_valid | send_data_valid;

  // A sum that is next while sends are in flight follows them through the send
  // pipeline in registers of its own, so that it is neither written back nor
  // read again, and the sends behind it never wait for its write.
  assign bypass = sum_valid & (sum_result ? result_room : ring_room) & (sum_bank == head)
                & ({1'b0, sum_index} == sent);
  assign bypass_now = bypass & ~send_busy;
  assign follow = bypass & send_busy;
  assign bypass_ring = bypass_now & ~sum_result;
  assign bypass_result = bypass_now & sum_result;
  assign taken_ring = bypass & ~sum_result;
  assign taken_result = bypass & sum_result;

  // Reserve room for a send from the bank, after any bypass in the same cycle
  always_comb begin
    if (head_result) begin
      send_room = taken_result ? (result_free > 4'd1) : result_room;
    end else begin
      send_room = taken_ring ? (credits > 4'd1) : ring_room;
    end
  end

  // Count ring-out credits and free result slots
  assign ring_used = taken_ring | (send_issue & ~head_result);
  assign result_used = taken_result | (send_issue & head_result);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      result_free <= RESULT_SLOTS;
    end else begin
      if (credit_q & ~ring_used) begin
        credits <= credits + 4'd1;
      end else if (ring_used & ~credit_q) begin
        credits <= credits - 4'd1;
      end
      if (result_pop & ~result_used) begin
        result_free <= result_free + 4'd1;
      end else if (result_used & ~result_pop) begin
        result_free <= result_free - 4'd1;
      end
    end
  end

  assign out_credits = credits;

  // Carry a send through the bank read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_read_valid <= 1'b0;
      send_data_valid <= 1'b0;
    end else begin
      send_read_valid <= send_issue | follow;
      send_data_valid <= send_read_valid;
    end
  end

  // Carry a following sum alongside
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_read_follow <= 1'b0;
      send_data_follow <= 1'b0;
    end else begin
      send_read_follow <= follow;
      send_data_follow <= send_read_follow;
    end
  end

  clock_gate u_cg_follow_read (
    .clk         (clk),
    .enable      (follow | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (follow_read_clk)
  );

  always_ff @(posedge follow_read_clk) begin
    follow_read_data <= sum_data;
  end

  clock_gate u_cg_follow_data (
    .clk         (clk),
    .enable      (send_read_follow | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (follow_data_clk)
  );

  always_ff @(posedge follow_data_clk) begin
    follow_data <= follow_read_data;
  end

  // The macro pair travels with the send as a one-hot select of its own, so
  // that the wide data select does not load the send count of the issue.
  // The chunk's tag, hop and chunk number travel with it too, because the head
  // moves on in the cycle that its last word issues.
  always_ff @(posedge clk) begin
    send_read_result <= head_result;
    send_read_index <= sent[6:0];
    send_read_hdr <= {head_tag, head_k, head_chunk};
    for (int b = 0; b < 4; b++) begin
      send_read_select[b] <= (sent[1:0] == 2'(b)) & ~follow;
    end
    send_data_result <= send_read_result;
    send_data_index <= send_read_index;
    send_data_hdr <= send_read_hdr;
    send_data_select <= send_read_select;
  end

  // Select the flit that leaves, from the bank or straight from the adder
  // A bypass needs no send in flight, so the select is the registered send
  // valid and stays off the bypass decision.
  always_comb begin
    out_data = send_data_valid ? (follow_data & {FLIT_BITS{send_data_follow}}) : sum_data;
    for (int b = 0; b < 4; b++) begin
      out_data = out_data | (bank_data[b] & {FLIT_BITS{send_data_valid & send_data_select[b]}});
    end
  end

  assign out_index = send_data_valid ? send_data_index : sum_index;
  assign out_chunk_hdr = send_data_valid ? send_data_hdr : {head_tag, head_k, head_chunk};
  assign to_ring = (send_data_valid & ~send_data_result) | bypass_ring;

  assign result_push = (send_data_valid & send_data_result) | bypass_result;
  assign result_load = (send_data_valid & send_data_result) | (sum_valid & sum_result);
  assign result_data = out_data;

  // Register the ring-out port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= to_ring;
    end
  end

  // The data register loads every sum bound for the ring, sent or not, to
  // keep the bypass decision out of the clock-gate enable.
  clock_gate u_cg_out (
    .clk         (clk),
    .enable      ((send_data_valid & ~send_data_result) | (sum_valid & ~sum_result) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_hdr_q <= {out_chunk_hdr, out_index};
    out_data_q <= out_data;
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_hdr = {4'd0, out_hdr_q};
  assign ring_out_data = out_data_q;

endmodule
