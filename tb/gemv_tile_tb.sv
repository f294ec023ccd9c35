// GEMV tile testbench

`timescale 1ns/1ps

module gemv_tile_tb;
  import gemv_pkg::*;

  localparam int FLITS_PER_OP = 896;
  localparam int RESULTS_PER_OP = 128;
  localparam int DATA_OPS = 4;
  localparam int SCHEDULE = 64;
  localparam int MAX_ERRORS = 30;
  localparam real DRIVE_NS = 0.1;
  localparam real REG_PERIOD_NS = 4.0;

  // Register addresses
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] PASS_WORDS = 16'h0008;
  localparam logic [15:0] BATCH = 16'h000C;
  localparam logic [15:0] OPS = 16'h0010;
  localparam logic [15:0] STATUS = 16'h0014;
  localparam logic [15:0] COLUMNS = 16'h0018;
  localparam logic [15:0] RING_RANK = 16'h1000;
  localparam logic [15:0] RING_TAG = 16'h1004;
  localparam logic [15:0] RING_STATUS = 16'h1008;
  localparam logic [15:0] RING_DROPS = 16'h100C;
  localparam logic [15:0] RING_CHUNKS = 16'h1010;

  // Link and stream policies
  localparam int EAGER = 0;
  localparam int GAPS = 1;
  localparam int MIRROR = 2;
  localparam int PROMPT = 0;
  localparam int DELAYED = 1;
  localparam int LATE = 3;
  localparam int JITTER = 4;
  localparam int LATE_CYCLES = 6;

  // Injected header faults
  localparam int STALE_TAG = 1;
  localparam int WRONG_INDEX = 2;
  localparam int WRONG_CHUNK = 3;
  localparam int WRONG_HOP = 4;
  localparam int REPEAT_PREVIOUS = 5;
  localparam int SKIP_AHEAD = 6;

  logic                   clk;
  logic                   rst_n;
  logic                   ring_in_valid;
  logic [HDR_BITS-1:0]    ring_in_hdr;
  logic [FLIT_BITS-1:0]   ring_in_data;
  logic                   ring_in_credit;
  logic                   ring_out_valid;
  logic [HDR_BITS-1:0]    ring_out_hdr;
  logic [FLIT_BITS-1:0]   ring_out_data;
  logic                   ring_out_credit;
  logic                   wfill_valid;
  logic [255:0]           wfill_data;
  logic                   wfill_ready;
  logic                   act_valid;
  logic [63:0]            act_data;
  logic                   act_ready;
  logic                   res_valid;
  logic [FLIT_BITS-1:0]   res_data;
  logic                   res_ready;
  logic                   reg_clk;
  logic                   reg_rst_n;
  logic                   reg_req;
  logic                   reg_we;
  logic [15:0]            reg_addr;
  logic [31:0]            reg_wdata;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  gemv_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_hdr     (ring_in_hdr),
    .ring_in_data    (ring_in_data),
    .ring_in_credit  (ring_in_credit),
    .ring_out_valid  (ring_out_valid),
    .ring_out_hdr    (ring_out_hdr),
    .ring_out_data   (ring_out_data),
    .ring_out_credit (ring_out_credit),
    .wfill_valid     (wfill_valid),
    .wfill_data      (wfill_data),
    .wfill_ready     (wfill_ready),
    .act_valid       (act_valid),
    .act_data        (act_data),
    .act_ready       (act_ready),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run state
  string test_name;
  string case_name;
  int    errors;
  int    seed;
  logic [31:0] random_state;
  real   period_ns;
  real   watchdog_ns;

  // Case data
  logic [31:0]  case_params [0:63];
  logic [147:0] case_ring_in [0:DATA_OPS*FLITS_PER_OP-1];
  logic [147:0] case_ring_out [0:DATA_OPS*FLITS_PER_OP-1];
  logic [127:0] case_result [0:DATA_OPS*RESULTS_PER_OP-1];
  int case_rank;
  int case_columns;
  int case_ops;
  int op_pass_words [0:DATA_OPS-1];
  int op_batch [0:DATA_OPS-1];
  logic [31:0] op_weight_seed [0:DATA_OPS-1];
  logic [31:0] op_act_seed [0:DATA_OPS-1];
  int op_pass_words_written [0:DATA_OPS-1];
  int op_batch_written [0:DATA_OPS-1];

  // Operation schedule: data operation and tag of each operation that the tile runs
  int sched_data [0:SCHEDULE-1];
  int sched_tag [0:SCHEDULE-1];
  int sched_count;
  int next_tag;

  // Core-side bookkeeping
  int  cycle;
  bit  core_rst_target;
  int  rst_fall_cycle;
  int  rst_rise_cycle;
  real rst_fall_time;
  bit  in_reset_quiet;
  bit  core_pulse_due;
  real core_pulse_ns;
  int  credit_first;

  // Weight fill source
  int  fill_sched;
  int  fill_beat;
  int  fill_limit;
  logic [31:0] fill_state;
  bit  fill_arm_ok;
  int  fill_beats_taken;
  int  fill_gap_pct;

  // Activation source
  int  act_sched;
  int  act_beat;
  int  act_limit;
  logic [31:0] act_state;
  bit  act_arm_ok;
  bit  act_hold_last;
  int  act_beats_taken;

  // Upstream link controller
  bit  up_link;
  int  up_release_cycle;
  int  up_skew;
  int  up_mode;
  int  up_gap_pct;
  bit  up_hold;
  bit  up_reserved_random;
  int  up_sched;
  int  up_flit;
  int  up_limit;
  int  up_credits;
  int  up_inflight;
  int  up_sent;
  int  up_initial_pulses;
  int  up_initial_first;
  int  up_initial_last;
  int  up_order [0:15];
  int  up_order_head;
  int  up_order_tail;
  logic [147:0] up_last_flit;
  int  up_pulses;
  int  up_due [0:15];

  // Injected flits, sent ahead of the stream flit (sched, flit)
  int  inject_count;
  int  inject_next;
  int  inject_sched [0:63];
  int  inject_flit [0:63];
  int  inject_kind [0:63];
  int  inject_now;
  int  injected;

  // Downstream link controller
  bit  dn_link;
  int  dn_release_cycle;
  int  dn_skew;
  int  dn_initial_delay;
  int  dn_initial_left;
  int  dn_mode;
  int  dn_delay_pct;
  bit  dn_hold;
  int  dn_given;
  int  dn_pending;
  int  dn_mirror;
  int  dn_taken;
  int  dn_due [0:15];
  int  out_sched;
  int  out_flit;
  int  out_total;

  // Result sink
  int  res_sched;
  int  res_flit;
  int  res_ready_pct;
  logic res_ready_before;
  int  res_total;

  // Measurements of the workload
  int out_first_cycle [0:SCHEDULE-1];
  int out_chunk_first [0:SCHEDULE-1][0:6];
  int out_chunk_last [0:SCHEDULE-1][0:6];
  int in_chunk_first [0:SCHEDULE-1][0:6];
  int in_chunk_last [0:SCHEDULE-1][0:6];
  int res_first_cycle [0:SCHEDULE-1];
  int res_last_cycle [0:SCHEDULE-1];
  int out_chunk_gap [0:SCHEDULE-1][0:6];
  int out_chunk_gap_after [0:SCHEDULE-1][0:6];
  int res_gap [0:SCHEDULE-1];
  int res_gap_after [0:SCHEDULE-1];
  int window_pulses;
  bit window_open;

  // Register host
  int  reg_cycle;
  bit  reg_rst_target;
  int  reg_rst_fall;
  int  reg_rst_rise;
  bit  reg_ack_before;
  bit  host_go;
  bit  host_busy;
  bit  host_acked;
  bit  host_we;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;
  int  host_state;
  int  host_wait;
  int  host_req_reg_cycle;
  int  host_latency;
  int  host_aborted;
  int  host_completed;
  int  reg_pulse_cycle;
  real reg_pulse_ns;

  // Helpers

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int random_below(input int limit);
    random_state = xorshift(random_state);
    return int'(random_state % limit);
  endfunction

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR at %s (cycle %0d): %s", now(), cycle, message);
    end
  endfunction

  function automatic int fill_beats(input int sched);
    int data;
    data = sched_data[sched];
    return (64 / op_batch[data]) * 4 * op_pass_words[data];
  endfunction

  function automatic int act_beats(input int sched);
    int data;
    data = sched_data[sched];
    return op_batch[data] * op_pass_words[data] / 4;
  endfunction

  function automatic logic [147:0] with_tag(input logic [147:0] flit, input int tag);
    logic [147:0] retagged;
    retagged = flit;
    retagged[128+15:128+13] = tag[2:0];
    return retagged;
  endfunction

  function automatic logic [147:0] upstream_flit(input int sched, input int flit);
    return with_tag(case_ring_in[sched_data[sched]*FLITS_PER_OP + flit], sched_tag[sched]);
  endfunction

  // Clocks

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    high = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(high) clk = 1'b1;
      #(period_ns - high) clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(1.37);
    forever begin
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b0;
    end
  end

  // Core-side models, one step each clk cycle, just after the edge

  always @(posedge clk) begin
    #(DRIVE_NS);
    core_step();
  end

  task automatic core_step();
    cycle++;

    // Apply a reset change of the core domain and of the link controllers
    if (rst_n !== core_rst_target) begin
      rst_n = core_rst_target;
      if (!rst_n) note_core_fall();
      else note_core_rise();
    end

    // Pulse rst_n for less than a cycle
    if (core_pulse_due) begin
      core_pulse_due = 1'b0;
      rst_n = 1'b0;
      note_core_fall();
      note_core_rise();
      fork
        #(core_pulse_ns) rst_n = 1'b1;
      join_none
    end
    in_reset_quiet = !rst_n && cycle >= rst_fall_cycle + 4;

    // Check that no port accepts a transfer in reset
    if (in_reset_quiet) begin
      if (ring_in_credit !== 1'b0) fail("ring_in_credit high while the core is in reset");
      if (ring_out_valid !== 1'b0) fail("ring_out_valid high while the core is in reset");
      if (res_valid !== 1'b0) fail("res_valid high while the core is in reset");
      if (wfill_ready !== 1'b0) fail("wfill_ready high while the core is in reset");
      if (act_ready !== 1'b0) fail("act_ready high while the core is in reset");
    end

    upstream_step();
    downstream_step();
    result_step();
    fill_step();
    act_step();

    // Judge the initial credits once they are due
    if (rst_n && cycle == rst_rise_cycle + 32) begin
      check_initial_credits();
    end
  endtask

  function automatic void note_core_fall();
    rst_fall_cycle = cycle;
    rst_fall_time = $realtime;
    fill_arm_ok = 1'b0;
    act_arm_ok = 1'b0;
    up_link = 1'b0;
    dn_link = 1'b0;
  endfunction

  function automatic void note_core_rise();
    rst_rise_cycle = cycle;
    up_release_cycle = cycle + up_skew;
    dn_release_cycle = cycle + dn_skew;
    up_initial_pulses = 0;
    up_initial_first = -1;
    up_initial_last = -1;
  endfunction

  task automatic check_initial_credits();
    if (up_initial_pulses != 8) begin
      fail($sformatf("%0d initial ring-in credits after reset, expected 8", up_initial_pulses));
    end else if (up_initial_first < rst_rise_cycle + credit_first - 1
                 || up_initial_last > rst_rise_cycle + credit_first + 8) begin
      fail($sformatf("initial ring-in credits in cycles %0d to %0d after rst_n rose, expected %0d to %0d",
                     up_initial_first - rst_rise_cycle, up_initial_last - rst_rise_cycle,
                     credit_first, credit_first + 7));
    end
    if (up_credits + up_inflight != 8) begin
      fail($sformatf("upstream holds %0d credits after reset, expected 8", up_credits + up_inflight));
    end
    $display("[%s] initial ring-in credits in cycles %0d to %0d after rst_n rose, upstream released at %0d",
             now(), up_initial_first - rst_rise_cycle, up_initial_last - rst_rise_cycle, up_skew);
  endtask

  // Upstream rank's link controller on ring in

  function automatic logic [147:0] injected_flit(input int kind);
    logic [147:0] flit;
    logic [147:0] base;
    base = up_sched < sched_count ? upstream_flit(up_sched, up_flit) : '0;
    flit = base;
    flit[127:0] = {random_state, xorshift(random_state), ~random_state, 32'h0BAD_F17};
    case (kind)
      STALE_TAG: flit[128+15:128+13] = base[128+15:128+13] - 3'd1;
      WRONG_INDEX: flit[128+6:128] = base[128+6:128] + 7'd1;
      WRONG_CHUNK: flit[128+9:128+7] = base[128+9:128+7] + 3'd1;
      WRONG_HOP: flit[128+12:128+10] = base[128+12:128+10] + 3'd1;
      REPEAT_PREVIOUS: flit = up_last_flit;
      SKIP_AHEAD: begin
        flit[128+6:128] = 7'd0;
        flit[128+9:128+7] = base[128+9:128+7] - 3'd1;
        flit[128+12:128+10] = base[128+12:128+10] + 3'd1;
      end
      default: begin
        flit[128+6:128] = 7'd77;
        flit[128+12:128+10] = 3'd5;
      end
    endcase
    return flit;
  endfunction

  task automatic upstream_step();
    bit stream_ready;
    bit send;
    int id;
    logic [147:0] flit;
    ring_in_valid = 1'b0;
    ring_in_hdr = '0;
    ring_in_data = '0;

    if (!up_link) begin
      if (rst_n && cycle >= up_release_cycle) begin
        up_link = 1'b1;
        up_credits = 0;
        up_inflight = 0;
        up_order_head = 0;
        up_order_tail = 0;
      end else begin
        return;
      end
    end

    // Send with the oldest credit once it is due
    stream_ready = up_sched < up_limit && up_sched < sched_count;
    if (up_mode == MIRROR) begin
      stream_ready = stream_ready && up_sent < out_total;
    end
    send = 1'b0;
    id = -1;
    if (up_credits > 0 && !up_hold && up_due[(up_pulses - up_credits) % 16] <= cycle) begin
      if (inject_now > 0) begin
        flit = injected_flit(STALE_TAG + 6);
        inject_now--;
        send = 1'b1;
      end else if (stream_ready && inject_next < inject_count && inject_sched[inject_next] == up_sched
                   && inject_flit[inject_next] == up_flit) begin
        flit = injected_flit(inject_kind[inject_next]);
        inject_next++;
        send = 1'b1;
      end else if (stream_ready && !(up_mode == GAPS && random_below(100) < up_gap_pct)) begin
        flit = upstream_flit(up_sched, up_flit);
        if (up_reserved_random) begin
          flit[147:144] = random_state[7:4];
        end
        id = up_sched * 8 + up_flit / 128;
        up_last_flit = flit;
        up_sent++;
        up_flit++;
        if (up_flit == FLITS_PER_OP) begin
          up_flit = 0;
          up_sched++;
        end
        send = 1'b1;
      end
    end
    if (send) begin
      if (id < 0) begin
        injected++;
      end
      ring_in_valid = 1'b1;
      ring_in_hdr = flit[147:128];
      ring_in_data = flit[127:0];
      up_credits--;
      up_inflight++;
      up_order[up_order_tail] = id;
      up_order_tail = (up_order_tail + 1) % 16;
    end

    // Count a credit pulse, due in the next cycle, or LATE_CYCLES after it in LATE mode
    if (ring_in_credit === 1'b1) begin
      if (window_open) window_pulses++;
      if (up_inflight > (send ? 1 : 0)) begin
        id = up_order[up_order_head];
        up_order_head = (up_order_head + 1) % 16;
        up_inflight--;
        if (id >= 0) begin
          if (in_chunk_first[id / 8][id % 8] < 0) in_chunk_first[id / 8][id % 8] = cycle;
          in_chunk_last[id / 8][id % 8] = cycle;
        end
      end else begin
        up_initial_pulses++;
        if (up_initial_first < 0) up_initial_first = cycle;
        up_initial_last = cycle;
      end
      up_due[up_pulses % 16] = cycle + (up_mode == LATE ? LATE_CYCLES : 1);
      up_pulses++;
      up_credits++;
      if (up_credits + up_inflight > 8) begin
        fail($sformatf("ring-in credit overflow: upstream holds %0d credits", up_credits + up_inflight));
      end
    end
  endtask

  // Downstream rank's link controller on ring out

  task automatic downstream_step();
    bit pulse;
    logic [147:0] expected;
    logic [147:0] seen;
    int data;
    int hop;
    ring_out_credit = 1'b0;

    if (!dn_link) begin
      if (rst_n && cycle >= dn_release_cycle) begin
        dn_link = 1'b1;
        dn_given = 0;
        dn_pending = 0;
        dn_mirror = 0;
        dn_initial_left = 8;
      end else begin
        return;
      end
    end

    // Return a credit for a flit taken in an earlier cycle, once it is due
    pulse = 1'b0;
    if (dn_mode == MIRROR) begin
      if (dn_mirror > 0) begin
        dn_mirror--;
        pulse = 1'b1;
      end
    end else if (dn_initial_left > 0) begin
      if (cycle >= rst_rise_cycle + 16 + dn_initial_delay) begin
        dn_initial_left--;
        pulse = 1'b1;
      end
    end else if (dn_pending > 0 && !dn_hold && !(dn_mode == DELAYED && random_below(100) < dn_delay_pct)
                 && dn_due[(dn_taken - dn_pending) % 16] <= cycle) begin
      dn_pending--;
      pulse = 1'b1;
    end
    if (pulse) begin
      ring_out_credit = 1'b1;
      dn_given++;
    end

    // Mirror the tile's own buffer in lockstep
    if (dn_mode == MIRROR && ring_in_credit === 1'b1) begin
      dn_mirror++;
    end

    // Take and check a flit
    if (ring_out_valid === 1'b1) begin
      seen = {ring_out_hdr, ring_out_data};
      if (dn_given == 0) begin
        fail("ring_out flit sent without a credit");
      end else begin
        dn_given--;
      end
      dn_pending++;

      // Draw when its credit is due, 1 or 2 cycles on in JITTER mode. Credits leave in order, one
      // a pulse, so one drawn at 1 cycle behind one drawn at 2 also comes 2 cycles after its flit.
      dn_due[dn_taken % 16] = cycle + 1 + (dn_mode == JITTER ? random_below(2) : 0);
      dn_taken++;
      if (out_sched >= sched_count) begin
        fail($sformatf("unexpected ring-out flit, header %05h", ring_out_hdr));
      end else begin
        data = sched_data[out_sched];
        expected = with_tag(case_ring_out[data*FLITS_PER_OP + out_flit], sched_tag[out_sched]);
        if (seen !== expected) begin
          fail($sformatf("ring-out flit %0d of operation %0d: header %05h data %032h, expected header %05h data %032h",
                         out_flit, out_sched, seen[147:128], seen[127:0], expected[147:128], expected[127:0]));
        end
        hop = out_flit / 128;
        if (out_flit == 0) out_first_cycle[out_sched] = cycle;
        if (out_flit % 128 == 0) begin
          out_chunk_first[out_sched][hop] = cycle;
        end else if (cycle - out_chunk_last[out_sched][hop] - 1 > out_chunk_gap[out_sched][hop]) begin
          out_chunk_gap[out_sched][hop] = cycle - out_chunk_last[out_sched][hop] - 1;
          out_chunk_gap_after[out_sched][hop] = out_flit % 128;
        end
        out_chunk_last[out_sched][hop] = cycle;
        out_total++;
        out_flit++;
        if (out_flit == FLITS_PER_OP) begin
          $display("[%s] operation %0d: ring out complete", now(), out_sched);
          out_flit = 0;
          out_sched++;
        end
      end
    end
  endtask

  // NoC router on the result port, which is not reset with the core

  task automatic result_step();
    logic [127:0] expected;

    // Take no flit in reset, where the operation is lost and a power-up state is random, nor in the
    // cycles before a short reset reaches the core
    if (res_valid === 1'b1 && rst_n && cycle >= rst_fall_cycle + 4) begin
      if (res_ready_before !== 1'b1) begin
        fail("res_valid high although res_ready was low two cycles earlier");
      end
      if (res_sched >= sched_count) begin
        fail("unexpected result flit");
      end else begin
        expected = case_result[sched_data[res_sched]*RESULTS_PER_OP + res_flit];
        if (res_data !== expected) begin
          fail($sformatf("result flit %0d of operation %0d: %032h, expected %032h", res_flit, res_sched, res_data, expected));
        end
        if (res_flit == 0) begin
          res_first_cycle[res_sched] = cycle;
        end else if (cycle - res_last_cycle[res_sched] - 1 > res_gap[res_sched]) begin
          res_gap[res_sched] = cycle - res_last_cycle[res_sched] - 1;
          res_gap_after[res_sched] = res_flit;
        end
        res_last_cycle[res_sched] = cycle;
        res_total++;
        res_flit++;
        if (res_flit == RESULTS_PER_OP) begin
          $display("[%s] operation %0d: result complete", now(), res_sched);
          res_flit = 0;
          res_sched++;
        end
      end
    end

    // Drive res_ready for this cycle and keep the last cycle's for the next check
    res_ready_before = res_ready;
    res_ready = random_below(100) < res_ready_pct;
  endtask

  // NoC router on weight fill, which is not reset with the core

  function automatic logic [255:0] fill_word(input logic [31:0] state);
    logic [255:0] beat;
    logic [31:0] word;
    word = state;
    for (int i = 0; i < 8; i++) begin
      word = xorshift(word);
      beat[32*i +: 32] = word;
    end
    return beat;
  endfunction

  task automatic fill_step();
    logic [255:0] beat;
    bit gap;
    if (wfill_ready === 1'b1 && !fill_arm_ok && cycle >= rst_fall_cycle + 4) begin
      fail("wfill_ready high before the fill stream was armed");
    end
    gap = fill_gap_pct > 0 && random_below(100) < fill_gap_pct;
    if (fill_sched < fill_limit && fill_sched < sched_count && !gap) begin
      beat = fill_word(fill_state);
      wfill_valid = 1'b1;
      wfill_data = beat;
      if (wfill_ready === 1'b1) begin
        fill_state = beat[255:224];
        fill_beats_taken++;
        fill_beat++;
        if (fill_beat == fill_beats(fill_sched)) begin
          fill_beat = 0;
          fill_sched++;
          if (fill_sched < sched_count) fill_state = op_weight_seed[sched_data[fill_sched]];
        end
      end
    end else begin
      wfill_valid = 1'b0;
      wfill_data = fill_word(fill_state ^ 32'h5A5A_0001);
    end
  endtask

  // NoC router on activation

  task automatic act_step();
    logic [63:0] beat;
    logic [31:0] first;
    bit last;
    if (act_ready === 1'b1 && !act_arm_ok && cycle >= rst_fall_cycle + 4) begin
      fail("act_ready high before the activation stream was armed");
    end
    last = act_sched < sched_count && act_beat == act_beats(act_sched) - 1;
    if (act_sched < act_limit && act_sched < sched_count && !(act_hold_last && last)) begin
      first = xorshift(act_state);
      beat = {xorshift(first), first};
      act_valid = 1'b1;
      act_data = beat;
      if (act_ready === 1'b1) begin
        act_state = beat[63:32];
        act_beats_taken++;
        act_beat++;
        if (act_beat == act_beats(act_sched)) begin
          act_beat = 0;
          act_sched++;
          if (act_sched < sched_count) act_state = op_act_seed[sched_data[act_sched]];
        end
      end
    end else begin
      act_valid = 1'b0;
      act_data = {act_state, ~act_state};
    end
  endtask

  // Register host on reg_clk, driving the address late in its budget

  localparam int HOST_IDLE = 0;
  localparam int HOST_WAIT_ACK = 1;
  localparam int HOST_WAIT_LOW = 2;

  always @(posedge reg_clk) begin
    #(0.2);
    host_step();
  end

  function automatic bit core_held_in_reset();
    return !rst_n && $realtime - rst_fall_time > 4.0 * period_ns + 3.0 * REG_PERIOD_NS;
  endfunction

  task automatic host_step();
    bit ack;
    reg_cycle++;
    ack = reg_ack === 1'b1;

    // The synchronized reset of a pulse reaches reg_ack two edges later, so an acknowledge at
    // the next edge is not judged
    if (reg_cycle == reg_pulse_cycle + 1) ack = 1'b0;

    // Apply a reset change of the register domain
    if (reg_rst_n !== reg_rst_target) begin
      reg_rst_n = reg_rst_target;
      if (!reg_rst_n) reg_rst_fall = reg_cycle;
      else reg_rst_rise = reg_cycle;
    end

    if (ack && !reg_ack_before && core_held_in_reset()) begin
      fail("reg_ack rose while the core domain was in reset");
    end
    reg_ack_before = ack;

    // Pulse the register reset for less than a cycle, dropping the access under way
    if (reg_cycle == reg_pulse_cycle) begin
      $display("[%s] register reset pulse of %0.1f ns", now(), reg_pulse_ns);
      if (host_busy && !host_acked) host_aborted++;
      host_busy = 1'b0;
      host_state = HOST_IDLE;
      reg_req = 1'b0;
      reg_rst_fall = reg_cycle;
      reg_rst_n = 1'b0;
      #(reg_pulse_ns);
      reg_rst_n = 1'b1;
      reg_rst_rise = reg_cycle;
      return;
    end

    if (!reg_rst_n) begin
      if (host_busy && !host_acked) begin
        $display("[%s] register reset drops the access to %04h", now(), host_addr);
        host_aborted++;
      end
      host_busy = 1'b0;
      host_state = HOST_IDLE;
      reg_req = 1'b0;
      // Allow the random state of a power-up two more edges to flush the acknowledge synchronizer
      if (ack && reg_cycle >= reg_rst_fall + (reg_rst_fall == 0 ? 4 : 2)) begin
        fail("reg_ack high during register reset");
      end
      return;
    end

    // Finish the access under way
    if (host_state == HOST_WAIT_ACK) begin
      if (ack) begin
        host_rdata = reg_rdata;
        host_acked = 1'b1;
        host_latency = reg_cycle - host_req_reg_cycle;
        if (host_we && reg_rdata !== 32'h0) begin
          fail($sformatf("reg_rdata %08h after a write, expected 0", reg_rdata));
        end
        reg_req = 1'b0;
        host_wait = 0;
        host_state = HOST_WAIT_LOW;
      end else begin
        if (rst_n) host_wait++;
        if (host_wait > 64) begin
          fail($sformatf("no reg_ack for the access to %04h", host_addr));
          host_rdata = 32'hDEAD_BEEF;
          host_acked = 1'b1;
          reg_req = 1'b0;
          host_busy = 1'b0;
          host_state = HOST_IDLE;
        end
      end
      return;
    end
    if (host_state == HOST_WAIT_LOW) begin
      if (ack) begin
        if (++host_wait > 64) begin
          fail("reg_ack held after reg_req fell");
          host_busy = 1'b0;
          host_state = HOST_IDLE;
        end
        return;
      end
      host_busy = 1'b0;
      host_completed++;
      host_state = HOST_IDLE;
    end else if (ack) begin
      fail("reg_ack high without a request");
    end

    // Raise the next request as soon as reg_ack is low
    if (host_go) begin
      host_go = 1'b0;
      host_busy = 1'b1;
      host_acked = 1'b0;
      host_wait = 0;
      host_req_reg_cycle = reg_cycle;
      host_state = HOST_WAIT_ACK;
      if (host_we && host_addr[15:2] == CTRL[15:2]) begin
        if (host_wdata[1]) fill_arm_ok = 1'b1;
        if (host_wdata[2]) act_arm_ok = 1'b1;
      end

      // Raise the request early and settle the address late
      reg_req = 1'b1;
      reg_we = !host_we;
      reg_addr = ~host_addr;
      reg_wdata = ~host_wdata;
      #(1.7);
      reg_we = host_we;
      reg_addr = host_addr;
      reg_wdata = host_wdata;
    end
  endtask

  // Register access from the test

  // A new request may be queued once the last one has its acknowledge
  task automatic host_request(input bit we, input logic [15:0] addr, input logic [31:0] wdata);
    while (host_go || (host_busy && !host_acked)) @(posedge reg_clk);
    host_we = we;
    host_addr = addr;
    host_wdata = wdata;
    host_go = 1'b1;
  endtask

  task automatic host_finish(output logic [31:0] rdata);
    int waited;
    waited = 0;
    while (host_go || (host_busy && !host_acked)) begin
      @(posedge reg_clk);
      waited++;
      if (waited > 20000) begin
        fail("register access never finished");
        finish_run();
      end
    end
    rdata = host_rdata;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    host_request(1'b1, addr, wdata);
    host_finish(ignored);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    host_request(1'b0, addr, 32'h0);
    host_finish(rdata);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s (%04h) reads %08h, expected %08h under mask %08h", name, addr, value, expected, mask));
    end
  endtask

  // Waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic wait_ring_out(input int sched, input int flits, input int limit, input string what);
    int start;
    start = cycle;
    while (out_sched < sched || (out_sched == sched && out_flit < flits)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: ring out has not reached flit %0d of operation %0d after %0d cycles", what, flits, sched, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_results(input int upto, input int limit, input string what);
    int start;
    start = cycle;
    while (res_sched < upto || out_sched < upto) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: operation %0d not finished after %0d cycles (ring out %0d/%0d, result %0d/%0d, ring in %0d/%0d with %0d credits and %0d flits outstanding, ring-out credits %0d)",
                       what, upto - 1, limit, out_sched, out_flit, res_sched, res_flit, up_sched, up_flit,
                       up_credits, up_inflight, dn_given));
        finish_run();
      end
    end
  endtask

  // Schedule

  task automatic schedule(input int data);
    sched_data[sched_count] = data;
    sched_tag[sched_count] = next_tag;
    next_tag = (next_tag + 1) % 8;
    out_first_cycle[sched_count] = -1;
    res_first_cycle[sched_count] = -1;
    res_gap[sched_count] = 0;
    for (int hop = 0; hop < 7; hop++) begin
      in_chunk_first[sched_count][hop] = -1;
      out_chunk_first[sched_count][hop] = -1;
      out_chunk_gap[sched_count][hop] = 0;
    end
    if (fill_sched == sched_count && fill_beat == 0) fill_state = op_weight_seed[data];
    if (act_sched == sched_count && act_beat == 0) act_state = op_act_seed[data];
    sched_count++;
  endtask

  task automatic open_streams(input int upto);
    fill_limit = upto;
    act_limit = upto;
    up_limit = upto;
  endtask

  // Drop everything in flight and restart every source at the next scheduled operation
  task automatic restart_schedule();
    fill_sched = sched_count;
    fill_beat = 0;
    act_sched = sched_count;
    act_beat = 0;
    up_sched = sched_count;
    up_flit = 0;
    out_sched = sched_count;
    out_flit = 0;
    res_sched = sched_count;
    res_flit = 0;
    inject_next = inject_count;
    next_tag = 0;
    open_streams(sched_count);
  endtask

  task automatic configure(input int data);
    reg_write(RING_RANK, case_rank);
    reg_write(PASS_WORDS, op_pass_words_written[data]);
    reg_write(BATCH, op_batch_written[data]);
  endtask

  task automatic start_operations(input int count);
    reg_write(CTRL, 32'h7);
    reg_write(OPS, count);
  endtask

  function automatic int op_cycles(input int data);
    int compute;
    int fill;
    compute = 64 * op_pass_words[data];
    fill = 4 * op_pass_words[data] * (64 / op_batch[data]);
    return (compute > fill ? compute : fill) + 1500;
  endfunction

  // Resets

  task automatic core_reset(input int hold, input int skew, input int initial_delay);
    $display("[%s] core reset: link controller released %0d cycles after the tile, credits returned from cycle %0d",
             now(), skew, 16 + initial_delay);
    up_skew = skew;
    dn_skew = skew;
    dn_initial_delay = initial_delay;
    core_rst_target = 1'b0;
    wait_cycles(hold);
    restart_schedule();
  endtask

  // The link controllers restart only once the core is in reset, because the tile can still
  // send for 3 cycles after the pulse
  task automatic core_pulse();
    $display("[%s] core reset pulse of %0.1f ns", now(), core_pulse_ns);
    up_skew = 5;
    dn_skew = 5;
    dn_initial_delay = 0;
    core_pulse_due = 1'b1;
    wait_cycles(1);
    restart_schedule();
  endtask

  task automatic core_release();
    core_rst_target = 1'b1;
    while (rst_n !== 1'b1) @(posedge clk);
  endtask

  task automatic power_up();
    $display("[%s] power-up reset", now());
    core_rst_target = 1'b0;
    reg_rst_target = 1'b0;
    wait_cycles(24);
    wait_reg_cycles(4);
    reg_rst_target = 1'b1;
    core_rst_target = 1'b1;
    wait_cycles(40);
  endtask

  task automatic check_reset_values(input string when);
    $display("[%s] reset values %s", now(), when);
    reg_expect(ID, 32'h5047_4D56, 32'hFFFF_FFFF, "ID");
    reg_expect(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
    reg_expect(PASS_WORDS, 32'd256, 32'hFFFF_FFFF, "PASS_WORDS");
    reg_expect(BATCH, 32'd4, 32'hFFFF_FFFF, "BATCH");
    reg_expect(OPS, 32'h0, 32'hFFFF_FFFF, "OPS");
    reg_expect(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS");
    reg_expect(COLUMNS, MAC_COLUMNS, 32'hFFFF_FFFF, "COLUMNS");
    reg_expect(RING_RANK, 32'h0, 32'hFFFF_FFFF, "RING_RANK");
    reg_expect(RING_TAG, 32'h0, 32'hFFFF_FFFF, "RING_TAG");
    reg_expect(RING_STATUS, 32'h0008_0000, 32'hFFFF_FFFF, "RING_STATUS");
    reg_expect(RING_DROPS, 32'h0, 32'hFFFF_FFFF, "RING_DROPS");
    reg_expect(RING_CHUNKS, 32'h0, 32'hFFFF_FFFF, "RING_CHUNKS");
  endtask

  // Check the idle state after the scheduled operations
  task automatic check_idle(input int finished, input int chunks, input int drops);
    logic [31:0] value;
    wait_cycles(200);
    $display("[%s] idle checks", now());
    if (up_sched == sched_count && up_link && (up_credits != 8 || up_inflight != 0)) begin
      fail($sformatf("upstream holds %0d credits with %0d flits outstanding at idle, expected 8 and 0", up_credits, up_inflight));
    end
    if (dn_link && dn_mode != MIRROR && dn_given + dn_pending != 8) begin
      fail($sformatf("downstream sees %0d credits at the tile, expected 8", dn_given + dn_pending));
    end
    reg_expect(OPS, 32'h0, 32'hFFFF, "OPS");
    reg_expect(STATUS, finished << 16, 32'hFFFF_0001, "STATUS");
    reg_expect(RING_STATUS, 32'h0008_0000, 32'h000F_0F00, "RING_STATUS");
    reg_expect(RING_DROPS, drops, 32'hFFFF, "RING_DROPS");
    reg_expect(RING_CHUNKS, chunks, 32'hFFFF, "RING_CHUNKS");
    if (res_sched != sched_count || out_sched != sched_count) begin
      fail("scheduled operations left unfinished");
    end
    reg_read(STATUS, value);
  endtask

  // Workload at batch 4 with 256-word passes

  task automatic test_workload();
    logic [31:0] columns;
    logic [31:0] batch;
    real macs;
    real cycles;
    real in_rate;
    real out_rate;
    real rate;

    configure(0);
    reg_read(COLUMNS, columns);
    reg_read(BATCH, batch);
    for (int op = 0; op < case_ops; op++) schedule(op);
    open_streams(sched_count);
    start_operations(case_ops);
    wait_results(sched_count, case_ops * op_cycles(0) + 4000, "workload");
    check_idle(case_ops, 8 * case_ops, 0);

    // Steady state from the second operation to the last
    macs = real'(case_ops - 2) * 64.0 * real'(op_pass_words[0]) * 2.0 * real'(columns[4:0]) * 4.0;
    cycles = real'(out_first_cycle[case_ops - 1] - out_first_cycle[1]);
    in_rate = 1000.0;
    out_rate = 1000.0;
    for (int op = 1; op < case_ops; op++) begin
      for (int hop = 0; hop < 7; hop++) begin
        rate = 128.0 / real'(in_chunk_last[op][hop] - in_chunk_first[op][hop] + 1);
        if (rate < in_rate) in_rate = rate;
        if (hop > 0) begin
          rate = 128.0 / real'(out_chunk_last[op][hop] - out_chunk_first[op][hop] + 1);
          if (rate < out_rate) out_rate = rate;
        end
      end
    end
    if (cycles <= 0.0 || in_rate > 1.0 || out_rate > 1.0) begin
      fail("workload figures cannot be measured");
    end else begin
      $display("FIGURE macs_per_cycle %0.2f", macs / cycles);
      $display("FIGURE mac_columns %0d", columns[4:0]);
      $display("FIGURE batch_tokens %0d", batch[3:0]);
      $display("FIGURE ring_in_flits_per_cycle %0.3f", in_rate);
      $display("FIGURE ring_out_flits_per_cycle %0.3f", out_rate);
    end
  endtask

  // Chunk boundaries and operation period at 16-word passes

  // The four operations of the short case run in turn, with a gap-free fill, eager upstream flits,
  // prompt credits and res_ready high. The ring settles one chunk behind the slices: the first
  // operation sends its first chunk as the slices write it, and in the second the adds of the next
  // chunk take the bank's read port from its sends until they end. From the third operation on,
  // each operation must send its seven ring-out chunks in 896 consecutive cycles and its reduced
  // chunk in 128 consecutive cycles, and the next operation must send its first flit 129 cycles
  // after the last flit of hop 6. The interface gives no latency from the ring to the result pins,
  // so this leaves exactly the 128 issue cycles of the reduced chunk between the two operations,
  // and operations start 64 x PASS_WORDS cycles apart.
  task automatic test_chunk_rate();
    localparam int RATE_OPS = 16;
    localparam int STEADY_FROM = 2;
    logic [31:0] columns;
    int chunk_cycles;
    int idle;
    int most_idle;
    int period;
    int period_least;
    int period_most;
    int offset;
    int offset_least;
    int offset_most;
    real macs;
    real cycles;

    configure(0);
    reg_read(COLUMNS, columns);
    for (int op = 0; op < RATE_OPS; op++) schedule(op % case_ops);
    open_streams(sched_count);
    start_operations(RATE_OPS);
    wait_results(sched_count, RATE_OPS * op_cycles(0) + 4000, "chunk rate");
    check_idle(RATE_OPS, 8 * RATE_OPS, 0);
    for (int op = 0; op < RATE_OPS; op++) begin
      $display("[%s] operation %0d: ring-out hops 0 to 6 from cycles %0d %0d %0d %0d %0d %0d %0d, result from cycle %0d",
               now(), op, out_chunk_first[op][0], out_chunk_first[op][1], out_chunk_first[op][2], out_chunk_first[op][3],
               out_chunk_first[op][4], out_chunk_first[op][5], out_chunk_first[op][6], res_first_cycle[op]);
    end

    // Chunks back to back within each operation, and the reduced chunk between operations
    most_idle = 0;
    offset_least = 1 << 30;
    offset_most = -(1 << 30);
    for (int op = STEADY_FROM; op < RATE_OPS; op++) begin
      for (int hop = 0; hop < 7; hop++) begin
        chunk_cycles = out_chunk_last[op][hop] - out_chunk_first[op][hop] + 1;
        if (chunk_cycles != 128) begin
          fail($sformatf("ring-out chunk of hop %0d of operation %0d took %0d cycles, expected 128", hop, op, chunk_cycles));
        end
        if (hop < 6) begin
          idle = out_chunk_first[op][hop + 1] - out_chunk_last[op][hop] - 1;
          if (idle > most_idle) most_idle = idle;
          if (idle != 0) begin
            fail($sformatf("operation %0d: %0d idle ring-out cycles after the last flit of hop %0d (cycle %0d), expected none",
                           op, idle, hop, out_chunk_last[op][hop]));
          end
        end
      end
      chunk_cycles = res_last_cycle[op] - res_first_cycle[op] + 1;
      if (chunk_cycles != 128) begin
        fail($sformatf("result chunk of operation %0d took %0d cycles with res_ready high, expected 128", op, chunk_cycles));
      end
      offset = res_first_cycle[op] - out_chunk_last[op][6];
      if (offset < offset_least) offset_least = offset;
      if (offset > offset_most) offset_most = offset;
      if (op + 1 < RATE_OPS) begin
        idle = out_first_cycle[op + 1] - out_chunk_last[op][6] - 1 - 128;
        if (idle > most_idle) most_idle = idle;
        if (idle != 0) begin
          fail($sformatf("operation %0d: first ring-out flit %0d cycles after the last of operation %0d, expected 129 (the reduced chunk between)",
                         op + 1, out_first_cycle[op + 1] - out_chunk_last[op][6], op));
        end
      end
    end

    // Operation period in the steady state
    period_least = 1 << 30;
    period_most = 0;
    for (int op = STEADY_FROM; op + 1 < RATE_OPS; op++) begin
      period = out_first_cycle[op + 1] - out_first_cycle[op];
      if (period < period_least) period_least = period;
      if (period > period_most) period_most = period;
      if (period != 64 * op_pass_words[0]) begin
        fail($sformatf("operations %0d and %0d started %0d cycles apart, expected %0d", op, op + 1, period, 64 * op_pass_words[0]));
      end
    end
    $display("[%s] operations %0d to %0d: started %0d to %0d cycles apart, results from %0d to %0d cycles after the last ring-out flit",
             now(), STEADY_FROM, RATE_OPS - 1, period_least, period_most, offset_least, offset_most);
    macs = real'(RATE_OPS - 1 - STEADY_FROM) * 64.0 * real'(op_pass_words[0]) * 2.0 * real'(columns[4:0]) * 4.0;
    cycles = real'(out_first_cycle[RATE_OPS - 1] - out_first_cycle[STEADY_FROM]);
    if (cycles <= 0.0) begin
      fail("chunk rate figures cannot be measured");
    end else begin
      $display("FIGURE ring_out_boundary_idle_cycles %0d", most_idle);
      $display("FIGURE operation_period_cycles %0d", period_most);
      $display("FIGURE macs_per_cycle_16_words %0.2f", macs / cycles);
    end
  endtask

  // Chunk timing with slow links at 16-word passes

  // The upstream link controller sends each flit LATE_CYCLES after the credit pulse that allows
  // it, the most that the interface allows for one flit per cycle, and the downstream one returns
  // each credit 1 or 2 cycles after its flit. The first 8 flits take the credits of the reset and
  // leave as soon as the stream opens. Every chunk of every operation, the first included,
  // must take 128 consecutive cycles. The bench does not reach inside the tile, so that it still
  // builds on netlists, and these chunk times stand in for the rule that no ring-out cycle idles
  // while the head has a finished word and a credit. With flits of every hop on offer, an issue
  // cycle lost inside a chunk lengthens it, but one lost between two chunks is not seen.
  task automatic test_link_rate();
    localparam int LINK_OPS = 6;
    int chunk_cycles;
    int chunk_most;
    int period;
    int period_most;
    string line;
    string after;

    up_mode = LATE;
    dn_mode = JITTER;
    configure(0);
    for (int op = 0; op < LINK_OPS; op++) schedule(op % case_ops);
    open_streams(sched_count);
    start_operations(LINK_OPS);
    wait_results(sched_count, LINK_OPS * op_cycles(0) + 4000, "link rate");
    check_idle(LINK_OPS, 8 * LINK_OPS, 0);

    // Judge every chunk, hops 0 to 6 and the result
    chunk_most = 0;
    period_most = 0;
    for (int op = 0; op < LINK_OPS; op++) begin
      line = "";
      for (int hop = 0; hop < 7; hop++) begin
        chunk_cycles = out_chunk_last[op][hop] - out_chunk_first[op][hop] + 1;
        line = {line, $sformatf(" %0d", chunk_cycles)};
        if (chunk_cycles > chunk_most) chunk_most = chunk_cycles;
        if (chunk_cycles != 128) begin
          fail($sformatf("ring-out chunk of hop %0d of operation %0d took %0d cycles from cycle %0d, expected 128 (%0d flits, then %0d idle cycles)",
                         hop, op, chunk_cycles, out_chunk_first[op][hop], out_chunk_gap_after[op][hop], out_chunk_gap[op][hop]));
        end
      end
      chunk_cycles = res_last_cycle[op] - res_first_cycle[op] + 1;
      if (chunk_cycles > chunk_most) chunk_most = chunk_cycles;
      if (chunk_cycles != 128) begin
        fail($sformatf("result chunk of operation %0d took %0d cycles from cycle %0d with res_ready high, expected 128 (%0d flits, then %0d idle cycles)",
                       op, chunk_cycles, res_first_cycle[op], res_gap_after[op], res_gap[op]));
      end
      after = "";
      if (op > 0) begin
        period = out_first_cycle[op] - out_first_cycle[op - 1];
        if (period > period_most) period_most = period;
        after = $sformatf(", first ring-out flit %0d cycles after that of operation %0d", period, op - 1);
      end
      $display("[%s] operation %0d: ring-out chunks of hops 0 to 6 in%s cycles, result chunk in %0d%s",
               now(), op, line, chunk_cycles, after);
    end
    $display("FIGURE link_rate_chunk_cycles %0d", chunk_most);
    $display("FIGURE link_rate_operation_period_cycles %0d", period_most);
  endtask

`ifdef RING_TILES
  // Ring of eight tiles at 16-word passes

  // The ring is built only when RING_TILES is defined, so that every other build of the bench
  // holds the tile once, as dut, and runs at the speed of one tile. Its clocks stand still
  // unless a ring_rate or ring_link run is selected.
  localparam int RING_OPS = 16;
  localparam int RING_PASS_WORDS = 16;
  localparam int RING_BATCH = 4;
  localparam int RING_FILL_BEATS = (64 / RING_BATCH) * 4 * RING_PASS_WORDS;
  localparam int RING_ACT_BEATS = RING_BATCH * RING_PASS_WORDS / 4;

  // Judge operations from the fifth on, which leaves the ring four operations to settle. The
  // first waits for the rank whose streams start last, and the ranks then find their phases.
  localparam int RING_STEADY_FROM = 4;

  // A reduced word reaches the result FIFO at the edge at which a ring sum would reach the
  // ring-out port register, and the result port register follows the FIFO. With no idle
  // issue cycle, the first result flit therefore follows the last hop-6 flit by 2 cycles.
  localparam int RESULT_DELAY = 2;

  bit                     ring_on;
  logic                   ring_clk;
  logic                   ring_reg_clk;
  logic [RANKS-1:0]       rank_rst_n;
  logic                   rank_out_valid [RANKS];
  logic [HDR_BITS-1:0]    rank_out_hdr [RANKS];
  logic [FLIT_BITS-1:0]   rank_out_data [RANKS];
  logic                   rank_in_valid [RANKS];
  logic [HDR_BITS-1:0]    rank_in_hdr [RANKS];
  logic [FLIT_BITS-1:0]   rank_in_data [RANKS];
  logic                   rank_in_credit [RANKS];
  logic                   rank_out_credit [RANKS];
  logic [RANKS-1:0]       rank_wfill_valid;
  logic [255:0]           rank_wfill_data [RANKS];
  logic                   rank_wfill_ready [RANKS];
  logic [RANKS-1:0]       rank_act_valid;
  logic [63:0]            rank_act_data [RANKS];
  logic                   rank_act_ready [RANKS];
  logic                   rank_res_valid [RANKS];
  logic [FLIT_BITS-1:0]   rank_res_data [RANKS];
  logic [RANKS-1:0]       rank_res_ready;
  logic [RANKS-1:0]       rank_reg_req;
  logic [RANKS-1:0]       rank_reg_we;
  logic [15:0]            rank_reg_addr [RANKS];
  logic [31:0]            rank_reg_wdata [RANKS];
  logic                   rank_reg_ack [RANKS];
  logic [31:0]            rank_reg_rdata [RANKS];
  logic [SCAN_CHAINS-1:0] rank_scan_out [RANKS];

  // Link controllers and channels of the ring_link runs, link r from rank r to rank r + 1
  bit                     ring_links;
  int                     channel_delay;
  logic                   link_in_valid [RANKS];
  logic [HDR_BITS-1:0]    link_in_hdr [RANKS];
  logic [FLIT_BITS-1:0]   link_in_data [RANKS];
  logic                   link_out_credit [RANKS];

  // Head of each rank's sender
  logic                   rank_head_sendable [RANKS];
  logic [7:0]             rank_head_sent [RANKS];

  assign ring_clk = clk & ring_on;
  assign ring_reg_clk = reg_clk & ring_on;

  for (genvar r = 0; r < RANKS; r++) begin : ring
    localparam int UP = (r + RANKS - 1) % RANKS;
    localparam int DOWN = (r + 1) % RANKS;

    // Wire ring in and the ring-out credit to the neighbours, with the even parity of each lane
    // that a link controller adds, or to the link models of the ring_link runs
    assign rank_in_valid[r] = ring_links ? link_in_valid[r] : rank_out_valid[UP];
    assign rank_in_hdr[r] = ring_links ? link_in_hdr[r]
                          : {^rank_out_data[UP][127:96], ^rank_out_data[UP][95:64],
                             ^rank_out_data[UP][63:32], ^rank_out_data[UP][31:0], rank_out_hdr[UP][15:0]};
    assign rank_in_data[r] = ring_links ? link_in_data[r] : rank_out_data[UP];
    assign rank_out_credit[r] = ring_links ? link_out_credit[r] : rank_in_credit[DOWN];

    // Read the head of the sender, the only place where the bench looks inside a tile. The
    // ring_link runs need it to judge each issue cycle, and a renamed signal stops the build.
    assign rank_head_sendable[r] = tile.u_ring.u_control.sendable & ~tile.u_ring.u_control.head_result
                             & (tile.u_ring.out_credits != '0);
    assign rank_head_sent[r] = tile.u_ring.u_control.sent;

    gemv_tile tile (
      .clk             (ring_clk),
      .rst_n           (rank_rst_n[r]),
      .ring_in_valid   (rank_in_valid[r]),
      .ring_in_hdr     (rank_in_hdr[r]),
      .ring_in_data    (rank_in_data[r]),
      .ring_in_credit  (rank_in_credit[r]),
      .ring_out_valid  (rank_out_valid[r]),
      .ring_out_hdr    (rank_out_hdr[r]),
      .ring_out_data   (rank_out_data[r]),
      .ring_out_credit (rank_out_credit[r]),
      .wfill_valid     (rank_wfill_valid[r]),
      .wfill_data      (rank_wfill_data[r]),
      .wfill_ready     (rank_wfill_ready[r]),
      .act_valid       (rank_act_valid[r]),
      .act_data        (rank_act_data[r]),
      .act_ready       (rank_act_ready[r]),
      .res_valid       (rank_res_valid[r]),
      .res_data        (rank_res_data[r]),
      .res_ready       (rank_res_ready[r]),
      .reg_clk         (ring_reg_clk),
      .reg_rst_n       (reg_rst_n),
      .reg_req         (rank_reg_req[r]),
      .reg_we          (rank_reg_we[r]),
      .reg_addr        (rank_reg_addr[r]),
      .reg_wdata       (rank_reg_wdata[r]),
      .reg_ack         (rank_reg_ack[r]),
      .reg_rdata       (rank_reg_rdata[r]),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         (scan_in),
      .scan_out        (rank_scan_out[r])
    );
  end

  // Ring state
  int  ring_cycle;
  int  ring_tag;
  int  stream_skew;
  int  rank_release_cycle [RANKS];
  int  rank_stream_cycle [RANKS];
  logic [31:0] rank_weight_seed [RANKS][RING_OPS];
  logic [31:0] rank_act_seed [RANKS][RING_OPS];
  int  rank_fill_op [RANKS];
  int  rank_fill_beat [RANKS];
  logic [31:0] rank_fill_state [RANKS];
  int  rank_act_op [RANKS];
  int  rank_act_beat [RANKS];
  logic [31:0] rank_act_state [RANKS];
  int  rank_out_op [RANKS];
  int  rank_out_flit [RANKS];
  int  rank_res_op [RANKS];
  int  rank_res_flit [RANKS];
  int  rank_out_first [RANKS][RING_OPS];
  int  rank_chunk_first [RANKS][RING_OPS][7];
  int  rank_chunk_last [RANKS][RING_OPS][7];
  int  rank_res_first [RANKS][RING_OPS];
  int  rank_res_last [RANKS][RING_OPS];
  logic [31:0] ring_wdata [RANKS];
  logic [31:0] ring_rdata [RANKS];

  // Link and head state
  int  link_start;
  logic [147:0] link_entries [RANKS][$];
  logic [147:0] link_flits [RANKS][$];
  int  link_arrival [RANKS][$];
  int  link_returns [RANKS][$];
  int  link_channel_credits [RANKS];
  int  link_given [RANKS];
  int  link_owed [RANKS];
  int  link_in_credits [RANKS];
  int  link_in_flits [RANKS];
  int  link_buffer_most [RANKS];
  int  link_held [RANKS];
  int  link_held_steady [RANKS];
  bit  rank_head_was_sendable [RANKS];
  logic [7:0] rank_head_sent_before [RANKS];
  int  rank_lost_issues [RANKS];
  int  rank_lost_first [RANKS];

  // Local chunks of every rank, and the operands of the one being formed
  logic [127:0] rank_local [RANKS][RING_OPS][8][128];
  byte model_even [64 / RING_BATCH][SLICES][RING_PASS_WORDS][16];
  byte model_odd [64 / RING_BATCH][SLICES][RING_PASS_WORDS][16];
  byte model_act [RING_BATCH][2 * RING_PASS_WORDS];

  function automatic logic [127:0] lane_sum(input logic [127:0] left, input logic [127:0] right);
    logic [127:0] sum;
    for (int lane = 0; lane < 4; lane++) sum[32*lane +: 32] = left[32*lane +: 32] + right[32*lane +: 32];
    return sum;
  endfunction

  function automatic logic [127:0] lane_difference(input logic [127:0] left, input logic [127:0] right);
    logic [127:0] difference;
    for (int lane = 0; lane < 4; lane++) difference[32*lane +: 32] = left[32*lane +: 32] - right[32*lane +: 32];
    return difference;
  endfunction

  // Form the local chunks of one operation of one rank from its two streams
  task automatic make_local_chunks(input int rank, input int op);
    logic [255:0] beat;
    logic [63:0] act_beat;
    logic [31:0] state;
    logic [31:0] first;
    int set;
    int token;
    int pass;
    int slice;
    int column;
    int sum;

    state = rank_weight_seed[rank][op];
    for (int index = 0; index < RING_FILL_BEATS; index++) begin
      beat = fill_word(state);
      state = beat[255:224];
      set = index / (SLICES * RING_PASS_WORDS);
      for (column = 0; column < 16; column++) begin
        model_even[set][index / RING_PASS_WORDS % SLICES][index % RING_PASS_WORDS][column] = beat[8*column +: 8];
        model_odd[set][index / RING_PASS_WORDS % SLICES][index % RING_PASS_WORDS][column] = beat[128 + 8*column +: 8];
      end
    end

    state = rank_act_seed[rank][op];
    for (int index = 0; index < RING_ACT_BEATS; index++) begin
      first = xorshift(state);
      act_beat = {xorshift(first), first};
      state = act_beat[63:32];
      token = index / (RING_PASS_WORDS / 4);
      for (int part = 0; part < 8; part++) begin
        model_act[token][index % (RING_PASS_WORDS / 4) * 8 + part] = act_beat[8*part +: 8];
      end
    end

    for (int item = 0; item < 64 * SLICES * 16; item++) begin
      pass = item / (SLICES * 16);
      slice = item / 16 % SLICES;
      column = item % 16;
      sum = 0;
      if (column < MAC_COLUMNS) begin
        for (int word = 0; word < RING_PASS_WORDS; word++) begin
          sum += model_even[pass / RING_BATCH][slice][word][column] * model_act[pass % RING_BATCH][2*word]
               + model_odd[pass / RING_BATCH][slice][word][column] * model_act[pass % RING_BATCH][2*word + 1];
        end
      end
      rank_local[rank][op][pass / 8][pass % 8 * 16 + column][32*slice +: 32] = sum;
    end
  endtask

  // Check the local chunks of the case's rank against the case's flits. The case holds that
  // rank's flits only, so each local chunk is its ring-out flit less its upstream flit.
  task automatic check_ring_model();
    logic [127:0] expected;
    int op;
    int hop;
    int index;
    int wrong;
    wrong = 0;
    for (int item = 0; item < case_ops * 8 * 128; item++) begin
      op = item / (8 * 128);
      hop = item / 128 % 8;
      index = item % 128;
      if (hop == 7) begin
        expected = lane_difference(case_result[op*RESULTS_PER_OP + index],
                                   case_ring_in[op*FLITS_PER_OP + 6*128 + index][127:0]);
      end else if (hop > 0) begin
        expected = lane_difference(case_ring_out[op*FLITS_PER_OP + hop*128 + index][127:0],
                                   case_ring_in[op*FLITS_PER_OP + (hop - 1)*128 + index][127:0]);
      end else begin
        expected = case_ring_out[op*FLITS_PER_OP + index][127:0];
      end
      if (rank_local[case_rank][op][hop][index] !== expected) begin
        wrong++;
        if (wrong <= 3) begin
          fail($sformatf("ring model: local chunk %0d word %0d of operation %0d at rank %0d is %032h, case %s gives %032h",
                         hop, index, op, case_rank, rank_local[case_rank][op][hop][index], case_name, expected));
        end
      end
    end
    $display("[%s] ring model: %0d operations of rank %0d checked against case %s, %0d words differ",
             now(), case_ops, case_rank, case_name, wrong);
  endtask

  // Sum that rank sends at hop for word index, or its reduced word at hop 7
  function automatic logic [127:0] ring_sum(input int rank, input int op, input int hop, input int index);
    logic [127:0] sum;
    sum = rank_local[rank][op][hop][index];
    for (int back = 1; back <= hop; back++) begin
      sum = lane_sum(sum, rank_local[(rank + RANKS - back) % RANKS][op][hop - back][index]);
    end
    return sum;
  endfunction

  // Ring models, one step each clk cycle, just after the edge

  always @(posedge ring_clk) begin
    #(DRIVE_NS);
    ring_step();
  end

  task automatic ring_step();
    ring_cycle++;
    if (ring_links && ring_cycle >= link_start) head_step();
    for (int rank = 0; rank < RANKS; rank++) begin
      if (ring_cycle == rank_release_cycle[rank]) rank_rst_n[rank] = 1'b1;
      if (rank_rst_n[rank]) begin
        rank_out_step(rank);
        rank_result_step(rank);
      end
      rank_fill_step(rank);
      rank_act_step(rank);
    end
    if (ring_links && ring_cycle >= link_start) begin
      for (int link = 0; link < RANKS; link++) link_step(link);
    end
  endtask

  // Count the cycles in which a rank's head held a finished word and a credit and issued no
  // word, from the first ring-out flit of the settling operation on
  task automatic head_step();
    for (int rank = 0; rank < RANKS; rank++) begin
      if (rank_head_was_sendable[rank] && rank_head_sent[rank] == rank_head_sent_before[rank]
          && rank_out_first[rank][RING_STEADY_FROM] >= 0) begin
        if (rank_lost_issues[rank] == 0) rank_lost_first[rank] = ring_cycle - 1;
        rank_lost_issues[rank]++;
      end
      rank_head_was_sendable[rank] = rank_head_sendable[rank] === 1'b1;
      rank_head_sent_before[rank] = rank_head_sent[rank];
    end
  endtask

  // Link from a rank to the next: the sending controller, the channel of channel_delay cycles
  // and the receiving controller
  task automatic link_step(input int link);
    logic [147:0] flit;
    int down;
    int arrived;
    bit sent;
    down = (link + 1) % RANKS;

    // Take back the channel credits that are due
    while (link_returns[link].size() > 0 && link_returns[link][0] <= ring_cycle) begin
      void'(link_returns[link].pop_front());
      link_channel_credits[link]++;
    end

    // Pass the oldest entry into the channel, and owe the rank its credit
    if (link_entries[link].size() > 0) begin
      if (link_channel_credits[link] > 0) begin
        link_flits[link].push_back(link_entries[link].pop_front());
        link_arrival[link].push_back(ring_cycle + channel_delay);
        link_channel_credits[link]--;
        link_owed[link]++;
      end else begin
        link_held[link]++;
        if (rank_out_first[link][RING_STEADY_FROM] >= 0) link_held_steady[link]++;
      end
    end

    // Send the oldest flit that has arrived, with a credit counted in an earlier cycle
    arrived = 0;
    while (arrived < link_arrival[link].size() && link_arrival[link][arrived] <= ring_cycle) arrived++;
    if (arrived > link_buffer_most[link]) link_buffer_most[link] = arrived;
    sent = arrived > 0 && link_in_credits[link] > 0;
    link_in_valid[down] = sent;
    if (sent) begin
      flit = link_flits[link].pop_front();
      void'(link_arrival[link].pop_front());
      link_in_hdr[down] = {^flit[127:96], ^flit[95:64], ^flit[63:32], ^flit[31:0], flit[143:128]};
      link_in_data[down] = flit[127:0];
      link_in_credits[link]--;
      link_in_flits[link]++;
      link_returns[link].push_back(ring_cycle + channel_delay);
    end

    // Count a credit pulse of the next rank
    if (rank_in_credit[down] === 1'b1) begin
      if (link_in_flits[link] > (sent ? 1 : 0)) link_in_flits[link]--;
      link_in_credits[link]++;
      if (link_in_credits[link] + link_in_flits[link] > 8) begin
        fail($sformatf("rank %0d: ring-in credit overflow, its link holds %0d credits", down,
                       link_in_credits[link] + link_in_flits[link]));
      end
    end

    // Pulse one credit a cycle, the 8 initial credits from cycle 16 and then one for each entry
    // passed on
    if (ring_cycle >= link_start + 16 && ring_cycle < link_start + 24) link_owed[link]++;
    link_out_credit[link] = link_owed[link] > 0;
    if (link_owed[link] > 0) begin
      link_owed[link]--;
      link_given[link]++;
    end

    // Take the rank's flit into a free entry
    if (rank_out_valid[link] === 1'b1) begin
      if (link_given[link] == 0) begin
        fail($sformatf("rank %0d: ring-out flit sent without a credit", link));
      end else begin
        link_given[link]--;
      end
      link_entries[link].push_back({rank_out_hdr[link], rank_out_data[link]});
    end
  endtask

  task automatic rank_out_step(input int rank);
    logic [HDR_BITS-1:0] expected_hdr;
    logic [127:0] expected;
    int op;
    int hop;
    int index;
    if (rank_out_valid[rank] !== 1'b1) return;
    op = rank_out_op[rank];
    if (op >= RING_OPS) begin
      fail($sformatf("rank %0d: unexpected ring-out flit, header %05h", rank, rank_out_hdr[rank]));
      return;
    end
    hop = rank_out_flit[rank] / 128;
    index = rank_out_flit[rank] % 128;
    expected_hdr = {4'd0, 3'((ring_tag + op) % 8), 3'(hop), 3'((rank + 7 - hop) % 8), 7'(index)};
    expected = ring_sum(rank, op, hop, index);
    if (rank_out_hdr[rank] !== expected_hdr || rank_out_data[rank] !== expected) begin
      fail($sformatf("rank %0d: ring-out flit %0d of operation %0d: header %05h data %032h, expected header %05h data %032h",
                     rank, rank_out_flit[rank], op, rank_out_hdr[rank], rank_out_data[rank], expected_hdr, expected));
    end
    if (index == 0) rank_chunk_first[rank][op][hop] = ring_cycle;
    if (rank_out_flit[rank] == 0) rank_out_first[rank][op] = ring_cycle;
    rank_chunk_last[rank][op][hop] = ring_cycle;
    out_total++;
    rank_out_flit[rank]++;
    if (rank_out_flit[rank] == FLITS_PER_OP) begin
      rank_out_flit[rank] = 0;
      rank_out_op[rank]++;
    end
  endtask

  task automatic rank_result_step(input int rank);
    logic [127:0] expected;
    int op;
    if (rank_res_valid[rank] !== 1'b1) return;
    op = rank_res_op[rank];
    if (op >= RING_OPS) begin
      fail($sformatf("rank %0d: unexpected result flit", rank));
      return;
    end
    expected = ring_sum(rank, op, 7, rank_res_flit[rank]);
    if (rank_res_data[rank] !== expected) begin
      fail($sformatf("rank %0d: result flit %0d of operation %0d: %032h, expected %032h (chunk %0d)",
                     rank, rank_res_flit[rank], op, rank_res_data[rank], expected, rank));
    end
    if (rank_res_flit[rank] == 0) rank_res_first[rank][op] = ring_cycle;
    rank_res_last[rank][op] = ring_cycle;
    res_total++;
    rank_res_flit[rank]++;
    if (rank_res_flit[rank] == RESULTS_PER_OP) begin
      $display("[%s] rank %0d: operation %0d complete", now(), rank, op);
      rank_res_flit[rank] = 0;
      rank_res_op[rank]++;
    end
  endtask

  // Offer every beat from the stream's start to its last, whatever ready does
  task automatic rank_fill_step(input int rank);
    logic [255:0] beat;
    if (ring_cycle >= rank_stream_cycle[rank] && rank_fill_op[rank] < RING_OPS) begin
      beat = fill_word(rank_fill_state[rank]);
      rank_wfill_valid[rank] = 1'b1;
      rank_wfill_data[rank] = beat;
      if (rank_wfill_ready[rank] === 1'b1) begin
        rank_fill_state[rank] = beat[255:224];
        rank_fill_beat[rank]++;
        if (rank_fill_beat[rank] == RING_FILL_BEATS) begin
          rank_fill_beat[rank] = 0;
          rank_fill_op[rank]++;
          if (rank_fill_op[rank] < RING_OPS) rank_fill_state[rank] = rank_weight_seed[rank][rank_fill_op[rank]];
        end
      end
    end else begin
      rank_wfill_valid[rank] = 1'b0;
    end
  endtask

  task automatic rank_act_step(input int rank);
    logic [63:0] beat;
    logic [31:0] first;
    if (ring_cycle >= rank_stream_cycle[rank] && rank_act_op[rank] < RING_OPS) begin
      first = xorshift(rank_act_state[rank]);
      beat = {xorshift(first), first};
      rank_act_valid[rank] = 1'b1;
      rank_act_data[rank] = beat;
      if (rank_act_ready[rank] === 1'b1) begin
        rank_act_state[rank] = beat[63:32];
        rank_act_beat[rank]++;
        if (rank_act_beat[rank] == RING_ACT_BEATS) begin
          rank_act_beat[rank] = 0;
          rank_act_op[rank]++;
          if (rank_act_op[rank] < RING_OPS) rank_act_state[rank] = rank_act_seed[rank][rank_act_op[rank]];
        end
      end
    end else begin
      rank_act_valid[rank] = 1'b0;
    end
  endtask

  // Access one register of every rank at once, with the data in ring_wdata and ring_rdata
  task automatic ring_access(input bit we, input logic [15:0] addr);
    bit acked [RANKS];
    bit finished [RANKS];
    int left;
    int waited;
    @(posedge ring_reg_clk);
    #(0.2);
    for (int rank = 0; rank < RANKS; rank++) begin
      rank_reg_we[rank] = we;
      rank_reg_addr[rank] = addr;
      rank_reg_wdata[rank] = we ? ring_wdata[rank] : 32'h0;
      rank_reg_req[rank] = 1'b1;
      acked[rank] = 1'b0;
      finished[rank] = 1'b0;
    end
    left = RANKS;
    waited = 0;
    while (left > 0) begin
      @(posedge ring_reg_clk);
      #(0.2);
      for (int rank = 0; rank < RANKS; rank++) begin
        if (!acked[rank]) begin
          if (rank_reg_ack[rank] === 1'b1) begin
            acked[rank] = 1'b1;
            ring_rdata[rank] = rank_reg_rdata[rank];
            rank_reg_req[rank] = 1'b0;
            if (we && ring_rdata[rank] !== 32'h0) begin
              fail($sformatf("rank %0d: reg_rdata %08h after a write, expected 0", rank, ring_rdata[rank]));
            end
          end
        end else if (!finished[rank] && rank_reg_ack[rank] === 1'b0) begin
          finished[rank] = 1'b1;
          left--;
          host_completed++;
        end
      end
      if (++waited > 64) begin
        fail($sformatf("ring access to %04h: %0d ranks unfinished after 64 reg_clk cycles", addr, left));
        finish_run();
      end
    end
  endtask

  task automatic ring_write(input logic [15:0] addr, input logic [31:0] value);
    for (int rank = 0; rank < RANKS; rank++) ring_wdata[rank] = value;
    ring_access(1'b1, addr);
  endtask

  task automatic ring_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string name);
    ring_access(1'b0, addr);
    for (int rank = 0; rank < RANKS; rank++) begin
      if ((ring_rdata[rank] & mask) !== (expected & mask)) begin
        fail($sformatf("rank %0d: %s (%04h) reads %08h, expected %08h under mask %08h",
                       rank, name, addr, ring_rdata[rank], expected, mask));
      end
    end
  endtask

  function automatic bit ring_finished();
    for (int rank = 0; rank < RANKS; rank++) begin
      if (rank_out_op[rank] < RING_OPS || rank_res_op[rank] < RING_OPS) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Draw the tag, the offsets and the seeds, form the expected chunks, then release, configure
  // and arm every rank
  task automatic ring_start();
    int release_offset [RANKS];
    int stream_offset [RANKS];
    int rank;
    int op;
    int start;
    string line;

    if (!$value$plusargs("stream_skew=%d", stream_skew)) stream_skew = 0;

    // Draw the tag, the reset releases, the stream offsets and the seeds
    ring_tag = random_below(8);
    line = "";
    for (rank = 0; rank < RANKS; rank++) begin
      release_offset[rank] = random_below(4);
      stream_offset[rank] = stream_skew > 0 ? random_below(stream_skew + 1) : 0;
      line = {line, $sformatf(" %0d/%0d", release_offset[rank], stream_offset[rank])};
    end
    $display("[%s] ring of %0d: tag %0d, reset release / stream start offsets of ranks 0 to 7:%s", now(), RANKS, ring_tag, line);
    for (int item = 0; item < RANKS * RING_OPS; item++) begin
      rank = item / RING_OPS;
      op = item % RING_OPS;
      if (rank == case_rank) begin
        rank_weight_seed[rank][op] = op_weight_seed[op % case_ops];
        rank_act_seed[rank][op] = op_act_seed[op % case_ops];
      end else begin
        random_state = xorshift(random_state);
        rank_weight_seed[rank][op] = random_state;
        random_state = xorshift(random_state);
        rank_act_seed[rank][op] = random_state;
      end
    end

    // Form the expected local chunks, and check the case's rank against its case
    if (op_pass_words[0] != RING_PASS_WORDS || op_batch[0] != RING_BATCH) begin
      fail($sformatf("case %s is not at %0d words and batch %0d", case_name, RING_PASS_WORDS, RING_BATCH));
    end
    for (int item = 0; item < RANKS * RING_OPS; item++) begin
      make_local_chunks(item / RING_OPS, item % RING_OPS);
    end
    check_ring_model();

    // Clear the progress and timing of every rank
    for (int item = 0; item < RANKS * RING_OPS; item++) begin
      rank = item / RING_OPS;
      op = item % RING_OPS;
      rank_out_first[rank][op] = -1;
      rank_res_first[rank][op] = -1;
      rank_res_last[rank][op] = -1;
      for (int hop = 0; hop < 7; hop++) begin
        rank_chunk_first[rank][op][hop] = -1;
        rank_chunk_last[rank][op][hop] = -1;
      end
    end
    for (rank = 0; rank < RANKS; rank++) begin
      rank_fill_op[rank] = 0;
      rank_fill_beat[rank] = 0;
      rank_fill_state[rank] = rank_weight_seed[rank][0];
      rank_act_op[rank] = 0;
      rank_act_beat[rank] = 0;
      rank_act_state[rank] = rank_act_seed[rank][0];
      rank_out_op[rank] = 0;
      rank_out_flit[rank] = 0;
      rank_res_op[rank] = 0;
      rank_res_flit[rank] = 0;
    end

    // Release each rank's core reset within 4 cycles of the others. The links start with the last
    // release.
    start = ring_cycle + 2;
    link_start = start;
    for (rank = 0; rank < RANKS; rank++) begin
      rank_release_cycle[rank] = start + release_offset[rank];
      if (rank_release_cycle[rank] > link_start) link_start = rank_release_cycle[rank];
    end
    wait_cycles(50);

    // Configure every rank, then arm and run them together
    for (rank = 0; rank < RANKS; rank++) ring_wdata[rank] = rank;
    ring_access(1'b1, RING_RANK);
    ring_write(RING_TAG, ring_tag);
    ring_write(PASS_WORDS, RING_PASS_WORDS);
    ring_write(BATCH, RING_BATCH);
    ring_write(OPS, RING_OPS);
    ring_expect(PASS_WORDS, RING_PASS_WORDS, 32'h1FF, "PASS_WORDS");
    ring_expect(BATCH, RING_BATCH, 32'hF, "BATCH");
    for (rank = 0; rank < RANKS; rank++) rank_stream_cycle[rank] = ring_cycle + stream_offset[rank];
    ring_write(CTRL, 32'h7);
    $display("[%s] ring of %0d: every rank armed and running", now(), RANKS);
  endtask

  // Wait for every rank's results, check the idle state and print when each operation started
  task automatic ring_finish();
    int rank;
    int op;
    int start;
    int limit;
    string line;

    // Wait for every rank's results
    limit = RING_OPS * 1500 + stream_skew + 4000;
    start = ring_cycle;
    while (!ring_finished()) begin
      @(posedge ring_clk);
      if (ring_cycle - start > limit) begin
        line = "";
        for (rank = 0; rank < RANKS; rank++) begin
          line = {line, $sformatf(" %0d/%0d/%0d", rank_out_op[rank], rank_res_op[rank], rank_fill_op[rank])};
        end
        fail($sformatf("ring of %0d not finished after %0d cycles (ring-out, result and fill operations of ranks 0 to 7:%s)",
                       RANKS, limit, line));
        finish_run();
      end
    end
    wait_cycles(200);

    // Check the idle state of every rank. The reserved addresses 10F0 and 10F4 read 0 in the
    // frozen design, and with lane parity they read 0 only if every parity bit was right.
    $display("[%s] ring of %0d: idle checks", now(), RANKS);
    ring_expect(OPS, 32'h0, 32'hFFFF, "OPS");
    ring_expect(STATUS, RING_OPS << 16, 32'hFFFF_0001, "STATUS");
    ring_expect(RING_STATUS, 32'h0008_0000, 32'h000F_0F01, "RING_STATUS");
    ring_expect(RING_DROPS, 32'h0, 32'hFFFF, "RING_DROPS");
    ring_expect(RING_CHUNKS, 8 * RING_OPS, 32'hFFFF, "RING_CHUNKS");
    ring_expect(16'h10F0, 32'h0, 32'hFFFF_FFFF, "lane parity status");
    ring_expect(16'h10F4, 32'h0, 32'hFFFF_FFFF, "lane parity error count");

    // Print each operation's first ring-out flit at every rank
    line = "";
    for (int item = 0; item < RING_OPS * RANKS; item++) begin
      op = item / RANKS;
      rank = item % RANKS;
      line = {line, $sformatf(" %0d", rank_out_first[rank][op])};
      if (op > 0) line = {line, $sformatf(" (%0d)", rank_out_first[rank][op] - rank_out_first[rank][op - 1])};
      if (rank == RANKS - 1) begin
        $display("[%s] operation %0d: first ring-out flit (cycles since the operation before) at ranks 0 to 7:%s", now(), op, line);
        line = "";
      end
    end
  endtask

  // Eight tiles in a ring, each with its own streams at batch 4 and 16-word passes offered
  // gap-free from their first beat, res_ready high and the links wired rank to rank, so that
  // a rank sends a flit 5 cycles after the credit pulse that allows it. Every ring-out and
  // result flit is checked against sums formed from all eight ranks' streams. From operation
  // RING_STEADY_FROM on, every rank must send each chunk in 128 consecutive cycles with no
  // idle cycle at any boundary, the reduced chunk included, and so start its operations
  // 64 x PASS_WORDS cycles apart.
  task automatic test_ring_rate();
    int chunk_most [RANKS];
    int idle_most [RANKS];
    int delay_least [RANKS];
    int delay_most [RANKS];
    int period_least [RANKS];
    int period_most [RANKS];
    int rank;
    int op;
    int chunk_cycles;
    int idle;
    int delay;
    int period;
    int worst_idle;
    int worst_period;
    real macs;
    real cycles;
    real rate;
    real worst_rate;

    ring_start();
    ring_finish();

    // Judge the chunk boundaries and the operation period of every rank in the steady state
    for (rank = 0; rank < RANKS; rank++) begin
      chunk_most[rank] = 0;
      idle_most[rank] = 0;
      delay_least[rank] = 1 << 30;
      delay_most[rank] = -(1 << 30);
      period_least[rank] = 1 << 30;
      period_most[rank] = 0;
    end
    for (int item = 0; item < RANKS * RING_OPS; item++) begin
      rank = item / RING_OPS;
      op = item % RING_OPS;
      if (op < RING_STEADY_FROM) continue;

      // Ring-out chunks back to back
      for (int hop = 0; hop < 7; hop++) begin
        chunk_cycles = rank_chunk_last[rank][op][hop] - rank_chunk_first[rank][op][hop] + 1;
        if (chunk_cycles > chunk_most[rank]) chunk_most[rank] = chunk_cycles;
        if (chunk_cycles != 128) begin
          fail($sformatf("rank %0d: ring-out chunk of hop %0d of operation %0d took %0d cycles, expected 128",
                         rank, hop, op, chunk_cycles));
        end
        if (hop < 6) begin
          idle = rank_chunk_first[rank][op][hop + 1] - rank_chunk_last[rank][op][hop] - 1;
          if (idle > idle_most[rank]) idle_most[rank] = idle;
          if (idle != 0) begin
            fail($sformatf("rank %0d, operation %0d: %0d idle ring-out cycles after the last flit of hop %0d (cycle %0d), expected none",
                           rank, op, idle, hop, rank_chunk_last[rank][op][hop]));
          end
        end
      end

      // Reduced chunk right after hop 6
      chunk_cycles = rank_res_last[rank][op] - rank_res_first[rank][op] + 1;
      if (chunk_cycles > chunk_most[rank]) chunk_most[rank] = chunk_cycles;
      if (chunk_cycles != 128) begin
        fail($sformatf("rank %0d: result chunk of operation %0d took %0d cycles with res_ready high, expected 128",
                       rank, op, chunk_cycles));
      end
      delay = rank_res_first[rank][op] - rank_chunk_last[rank][op][6];
      if (delay < delay_least[rank]) delay_least[rank] = delay;
      if (delay > delay_most[rank]) delay_most[rank] = delay;
      idle = delay - RESULT_DELAY;
      if (idle > idle_most[rank]) idle_most[rank] = idle;
      if (idle != 0) begin
        fail($sformatf("rank %0d, operation %0d: first result flit %0d cycles after the last flit of hop 6, expected %0d",
                       rank, op, delay, RESULT_DELAY));
      end

      // Next operation after the reduced chunk's 128 issue cycles
      if (op + 1 < RING_OPS) begin
        idle = rank_out_first[rank][op + 1] - rank_chunk_last[rank][op][6] - 1 - 128;
        if (idle > idle_most[rank]) idle_most[rank] = idle;
        if (idle != 0) begin
          fail($sformatf("rank %0d: first ring-out flit of operation %0d %0d cycles after the last of operation %0d, expected 129 (the reduced chunk between)",
                         rank, op + 1, rank_out_first[rank][op + 1] - rank_chunk_last[rank][op][6], op));
        end
        period = rank_out_first[rank][op + 1] - rank_out_first[rank][op];
        if (period < period_least[rank]) period_least[rank] = period;
        if (period > period_most[rank]) period_most[rank] = period;
        if (period != 64 * RING_PASS_WORDS) begin
          fail($sformatf("rank %0d: operations %0d and %0d started %0d cycles apart, expected %0d",
                         rank, op, op + 1, period, 64 * RING_PASS_WORDS));
        end
      end
    end

    // Print each rank's figures and the worst of them
    worst_idle = 0;
    worst_period = 0;
    worst_rate = 1.0e9;
    macs = real'(RING_OPS - 1 - RING_STEADY_FROM) * 64.0 * real'(RING_PASS_WORDS) * 2.0 * real'(MAC_COLUMNS) * 4.0;
    for (rank = 0; rank < RANKS; rank++) begin
      cycles = real'(rank_out_first[rank][RING_OPS - 1] - rank_out_first[rank][RING_STEADY_FROM]);
      rate = macs / cycles;
      $display("[%s] rank %0d, operations %0d to %0d: started %0d to %0d cycles apart (%0.1f on average), chunks in at most %0d cycles, at most %0d idle cycles at a boundary, results %0d to %0d cycles after hop 6, %0.2f MACs per cycle",
               now(), rank, RING_STEADY_FROM, RING_OPS - 1, period_least[rank], period_most[rank],
               cycles / real'(RING_OPS - 1 - RING_STEADY_FROM), chunk_most[rank], idle_most[rank], delay_least[rank],
               delay_most[rank], rate);
      if (idle_most[rank] > worst_idle) worst_idle = idle_most[rank];
      if (period_most[rank] > worst_period) worst_period = period_most[rank];
      if (rate < worst_rate) worst_rate = rate;
    end
    $display("FIGURE ring_rate_operation_period_cycles %0d", worst_period);
    $display("FIGURE ring_rate_boundary_idle_cycles %0d", worst_idle);
    $display("FIGURE ring_rate_macs_per_cycle_16_words %0.2f", worst_rate);
  endtask

  // Ring of eight behind link controllers and channels

  // The ranks of ring_rate, with each link passing through a sending controller of 8 entries, a
  // channel of channel_delay cycles and a receiving controller. The channel's own credits cover
  // a receiving buffer of 2 x channel_delay + 16 entries, so that they hold no flit back once
  // the ring has settled. Before that the buffer can fill, because a rank's first chunk waits
  // for the next rank's local chunk, and the link lines count the cycles that the channel held.
  // Operations are judged from RING_STEADY_FROM on, as in ring_rate: the first waits for the
  // rank whose streams start last, and the ranks find their phases in the next ones. From then
  // on every rank must send each ring-out chunk in 128 consecutive cycles, start its operations
  // 64 x PASS_WORDS cycles apart, and never leave an issue cycle unused while its head holds a
  // finished word and a ring-out credit.
  task automatic test_ring_link();
    int chunk_least [RANKS];
    int chunk_most [RANKS];
    int period_least [RANKS];
    int period_most [RANKS];
    int rank;
    int chunk_cycles;
    int period;
    int worst_chunk;
    int worst_period;
    int worst_lost;
    real macs;
    real cycles;
    real rate;
    real worst_rate;
    string name;

    if (!$value$plusargs("channel_delay=%d", channel_delay) || channel_delay < 0) begin
      fail("the ring_link run needs +channel_delay=D with D of 0 or more");
      finish_run();
    end
    $display("[%s] ring of %0d: links with channels of %0d cycles and receiving buffers of %0d entries",
             now(), RANKS, channel_delay, 2 * channel_delay + 16);
    for (int link = 0; link < RANKS; link++) begin
      link_channel_credits[link] = 2 * channel_delay + 16;
      link_given[link] = 0;
      link_owed[link] = 0;
      link_in_credits[link] = 0;
      link_in_flits[link] = 0;
      link_buffer_most[link] = 0;
      link_held[link] = 0;
      link_held_steady[link] = 0;
      rank_head_was_sendable[link] = 1'b0;
      rank_lost_issues[link] = 0;
      rank_lost_first[link] = -1;
    end

    ring_start();
    ring_finish();
    for (int link = 0; link < RANKS; link++) begin
      $display("[%s] link %0d: at most %0d flits in the receiving buffer, passes held for a channel credit in %0d cycles, %0d of them from operation %0d on",
               now(), link, link_buffer_most[link], link_held[link], link_held_steady[link], RING_STEADY_FROM);
    end

    // Judge the chunks, the operation period and the head of every rank in the steady state
    for (rank = 0; rank < RANKS; rank++) begin
      chunk_least[rank] = 1 << 30;
      chunk_most[rank] = 0;
      period_least[rank] = 1 << 30;
      period_most[rank] = 0;
      for (int op = RING_STEADY_FROM; op < RING_OPS; op++) begin
        for (int hop = 0; hop < 7; hop++) begin
          chunk_cycles = rank_chunk_last[rank][op][hop] - rank_chunk_first[rank][op][hop] + 1;
          if (chunk_cycles < chunk_least[rank]) chunk_least[rank] = chunk_cycles;
          if (chunk_cycles > chunk_most[rank]) chunk_most[rank] = chunk_cycles;
          if (chunk_cycles != 128) begin
            fail($sformatf("rank %0d: ring-out chunk of hop %0d of operation %0d took %0d cycles, expected 128",
                           rank, hop, op, chunk_cycles));
          end
        end
        if (op + 1 < RING_OPS) begin
          period = rank_out_first[rank][op + 1] - rank_out_first[rank][op];
          if (period < period_least[rank]) period_least[rank] = period;
          if (period > period_most[rank]) period_most[rank] = period;
          if (period != 64 * RING_PASS_WORDS) begin
            fail($sformatf("rank %0d: operations %0d and %0d started %0d cycles apart, expected %0d",
                           rank, op, op + 1, period, 64 * RING_PASS_WORDS));
          end
        end
      end
      if (rank_lost_issues[rank] != 0) begin
        fail($sformatf("rank %0d: %0d cycles without an issue while the head held a finished word and a ring-out credit, the first in cycle %0d",
                       rank, rank_lost_issues[rank], rank_lost_first[rank]));
      end
    end

    // Print each rank's figures and the worst of them
    worst_chunk = 0;
    worst_period = 0;
    worst_lost = 0;
    worst_rate = 1.0e9;
    macs = real'(RING_OPS - 1 - RING_STEADY_FROM) * 64.0 * real'(RING_PASS_WORDS) * 2.0 * real'(MAC_COLUMNS) * 4.0;
    for (rank = 0; rank < RANKS; rank++) begin
      cycles = real'(rank_out_first[rank][RING_OPS - 1] - rank_out_first[rank][RING_STEADY_FROM]);
      rate = macs / cycles;
      $display("[%s] rank %0d, operations %0d to %0d: started %0d to %0d cycles apart (%0.1f on average), ring-out chunks in %0d to %0d cycles, %0d issue cycles lost, %0.2f MACs per cycle",
               now(), rank, RING_STEADY_FROM, RING_OPS - 1, period_least[rank], period_most[rank],
               cycles / real'(RING_OPS - 1 - RING_STEADY_FROM), chunk_least[rank], chunk_most[rank],
               rank_lost_issues[rank], rate);
      if (chunk_most[rank] > worst_chunk) worst_chunk = chunk_most[rank];
      if (period_most[rank] > worst_period) worst_period = period_most[rank];
      if (rank_lost_issues[rank] > worst_lost) worst_lost = rank_lost_issues[rank];
      if (rate < worst_rate) worst_rate = rate;
    end
    name = $sformatf("ring_link_delay_%0d", channel_delay);
    $display("FIGURE %s_operation_period_cycles %0d", name, worst_period);
    $display("FIGURE %s_chunk_cycles %0d", name, worst_chunk);
    $display("FIGURE %s_lost_issue_cycles %0d", name, worst_lost);
    $display("FIGURE %s_macs_per_cycle_16_words %0.2f", name, worst_rate);
  endtask
`endif

  // Register map, register races and the late address

  task automatic test_regs();
    logic [31:0] value;
    int write_first;
    int start_first;
    int bit_kept;
    int bit_cleared;
    int drops;
    int finished;

    check_reset_values("after power-up");

    $display("[%s] unmapped and reserved addresses", now());
    check_unmapped(16'h001C);
    check_unmapped(16'h0FFC);
    check_unmapped(16'h1014);
    check_unmapped(16'h10EC);
    check_unmapped(16'h10F0);
    check_unmapped(16'h10F4);
    check_unmapped(16'h10F8);
    check_unmapped(16'h1FFC);
    check_unmapped(16'h2000);
    check_unmapped(16'h8004);
    check_unmapped(16'hFFFC);

    // Set each address bit above the registers in turn, so that a decoder that ignores one aliases
    reg_write(RING_RANK, 32'h5);
    for (int bit_index = 5; bit_index < 16; bit_index++) begin
      if (bit_index != 12) begin
        check_unmapped(16'h0000 | (16'h1 << bit_index));
        check_unmapped(16'h1000 | (16'h1 << bit_index));
      end
    end
    reg_expect(RING_RANK, 32'h5, 32'hFFFF_FFFF, "RING_RANK after writes to unmapped addresses");
    reg_expect(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after writes to unmapped addresses");
    reg_write(RING_RANK, 32'h0);

    $display("[%s] read-only registers ignore writes", now());
    reg_write(ID, 32'h0);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(COLUMNS, 32'h0);
    reg_write(RING_DROPS, 32'hFFFF);
    reg_write(RING_CHUNKS, 32'hFFFF);
    reg_expect(ID, 32'h5047_4D56, 32'hFFFF_FFFF, "ID");
    reg_expect(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS");
    reg_expect(COLUMNS, MAC_COLUMNS, 32'hFFFF_FFFF, "COLUMNS");
    reg_expect(RING_DROPS, 32'h0, 32'hFFFF_FFFF, "RING_DROPS");
    reg_expect(RING_CHUNKS, 32'h0, 32'hFFFF_FFFF, "RING_CHUNKS");

    $display("[%s] byte address bits 1:0 are ignored", now());
    reg_expect(16'h0003, 32'h5047_4D56, 32'hFFFF_FFFF, "ID at 0003");
    reg_write(16'h1001, 32'h5);
    reg_expect(RING_RANK, 32'h5, 32'hFFFF_FFFF, "RING_RANK after a write to 1001");

    $display("[%s] read-write fields", now());
    reg_write(RING_RANK, 32'hFFFF_FFFA);
    reg_expect(RING_RANK, 32'h2, 32'hFFFF_FFFF, "RING_RANK");
    reg_write(RING_TAG, 32'hFFFF_FFFD);
    reg_expect(RING_TAG, 32'h5, 32'hFFFF_FFFF, "RING_TAG");
    reg_write(RING_TAG, 32'h0);
    reg_write(PASS_WORDS, 32'd32);
    reg_expect(PASS_WORDS, 32'd32, 32'h1FF, "PASS_WORDS");
    reg_write(PASS_WORDS, 32'd256);
    reg_expect(PASS_WORDS, 32'd256, 32'h1FF, "PASS_WORDS");
    reg_write(BATCH, 32'd8);
    reg_expect(BATCH, 32'd8, 32'hF, "BATCH");
    reg_write(BATCH, 32'd1);
    reg_expect(BATCH, 32'd1, 32'hF, "BATCH");
    reg_write(OPS, 32'h0001_2345);
    reg_expect(OPS, 32'h2345, 32'hFFFF_FFFF, "OPS");
    reg_write(OPS, 32'h0);
    reg_write(CTRL, 32'h1);
    reg_expect(CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL run");
    reg_write(CTRL, 32'h0);
    reg_expect(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
    reg_write(RING_STATUS, 32'hFFFF_FFFF);
    reg_expect(RING_STATUS, 32'h0008_0000, 32'hFFFF_FFFF, "RING_STATUS after writing ones");

    // Arm bits read 1 once armed and ignore a written 0
    configure(0);
    schedule(0);
    open_streams(0);
    fill_limit = 1;
    reg_write(CTRL, 32'h2);
    reg_expect(CTRL, 32'h2, 32'h7, "CTRL after arming the fill");
    reg_expect(STATUS, 32'h2, 32'h7, "STATUS after arming the fill");
    reg_write(CTRL, 32'h0);
    reg_expect(CTRL, 32'h2, 32'h7, "CTRL after writing 0 to wfill_arm");
    reg_write(CTRL, 32'h4);
    reg_expect(CTRL, 32'h6, 32'h7, "CTRL after arming the activations");
    reg_expect(STATUS, 32'h6, 32'h7, "STATUS with both streams armed");
    if (fill_beats_taken == 0) begin
      fail("no weight-fill beat taken after the stream was armed");
    end

    // First operation, with busy seen while it runs
    $display("[%s] first operation", now());
    act_limit = 1;
    up_limit = 1;
    start_operations(1);
    wait_cycles(300);
    reg_expect(STATUS, 32'h1, 32'h1, "STATUS.busy during an operation");
    wait_results(1, op_cycles(0) + 2000, "first operation");
    check_idle(1, 8, 0);

    // Waiting flits fill the receive buffer before their chunk exists
    $display("[%s] upstream flits arrive before the operation starts", now());
    schedule(1);
    up_limit = sched_count;
    wait_cycles(60);
    reg_expect(RING_STATUS, 32'h0008_0800, 32'h000F_0F01, "RING_STATUS with 8 flits waiting");
    fill_limit = sched_count;
    act_limit = sched_count;
    reg_write(OPS, 1);
    wait_results(sched_count, op_cycles(1) + 2000, "early flits");
    reg_expect(RING_DROPS, 32'h0, 32'hFFFF, "RING_DROPS after early flits");

    // OPS written as an operation starts
    $display("[%s] OPS written as an operation starts", now());
    write_first = 0;
    start_first = 0;
    finished = 2;
    for (int offset = 0; offset < 10; offset++) begin
      schedule(2 + offset % 2);
      open_streams(sched_count);
      act_hold_last = 1'b1;
      reg_write(OPS, 1);
      while (fill_sched < sched_count - 1 || fill_beat < 4 * op_pass_words[0] || act_beat != act_beats(sched_count - 1) - 1) begin
        @(posedge clk);
      end
      wait_cycles(20);
      host_request(1'b1, OPS, 32'd3);
      while (host_go) @(posedge clk);
      wait_cycles(4 + 2 * offset);
      act_hold_last = 1'b0;
      host_finish(value);
      wait_cycles(40);
      reg_read(OPS, value);
      if (value == 32'd2) write_first++;
      else if (value == 32'd3) start_first++;
      else fail($sformatf("OPS reads %0d after a write of 3 as an operation started, expected 2 or 3", value));
      reg_write(OPS, 0);
      wait_results(sched_count, op_cycles(2) + 2000, "OPS race");
      finished++;
      reg_expect(STATUS, finished << 16, 32'hFFFF_0001, "STATUS after the OPS race");
    end
    $display("[%s] OPS race: write first %0d times, start first %0d times", now(), write_first, start_first);

    // RING_STATUS.drop cleared as a flit is dropped
    $display("[%s] RING_STATUS.drop cleared as a flit is dropped", now());
    bit_kept = 0;
    bit_cleared = 0;
    drops = 0;
    for (int offset = 0; offset < 24; offset++) begin
      host_request(1'b1, RING_STATUS, 32'h1);
      while (host_go) @(posedge clk);
      wait_cycles(offset);
      inject_now = 1;
      host_finish(value);
      wait_cycles(40);
      drops++;
      reg_read(RING_STATUS, value);
      if (value[0]) bit_kept++;
      else bit_cleared++;
      if (offset == 23 && !value[0]) fail("RING_STATUS.drop clear when the drop came well after the clear");
      reg_write(RING_STATUS, 32'h1);
      reg_expect(RING_STATUS, 32'h0, 32'h1, "RING_STATUS.drop after a clear");
    end
    inject_now = 1;
    wait_cycles(40);
    drops++;
    reg_write(RING_STATUS, 32'h1);
    reg_expect(RING_STATUS, 32'h0, 32'h1, "RING_STATUS.drop cleared after the drop");
    $display("[%s] drop race: bit kept %0d times, cleared %0d times", now(), bit_kept, bit_cleared);
    check_idle(finished, 8 * finished, drops);
  endtask

  task automatic check_unmapped(input logic [15:0] addr);
    reg_write(addr, 32'hFFFF_FFFF);
    reg_expect(addr, 32'h0, 32'hFFFF_FFFF, $sformatf("address %04h", addr));
  endtask

  // Dropped headers, early flits and ring stalls

  task automatic inject(input int sched, input int flit, input int kind);
    inject_sched[inject_count] = sched;
    inject_flit[inject_count] = flit;
    inject_kind[inject_count] = kind;
    inject_count++;
  endtask

  task automatic test_ring_errors();
    logic [31:0] value;

    reg_write(RING_TAG, 32'd6);
    next_tag = 6;
    configure(0);
    for (int op = 0; op < case_ops; op++) schedule(op);

    inject(0, 0, STALE_TAG);
    inject(0, 5, WRONG_INDEX);
    inject(0, 130, WRONG_CHUNK);
    inject(1, 0, REPEAT_PREVIOUS);
    inject(1, 300, WRONG_HOP);
    inject(1, 301, REPEAT_PREVIOUS);
    inject(1, 512, WRONG_INDEX);
    inject(1, 640, WRONG_INDEX);
    inject(1, 768, WRONG_INDEX);
    inject(2, 128, SKIP_AHEAD);
    inject(2, 512, WRONG_INDEX);
    inject(2, 640, WRONG_INDEX);
    inject(2, 700, STALE_TAG);
    inject(2, 700, WRONG_CHUNK);
    inject(2, 700, WRONG_HOP);
    inject(2, 768, WRONG_INDEX);
    inject(3, 512, WRONG_INDEX);
    inject(3, 512, WRONG_CHUNK);
    inject(3, 640, WRONG_INDEX);
    inject(3, 640, WRONG_CHUNK);
    inject(3, 768, WRONG_INDEX);
    inject(3, 768, WRONG_CHUNK);
    inject(3, 895, WRONG_INDEX);
    up_reserved_random = 1'b1;

    // Flits arrive before the local chunk exists
    $display("[%s] upstream flits arrive before the operation starts", now());
    up_limit = sched_count;
    wait_cycles(80);
    reg_expect(RING_STATUS, 32'h0008_0801, 32'h000F_0F01, "RING_STATUS with a drop and 8 flits waiting");
    reg_expect(RING_DROPS, 32'd1, 32'hFFFF, "RING_DROPS after the first stale flit");
    fill_limit = sched_count;
    act_limit = sched_count;
    start_operations(case_ops);

    // Gaps in the weight fill from the second operation on slow the local chunks, so that the first
    // flit of every hop waits at the head of the buffer, at entries shifted by the drops
    while (fill_sched < 1) @(posedge clk);
    fill_gap_pct = 50;

    // Ring stalls during partial bursts of the third operation
    wait_ring_out(2, 0, 3 * op_cycles(0) + 4000, "before the ring stalls");
    $display("[%s] ring stalls", now());
    up_mode = GAPS;
    up_gap_pct = 30;
    dn_mode = DELAYED;
    dn_delay_pct = 40;
    for (int stall = 0; stall < 4; stall++) begin
      wait_cycles(150 + random_below(100));
      up_hold = 1'b1;
      dn_hold = 1'b1;
      wait_cycles(40 + random_below(40));
      up_hold = 1'b0;
      dn_hold = 1'b0;
    end
    wait_ring_out(3, 0, op_cycles(0) + 4000, "during the ring stalls");
    up_mode = EAGER;
    dn_mode = PROMPT;

    wait_results(sched_count, case_ops * op_cycles(0) + 6000, "dropped headers");
    fill_gap_pct = 0;
    if (injected != inject_count) fail($sformatf("%0d of %0d faulty flits sent", injected, inject_count));
    $display("[%s] %0d faulty flits sent", now(), injected);
    reg_expect(RING_STATUS, 32'h1, 32'h1, "RING_STATUS.drop after drops");
    check_idle(case_ops, 8 * case_ops, injected);
    reg_write(RING_STATUS, 32'h0);
    reg_expect(RING_STATUS, 32'h1, 32'h1, "RING_STATUS.drop after writing 0");
    reg_write(RING_STATUS, 32'h1);
    reg_expect(RING_STATUS, 32'h0, 32'h1, "RING_STATUS.drop after writing 1");

    // Saturate the drop counter
    $display("[%s] drop counter saturation", now());
    inject_now = 65536 - injected + 3;
    for (int waited = 0; inject_now > 0; waited++) begin
      @(posedge clk);
      if (waited > 80000) begin
        fail($sformatf("drop flood stalled with %0d flits left", inject_now));
        finish_run();
      end
    end
    wait_cycles(40);
    reg_expect(RING_DROPS, 32'hFFFF, 32'hFFFF_FFFF, "RING_DROPS after 65539 drops");
    reg_expect(RING_STATUS, 32'h0008_0001, 32'h000F_0F01, "RING_STATUS after the drop flood");
  endtask

  // Result backpressure, ring-out credit starvation and ring stalls

  task automatic test_backpressure();
    logic [31:0] value;
    configure(0);
    for (int op = 0; op < 3; op++) schedule(op);
    open_streams(sched_count);
    start_operations(3);

    // Starve ring out for several chunk periods, from early in the second operation
    while (out_sched < 1 || out_flit < 40) @(posedge clk);
    $display("[%s] ring-out credits withheld", now());
    dn_hold = 1'b1;
    window_pulses = 0;
    window_open = 1'b1;
    wait_cycles(400);
    reg_read(RING_STATUS, value);
    if (value[19:16] != dn_given) begin
      fail($sformatf("RING_STATUS shows %0d ring-out credits while starved, the tile holds %0d", value[19:16], dn_given));
    end
    wait_cycles(400);
    window_open = 1'b0;
    dn_hold = 1'b0;

    // The blocked first chunk and the next three fill the four banks, so the upstream flits of hops 0 to 2
    // must all be taken and those of hop 3 must wait
    $display("[%s] ring-out credits returned; %0d flits accepted on ring in while starved, %0d of the operation in all",
             now(), window_pulses, up_flit - up_inflight);
    if (up_sched != 1 || up_flit - up_inflight != 3 * 128) begin
      fail($sformatf("%0d upstream flits of the starved operation accepted, expected the 384 of hops 0 to 2",
                     up_sched == 1 ? up_flit - up_inflight : up_sched * FLITS_PER_OP + up_flit));
    end

    // Random result backpressure, gaps and credit delays to the end
    res_ready_pct = 50;
    up_mode = GAPS;
    up_gap_pct = 20;
    dn_mode = DELAYED;
    dn_delay_pct = 30;

    // Stall ring in inside chunks
    for (int stall = 0; stall < 6; stall++) begin
      wait_cycles(100 + random_below(150));
      up_hold = 1'b1;
      wait_cycles(10 + random_below(60));
      up_hold = 1'b0;
    end
    wait_results(sched_count, 3 * op_cycles(0) + 8000, "backpressure");
    res_ready_pct = 100;
    up_mode = EAGER;
    dn_mode = PROMPT;
    check_idle(3, 24, 0);
  endtask

  // All ranks in lockstep

  task automatic test_lockstep();
    configure(0);
    for (int op = 0; op < 3; op++) schedule(op);
    open_streams(sched_count);
    start_operations(3);
    wait_results(sched_count, 3 * op_cycles(0) + 6000, "lockstep");
    check_idle(3, 24, 0);
  endtask

  // Core reset alone, in traffic

  task automatic rearm_and_run(input int data, input int count);
    for (int op = 0; op < count; op++) schedule(data + op);
    fill_limit = sched_count;
    act_limit = sched_count;

    // Streams are offered but must stay unready until armed
    wait_cycles(150);
    if (fill_beats_taken != 0 || act_beats_taken != 0) begin
      fail("a stream took beats after reset before it was armed");
    end
    configure(data);
    up_limit = sched_count;
    start_operations(count);
    wait_results(sched_count, count * op_cycles(data) + 4000, "after reset");
  endtask

  task automatic test_core_reset();
    logic [31:0] value;

    configure(0);
    schedule(0);
    schedule(1);
    open_streams(sched_count);
    start_operations(2);
    wait_results(1, op_cycles(0) + 3000, "before reset");

    // Reset in the middle of an operation, during partial hand-off
    while (out_sched < 1 || out_flit < 300) @(posedge clk);
    core_reset(12, 0, 0);
    fill_beats_taken = 0;
    act_beats_taken = 0;
    core_release();
    wait_cycles(40);
    check_reset_values("after a core reset in mid-operation");
    rearm_and_run(1, 2);
    check_idle(2, 16, 0);

    // Reset while the final chunk leaves, links released late
    schedule(3);
    open_streams(sched_count);
    reg_write(OPS, 1);
    while (res_sched < sched_count - 1 || res_flit < 20) @(posedge clk);
    core_reset(20, 8, 7);
    fill_beats_taken = 0;
    act_beats_taken = 0;

    // A request pending during the reset is served after it
    $display("[%s] register request pending during core reset", now());
    host_request(1'b0, RING_TAG, 32'h0);
    wait_cycles(30);
    if (!host_busy) fail("register request completed while the core was in reset");
    core_release();
    host_finish(value);
    if (value !== 32'h0) fail($sformatf("RING_TAG reads %08h after reset, expected 0", value));
    wait_cycles(40);
    check_reset_values("after a core reset during the result chunk");
    rearm_and_run(3, 1);
    check_idle(1, 8, 0);

    // Reset during weight fill, before the operation starts
    schedule(2);
    configure(2);
    open_streams(sched_count);
    reg_write(CTRL, 32'h7);
    while (fill_beat < 30) @(posedge clk);
    core_reset(6, 3, 2);
    fill_beats_taken = 0;
    act_beats_taken = 0;
    schedule(2);
    fill_limit = sched_count;
    act_limit = sched_count;

    // Access in the first reg_clk cycle after the release
    core_release();
    host_request(1'b1, RING_RANK, case_rank);
    host_finish(value);
    reg_expect(RING_RANK, case_rank, 32'h7, "RING_RANK written in the first cycle after reset");
    wait_cycles(150);
    if (fill_beats_taken != 0 || act_beats_taken != 0) begin
      fail("a stream took beats after reset before it was armed");
    end
    configure(2);
    up_limit = sched_count;
    start_operations(1);
    wait_results(sched_count, op_cycles(2) + 4000, "after reset during fill");
    check_idle(1, 8, 0);

    // Resets shorter than a cycle at each cycle of a pass, while the slices hand off the first chunk
    $display("[%s] short core resets at 16 offsets from the fifth ring-out flit", now());
    for (int offset = 0; offset < 16; offset++) begin
      schedule(0);
      configure(0);
      open_streams(sched_count);
      start_operations(1);
      wait_ring_out(sched_count - 1, 5, op_cycles(0), "before a short reset");
      wait_cycles(offset);
      core_pulse();
      fill_beats_taken = 0;
      act_beats_taken = 0;
      wait_cycles(40);
    end
    check_reset_values("after short core resets");
    rearm_and_run(0, 1);
    check_idle(1, 8, 0);

    // Both resets in test mode, where the synchronizers are bypassed and the core leaves reset
    // 2 cycles after rst_n rises
    $display("[%s] both resets in test mode", now());
    test_mode = 1'b1;
    credit_first = 14;
    reg_rst_target = 1'b0;
    core_reset(10, 0, 0);
    reg_rst_target = 1'b1;
    core_release();
    host_request(1'b0, ID, 32'h0);
    host_finish(value);
    if (value !== 32'h5047_4D56) fail($sformatf("ID reads %08h after both resets in test mode", value));
    wait_cycles(40);
    check_reset_values("after both resets in test mode");

    // One-cycle core resets in test mode at each cycle of a pass, while the slices hand off
    // the first chunk. With the synchronizer bypassed, a pulse of one period that spans one
    // rising edge holds the core in reset for that cycle alone.
    $display("[%s] one-cycle core resets in test mode at 16 offsets from the fifth ring-out flit", now());
    core_pulse_ns = period_ns;
    for (int offset = 0; offset < 16; offset++) begin
      schedule(0);
      configure(0);
      open_streams(sched_count);
      start_operations(1);
      wait_ring_out(sched_count - 1, 5, op_cycles(0), "before a one-cycle reset in test mode");
      wait_cycles(offset);
      core_pulse();
      fill_beats_taken = 0;
      act_beats_taken = 0;
      wait_cycles(40);
    end
    core_pulse_ns = 0.4;
    check_reset_values("after one-cycle core resets in test mode");
    rearm_and_run(0, 1);
    check_idle(1, 8, 0);
    test_mode = 1'b0;
    credit_first = 16;
  endtask

  // Register reset alone, in mid-access

  task automatic test_reg_reset();
    logic [31:0] value;
    int latency;

    configure(0);
    for (int op = 0; op < 3; op++) schedule(op);
    open_streams(sched_count);
    start_operations(3);

    // Reset at each point of an access, then access in the first cycle after
    for (int offset = 1; offset < 9; offset++) begin
      host_request(1'b1, RING_RANK, case_rank);
      while (host_go) @(posedge reg_clk);
      wait_reg_cycles(offset);
      $display("[%s] register reset %0d reg_clk cycles into an access", now(), offset);
      reg_rst_target = 1'b0;
      wait_reg_cycles(1 + offset % 4);
      host_request(1'b0, ID, 32'h0);
      reg_rst_target = 1'b1;
      host_finish(value);
      if (value !== 32'h5047_4D56) fail($sformatf("ID reads %08h in the first access after a register reset", value));
      wait_reg_cycles(random_below(5));
    end
    reg_expect(RING_RANK, case_rank, 32'hFFFF_FFFF, "RING_RANK after register resets");
    wait_results(sched_count, 3 * op_cycles(0) + 4000, "register resets");

    // A write of OPS cut by a register reset is performed exactly once
    schedule(3);
    open_streams(sched_count);
    wait_cycles(1500);
    reg_read(STATUS, value);
    latency = host_latency;
    $display("[%s] OPS write cut by a register reset %0d reg_clk cycles after the request, ack due after %0d",
             now(), latency - 1, latency);
    host_request(1'b1, OPS, 32'd1);
    while (host_go) @(posedge reg_clk);
    wait_reg_cycles(latency - 2);
    if (host_state != HOST_WAIT_ACK) fail("the OPS write finished before the register reset");
    reg_rst_target = 1'b0;
    wait_reg_cycles(3);
    host_request(1'b0, STATUS, 32'h0);
    reg_rst_target = 1'b1;
    host_finish(value);
    wait_results(sched_count, op_cycles(3) + 4000, "OPS write cut by reset");
    wait_cycles(500);
    reg_expect(OPS, 32'h0, 32'hFFFF, "OPS after a write cut by a register reset");
    check_idle(4, 32, 0);

    // Both resets, in either order
    $display("[%s] both resets, core released first", now());
    reg_rst_target = 1'b0;
    wait_reg_cycles(2);
    core_reset(10, 2, 1);
    core_release();
    wait_reg_cycles(3);
    host_request(1'b0, ID, 32'h0);
    reg_rst_target = 1'b1;
    host_finish(value);
    if (value !== 32'h5047_4D56) fail($sformatf("ID reads %08h after both resets", value));
    check_reset_values("after both resets");
    fill_beats_taken = 0;
    act_beats_taken = 0;
    rearm_and_run(0, 1);

    // Register reset pulses shorter than a reg_clk cycle, as the core side takes a request that
    // waited through a core reset. The next request must return its own data.
    $display("[%s] short register resets as a waiting request is taken", now());
    for (int offset = 0; offset < 12; offset++) begin
      core_reset(6, 0, 0);
      host_request(1'b0, COLUMNS, 32'h0);
      wait_reg_cycles(4);
      reg_pulse_cycle = reg_cycle + 4;
      wait_cycles(offset);
      core_release();
      host_request(1'b0, ID, 32'h0);
      host_finish(value);
      if (value !== 32'h5047_4D56) begin
        fail($sformatf("ID reads %08h after a register reset pulse %0d cycles from the core release", value, offset));
      end
      reg_pulse_cycle = -1;
      wait_cycles(40);
    end
    fill_beats_taken = 0;
    act_beats_taken = 0;
    rearm_and_run(0, 1);
    check_idle(1, 8, 0);

    $display("[%s] both resets, register domain released first", now());
    core_reset(10, 0, 3);
    reg_rst_target = 1'b0;
    wait_reg_cycles(3);
    host_request(1'b0, RING_CHUNKS, 32'h0);
    reg_rst_target = 1'b1;
    wait_reg_cycles(10);
    if (!host_busy) fail("register request completed while the core was in reset");
    fill_beats_taken = 0;
    act_beats_taken = 0;
    core_release();
    host_finish(value);
    if (value !== 32'h0) fail($sformatf("RING_CHUNKS reads %08h after reset, expected 0", value));
    wait_cycles(40);
    check_reset_values("after both resets, register domain first");
    rearm_and_run(1, 1);
    check_idle(1, 8, 0);
  endtask

  // Pass lengths and batches

  task automatic test_params();
    int finished;
    finished = 0;
    for (int op = 0; op < case_ops; op++) begin
      $display("[%s] operation %0d: %0d words (written %0d), batch %0d (written %0d)", now(), op,
               op_pass_words[op], op_pass_words_written[op], op_batch[op], op_batch_written[op]);
      configure(op);
      if (op_pass_words[op] == op_pass_words_written[op]) begin
        reg_expect(PASS_WORDS, op_pass_words[op], 32'h1FF, "PASS_WORDS");
      end
      if (op_batch[op] == op_batch_written[op]) begin
        reg_expect(BATCH, op_batch[op], 32'hF, "BATCH");
      end
      schedule(op);
      open_streams(sched_count);
      start_operations(1);
      wait_results(sched_count, op_cycles(op) + 4000, "pass lengths and batches");
      finished++;
    end
    check_idle(finished, 8 * finished, 0);
  endtask

  // Run

  task automatic load_case(input string name);
    string path;
    path = $sformatf("tests/cases/%s.params.hex", name);

    // Mark the arrays, so that a short file shows
    foreach (case_params[i]) case_params[i] = '1;
    foreach (case_ring_out[i]) case_ring_out[i] = '1;
    foreach (case_result[i]) case_result[i] = '1;
    $readmemh(path, case_params);
    $readmemh($sformatf("tests/cases/%s.ring_in.hex", name), case_ring_in);
    $readmemh($sformatf("tests/cases/%s.ring_out.hex", name), case_ring_out);
    $readmemh($sformatf("tests/cases/%s.result.hex", name), case_result);
    if (case_params[0] !== 32'h1) begin
      fail($sformatf("%s is missing or has an unknown format", path));
      finish_run();
    end
    case_rank = case_params[1];
    case_columns = case_params[2];
    case_ops = case_params[3];
    if (case_columns != MAC_COLUMNS) begin
      fail($sformatf("case %s is for %0d MAC columns, the design has %0d: run python3 model/make_cases.py",
                     name, case_columns, MAC_COLUMNS));
      finish_run();
    end
    for (int op = 0; op < case_ops; op++) begin
      op_pass_words[op] = case_params[8 + 8*op];
      op_batch[op] = case_params[9 + 8*op];
      op_weight_seed[op] = case_params[10 + 8*op];
      op_act_seed[op] = case_params[11 + 8*op];
      op_pass_words_written[op] = case_params[12 + 8*op];
      op_batch_written[op] = case_params[13 + 8*op];
    end
    if (&case_result[case_ops*RESULTS_PER_OP - 1] || &case_ring_out[case_ops*FLITS_PER_OP - 1]
        || case_ops < 1 || case_ops > DATA_OPS) begin
      fail($sformatf("case %s is incomplete", name));
      finish_run();
    end
    $display("[%s] case %s: rank %0d, %0d operations", now(), name, case_rank, case_ops);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("[%s] %s: %0d ring-out flits, %0d result flits and %0d register accesses checked, %0d accesses dropped by reset",
               now(), test_name, out_total, res_total, host_completed, host_aborted);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    reg_cycle = 0;
    core_rst_target = 1'b0;
    reg_rst_target = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    rst_fall_cycle = 0;
    rst_rise_cycle = 0;
    rst_fall_time = 0.0;
    in_reset_quiet = 1'b0;
    core_pulse_due = 1'b0;
    core_pulse_ns = 0.4;
    credit_first = 16;
    sched_count = 0;
    next_tag = 0;
    fill_sched = 0;
    fill_beat = 0;
    fill_limit = 0;
    fill_state = 32'h1;
    fill_arm_ok = 1'b0;
    fill_beats_taken = 0;
    fill_gap_pct = 0;
    act_sched = 0;
    act_beat = 0;
    act_limit = 0;
    act_state = 32'h1;
    act_arm_ok = 1'b0;
    act_hold_last = 1'b0;
    act_beats_taken = 0;
    up_link = 1'b0;
    up_release_cycle = 0;
    up_skew = 0;
    up_mode = EAGER;
    up_gap_pct = 0;
    up_hold = 1'b0;
    up_reserved_random = 1'b0;
    up_sched = 0;
    up_flit = 0;
    up_limit = 0;
    up_credits = 0;
    up_inflight = 0;
    up_sent = 0;
    up_initial_pulses = 0;
    up_initial_first = -1;
    up_initial_last = -1;
    up_order_head = 0;
    up_order_tail = 0;
    up_last_flit = '0;
    up_pulses = 0;
    inject_count = 0;
    inject_next = 0;
    inject_now = 0;
    injected = 0;
    dn_link = 1'b0;
    dn_release_cycle = 0;
    dn_skew = 0;
    dn_initial_delay = 0;
    dn_initial_left = 0;
    dn_mode = PROMPT;
    dn_delay_pct = 0;
    dn_hold = 1'b0;
    dn_given = 0;
    dn_pending = 0;
    dn_mirror = 0;
    dn_taken = 0;
    out_sched = 0;
    out_flit = 0;
    out_total = 0;
    res_sched = 0;
    res_flit = 0;
    res_ready_pct = 100;
    res_ready_before = 1'b0;
    res_total = 0;
    window_pulses = 0;
    window_open = 1'b0;
    reg_rst_fall = 0;
    reg_rst_rise = 0;
    reg_ack_before = 1'b0;
    host_go = 1'b0;
    host_busy = 1'b0;
    host_acked = 1'b0;
    host_we = 1'b0;
    host_addr = '0;
    host_wdata = '0;
    host_rdata = '0;
    host_state = HOST_IDLE;
    host_wait = 0;
    host_req_reg_cycle = 0;
    host_latency = 0;
    host_aborted = 0;
    host_completed = 0;
    reg_pulse_cycle = -1;
    reg_pulse_ns = 1.5;
    ring_in_valid = 1'b0;
    ring_in_hdr = '0;
    ring_in_data = '0;
    ring_out_credit = 1'b0;
    wfill_valid = 1'b0;
    wfill_data = '0;
    act_valid = 1'b0;
    act_data = '0;
    res_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
`ifdef RING_TILES
    ring_cycle = 0;
    rank_rst_n = '0;
    rank_wfill_valid = '0;
    rank_act_valid = '0;
    rank_res_ready = '1;
    rank_reg_req = '0;
    rank_reg_we = '0;
    for (int rank = 0; rank < RANKS; rank++) begin
      rank_release_cycle[rank] = 1 << 30;
      rank_stream_cycle[rank] = 1 << 30;
      rank_fill_op[rank] = RING_OPS;
      rank_act_op[rank] = RING_OPS;
      rank_wfill_data[rank] = '0;
      rank_act_data[rank] = '0;
      rank_reg_addr[rank] = '0;
      rank_reg_wdata[rank] = '0;
      link_in_valid[rank] = 1'b0;
      link_in_hdr[rank] = '0;
      link_in_data[rank] = '0;
      link_out_credit[rank] = 1'b0;
    end
    link_start = 1 << 30;
`endif

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
`ifdef RING_TILES
    ring_on = test_name == "ring_rate" || test_name == "ring_link";
    ring_links = test_name == "ring_link";
`endif
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = xorshift(32'h9E37_79B9 ^ seed);
    $display("[%s] run %s, seed %0d", now(), test_name, seed);

    case (test_name)
      "workload": case_name = "workload";
      "params": case_name = "mixed";
      default: case_name = "short";
    endcase
    load_case(case_name);

    // Mirror the tile from its first initial credit on
    if (test_name == "lockstep") begin
      up_mode = MIRROR;
      dn_mode = MIRROR;
    end

    power_up();
    case (test_name)
      "workload": test_workload();
      "regs": test_regs();
      "ring_errors": test_ring_errors();
      "backpressure": test_backpressure();
      "lockstep": test_lockstep();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "params": test_params();
      "chunk_rate": test_chunk_rate();
      "link_rate": test_link_rate();
`ifdef RING_TILES
      "ring_rate": test_ring_rate();
      "ring_link": test_ring_link();
`else
      "ring_rate", "ring_link": fail($sformatf("the %s run needs the bench built with RING_TILES defined", test_name));
`endif
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 250000.0;
    #(watchdog_ns);
    $display("ERROR at %s: watchdog expired in %s", now(), test_name);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
