// Lane parity on the ring engine

module parity_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import gemv_pkg::*;

  localparam realtime CLK_HALF = 0.44445ns;
  localparam realtime DRIVE = 0.2ns;
  localparam logic [11:0] PARITY = 12'h0F0;
  localparam logic [11:0] PARITY_ERRORS = 12'h0F4;
  localparam logic [11:0] UNUSED = 12'h0F8;
  localparam int LINK_CREDITS = 8;
  localparam int ACK_EDGES = 2;
  localparam int COUNT_LIMIT = 16'hFFFF;
  localparam int WAIT_LIMIT = 200;
  localparam int FLOOD_LIMIT = 200000;
  localparam int MAX_REPORTS = 40;

  // Registers that a read can return
  localparam int OTHER = 0;
  localparam int ERROR_BIT = 1;
  localparam int ERROR_COUNT = 2;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic [SLICES-1:0]             part_valid = '0;
  logic [SLICES*32-1:0]          part_data = '0;
  logic                          part_credit;
  logic                          ring_in_valid = 1'b0;
  logic [HDR_BITS-1:0]           ring_in_hdr = '0;
  logic [FLIT_BITS-1:0]          ring_in_data = '0;
  logic                          ring_in_credit;
  logic                          ring_out_valid;
  logic [HDR_BITS-1:0]           ring_out_hdr;
  logic [FLIT_BITS-1:0]          ring_out_data;
  logic                          ring_out_credit = 1'b0;
  logic                          res_valid;
  logic [FLIT_BITS-1:0]          res_data;
  logic                          res_ready = 1'b1;
  logic                          rb_req = 1'b0;
  logic                          rb_we = 1'b0;
  logic [11:0]                   rb_addr = '0;
  logic [31:0]                   rb_wdata = '0;
  logic                          rb_ack;
  logic [31:0]                   rb_rdata;
  logic                          scan_en = 1'b0;
  logic [PART_SCAN_CHAINS-1:0]   scan_in = '0;
  logic [PART_SCAN_CHAINS-1:0]   scan_out;

  ring_engine dut (.*);

  always #(CLK_HALF) clk = ~clk;

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("ERROR: parity: %s", message);
  endfunction

  function automatic void say(input string message);
    $display("parity: %s", message);
  endfunction

  // Edge numbers
  // Inputs driven just after edge n are sampled at edge n + 1. The monitor
  // works at the falling edge, where it sees what the next rising edge samples.
  int edge_count = 0;

  always @(posedge clk) edge_count++;

  // Reference model, from the rules of the parity registers
  // With +lane_bits the model also keeps lane_error[3:0] of RING_PARITY, which
  // the metal change adds in bits 4:1. Without it those bits must read 0.
  bit          lane_bits = 1'b0;
  bit          model_ready = 1'b0;
  bit          port_reset_q = 1'b0;
  bit          model_error = 1'b0;
  bit [3:0]    model_lanes = 4'b0;
  int          model_count = 0;
  bit [3:0]    bad_at [8];
  bit [4:0]    clear_parity_at [8];
  bit          clear_count_at [8];
  bit          ack_at [8];
  int          ack_register [8];
  logic [31:0] ack_expected [8];
  int          ack_sampled [8];
  int          reset_edges = 0;
  int          flits_taken = 0;
  int          bad_taken = 0;
  int          last_bad_edge = -1;
  int          last_write_edge = -1;
  int          last_access_edge = -1;
  int          last_reset_edge = -1;
  logic [31:0] ack_rdata;
  logic [31:0] ack_state;
  int          acks = 0;
  int          credits = 0;
  int          initial_credits = 0;

  function automatic logic [3:0] lanes_in_error(input logic [HDR_BITS-1:0] hdr, input logic [FLIT_BITS-1:0] data);
    logic [3:0] lanes;
    for (int lane = 0; lane < 4; lane++) lanes[lane] = ^{hdr[16 + lane], data[32*lane +: 32]};
    return lanes;
  endfunction

  function automatic int register_of(input logic [11:0] addr);
    if (addr[11:2] == PARITY[11:2]) return ERROR_BIT;
    if (addr[11:2] == PARITY_ERRORS[11:2]) return ERROR_COUNT;
    return OTHER;
  endfunction

  function automatic logic [31:0] parity_value(input bit error);
    return lane_bits ? {27'd0, model_lanes, error} : 32'(error);
  endfunction

  function automatic logic [31:0] register_value(input int register);
    return register == ERROR_BIT ? parity_value(model_error) : 32'(model_count);
  endfunction

  task automatic forget_pending();
    for (int slot = 0; slot < 8; slot++) begin
      bad_at[slot] = '0;
      clear_parity_at[slot] = '0;
      clear_count_at[slot] = 1'b0;
      ack_at[slot] = 1'b0;
    end
  endtask

  always @(negedge clk) begin
    int now;
    int slot;
    bit in_reset;
    now = edge_count + 1;
    slot = now & 7;

    // Apply the port register of rst_n
    in_reset = !port_reset_q;
    port_reset_q = rst_n;
    if (in_reset) begin
      model_error = 1'b0;
      model_lanes = '0;
      model_count = 0;
      forget_pending();
      reset_edges++;
      last_reset_edge = now;
      if (reset_edges >= 4) model_ready = 1'b1;
    end else begin
      // Apply a clear sampled one edge ago, then a flit in error sampled two ago
      if (clear_parity_at[slot][0]) model_error = 1'b0;
      model_lanes &= ~clear_parity_at[slot][4:1];
      if (clear_count_at[slot]) model_count = 0;
      if (bad_at[slot] != '0) begin
        model_error = 1'b1;
        model_lanes |= bad_at[slot];
        if (model_count < COUNT_LIMIT) model_count++;
      end
      clear_parity_at[slot] = '0;
      clear_count_at[slot] = 1'b0;
      bad_at[slot] = '0;

      // Take the flit on the ring-in pins
      if (ring_in_valid === 1'b1) begin
        flits_taken++;
        if (lanes_in_error(ring_in_hdr, ring_in_data) != '0) begin
          bad_at[(now + 2) & 7] = lanes_in_error(ring_in_hdr, ring_in_data);
          bad_taken++;
          last_bad_edge = now;
        end
      end

      // Take the register access on the bus
      if (rb_req === 1'b1) begin
        last_access_edge = now;
        ack_at[(now + ACK_EDGES) & 7] = 1'b1;
        ack_sampled[(now + ACK_EDGES) & 7] = now;
        ack_register[(now + ACK_EDGES) & 7] = rb_we ? OTHER : register_of(rb_addr);
        ack_expected[(now + ACK_EDGES) & 7] = register_value(register_of(rb_addr));
        if (rb_we === 1'b1) begin
          last_write_edge = now;
          if (register_of(rb_addr) == ERROR_BIT) clear_parity_at[(now + 1) & 7] = rb_wdata[4:0];
          if (register_of(rb_addr) == ERROR_COUNT) clear_count_at[(now + 1) & 7] = 1'b1;
        end
      end
    end

    // Judge the acknowledge and read data that this edge samples
    if (model_ready) begin
      if (ack_at[slot] && rb_ack !== 1'b1) begin
        fail($sformatf("no rb_ack at edge %0d for the access sampled at edge %0d", now, ack_sampled[slot]));
      end else if (!ack_at[slot] && rb_ack !== 1'b0) begin
        fail($sformatf("rb_ack is %b at edge %0d, with no access due", rb_ack, now));
      end
      if (ack_at[slot] && rb_ack === 1'b1) begin
        ack_rdata = rb_rdata;
        ack_state = ack_expected[slot];
        acks++;
        if (ack_register[slot] != OTHER) begin
          checks++;
          if (rb_rdata !== ack_expected[slot]) begin
            fail($sformatf("%s read at edge %0d returns %08h, expected %08h, the state after that edge",
                           ack_register[slot] == ERROR_BIT ? "RING_PARITY" : "RING_PARITY_ERRORS", ack_sampled[slot],
                           rb_rdata, ack_expected[slot]));
          end
        end
      end
    end
    ack_at[slot] = 1'b0;

    // Count ring-in credits, which the link controller holds in reset at 0
    if (!rst_n) begin
      credits = 0;
      initial_credits = 0;
    end else if (ring_in_credit === 1'b1) begin
      credits++;
      initial_credits++;
      if (credits > LINK_CREDITS) fail($sformatf("ring-in credit overflow at edge %0d: %0d credits", now, credits));
    end else if (ring_in_credit !== 1'b0 && model_ready) begin
      fail($sformatf("ring_in_credit is %b at edge %0d", ring_in_credit, now));
    end
  end

  // Driving, just after a rising edge
  // Idle cycles carry flits with lane errors under a low valid, and a
  // clearing write under a low request, and none of them may count.
  task automatic tick();
    @(posedge clk);
    #(DRIVE);
    ring_in_valid = 1'b0;
    ring_in_hdr = HDR_BITS'({$urandom} | 32'hF_0000);
    ring_in_data = {$urandom, $urandom, $urandom, $urandom};
    rb_req = 1'b0;
    rb_we = 1'b1;
    rb_addr = edge_count[0] ? PARITY : PARITY_ERRORS;
    rb_wdata = 32'hFFFF_FFFF;
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  // Put a dropped flit on the ring-in pins for the next edge, with even
  // parity and then the flips given. Hop 5 never matches the expected header.
  function automatic void send_flit(input logic [3:0] parity_flip, input logic [127:0] data_flip,
                                    input bit in_reset = 1'b0);
    logic [127:0] data;
    logic [3:0] parity;
    data = {$urandom, $urandom, $urandom, $urandom};
    for (int lane = 0; lane < 4; lane++) parity[lane] = ^data[32*lane +: 32];
    if (!in_reset) begin
      if (credits == 0) fail($sformatf("a flit after edge %0d has no credit", edge_count));
      credits--;
    end
    ring_in_valid = 1'b1;
    ring_in_hdr = {parity ^ parity_flip, 3'($urandom), 3'd5, 3'($urandom), 7'($urandom)};
    ring_in_data = data ^ data_flip;
  endfunction

  function automatic void start_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata);
    rb_req = 1'b1;
    rb_we = we;
    rb_addr = addr;
    rb_wdata = wdata;
  endfunction

  // One access, ended at its acknowledge and an idle cycle
  task automatic access(input bit we, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int acks_before;
    acks_before = acks;
    start_access(we, addr, wdata);
    ticks(1 + ACK_EDGES);
    if (acks != acks_before + 1) fail($sformatf("access to %03h sampled at edge %0d was not acknowledged", addr, edge_count - ACK_EDGES));
    rdata = ack_rdata;
    tick();
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    access(1'b1, addr, wdata, ignored);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, 32'h0, rdata);
  endtask

  // Read both registers in a quiet period and compare with the expected state
  task automatic expect_state(input bit error, input int count, input string when);
    logic [31:0] value;
    read(PARITY, value);
    checks++;
    if (value !== parity_value(error)) begin
      fail($sformatf("RING_PARITY reads %08h %s, expected %08h", value, when, parity_value(error)));
    end
    read(PARITY_ERRORS, value);
    checks++;
    if (value !== 32'(count)) fail($sformatf("RING_PARITY_ERRORS reads %08h %s, expected %08h", value, when, 32'(count)));
  endtask

  task automatic wait_credits(input int count);
    int waited;
    waited = 0;
    while (credits < count && waited < WAIT_LIMIT) begin
      tick();
      waited++;
    end
    if (credits < count) fail($sformatf("%0d of %0d ring-in credits after %0d cycles", credits, count, WAIT_LIMIT));
  endtask

  // Send flits one a cycle, as credits allow, and let them settle
  task automatic send_flits(input int count, input logic [3:0] parity_flip, input logic [127:0] data_flip);
    int sent;
    int waited;
    sent = 0;
    waited = 0;
    while (sent < count && waited < FLOOD_LIMIT) begin
      if (credits > 0) begin
        send_flit(parity_flip, data_flip);
        sent++;
      end
      tick();
      waited++;
    end
    if (sent < count) fail($sformatf("%0d of %0d flits sent in %0d cycles", sent, count, FLOOD_LIMIT));
    wait_credits(LINK_CREDITS);
  endtask

  function automatic logic [127:0] one_bit(input int index);
    logic [127:0] data;
    data = '0;
    data[index] = 1'b1;
    return data;
  endfunction

  // Lanes

  task automatic test_lanes();
    logic [127:0] flips;
    int count;
    int index;
    count = 0;

    say("one lane in error, by a data bit and by its parity bit");
    for (int lane = 0; lane < 4; lane++) begin
      send_flits(1, 4'b0, one_bit(32*lane + $urandom_range(31)));
      count++;
      expect_state(1'b1, count, $sformatf("after a data bit of lane %0d", lane));
      write(PARITY, 32'h1);
      expect_state(1'b0, count, $sformatf("after clearing the error of lane %0d", lane));
      send_flits(1, 4'b1 << lane, '0);
      count++;
      expect_state(1'b1, count, $sformatf("after the parity bit of lane %0d", lane));
      write(PARITY, 32'h1);
    end

    say("every data and parity bit alone, 132 flits back to back");
    index = 0;
    while (index < 132) begin
      if (credits > 0) begin
        if (index < 128) send_flit(4'b0, one_bit(index));
        else send_flit(4'b1 << (index - 128), '0);
        index++;
      end
      tick();
    end
    wait_credits(LINK_CREDITS);
    count += 132;
    expect_state(1'b1, count, "after 132 flits with one bit flipped");

    say("several lanes in error in one flit count once");
    send_flits(1, 4'b0011, '0);
    send_flits(1, 4'b0101, '0);
    send_flits(1, 4'b1110, '0);
    send_flits(1, 4'b1111, '0);
    send_flits(1, 4'b0001, one_bit(32 + 9) | one_bit(96 + 31));
    send_flits(1, 4'b0, one_bit(3) | one_bit(40) | one_bit(70) | one_bit(100));
    count += 6;
    expect_state(1'b1, count, "after 6 flits with errors in several lanes");

    say("an even number of flips in a lane is no error");
    write(PARITY, 32'h1);
    flips = one_bit(5) | one_bit(30);
    send_flits(1, 4'b0, flips);
    send_flits(1, 4'b0100, one_bit(64 + 17));
    send_flits(1, 4'b1111, one_bit(0) | one_bit(33) | one_bit(66) | one_bit(127));
    send_flits(1, 4'b0, flips | one_bit(32) | one_bit(63) | one_bit(96) | one_bit(97));
    send_flits(40, 4'b0, '0);
    expect_state(1'b0, count, "after 44 flits with even flips or none");

    say("flits in error under a low valid are not checked");
    for (int cycle = 0; cycle < 40; cycle++) begin
      ring_in_hdr[19:16] = 4'($urandom_range(1, 15));
      tick();
    end
    expect_state(1'b0, count, "after 40 cycles of bad lanes with valid low");

    say("8 flits in error on consecutive edges");
    send_flits(8, 4'b1000, '0);
    count += 8;
    expect_state(1'b1, count, "after 8 flits in error back to back");
  endtask

  // Write data

  task automatic test_write_data();
    say("write data of both registers");
    write(PARITY_ERRORS, 32'h0);
    write(PARITY, 32'h1);
    send_flits(3, 4'b0010, '0);
    expect_state(1'b1, 3, "after 3 flits in error");
    write(PARITY, 32'h0);
    expect_state(1'b1, 3, "after writing 0 to RING_PARITY");
    write(PARITY, 32'hFFFF_FFFE);
    expect_state(1'b1, 3, "after writing FFFFFFFE to RING_PARITY");
    write(PARITY | 12'h3, 32'h1);
    expect_state(1'b0, 3, "after writing 1 to 0F3");
    send_flits(1, 4'b0100, '0);
    write(PARITY, 32'hFFFF_FFFF);
    expect_state(1'b0, 4, "after writing FFFFFFFF to RING_PARITY");
    for (int trial = 0; trial < 4; trial++) begin
      logic [31:0] data;
      data = trial == 0 ? 32'h0 : trial == 1 ? 32'h1 : trial == 2 ? 32'hFFFF_FFFF : 32'h0001_0000;
      send_flits(2, 4'b1000, '0);
      write(trial == 3 ? PARITY_ERRORS | 12'h2 : PARITY_ERRORS, data);
      expect_state(1'b1, 0, $sformatf("after writing %08h to RING_PARITY_ERRORS", data));
    end
    write(PARITY, 32'h1);
    expect_state(1'b0, 0, "after both clears");
  endtask

  // A flit in error sampled at edge t meets a write sampled at edge t + offset

  task automatic meet(input logic [11:0] addr, input int offset);
    logic [31:0] wdata;
    int start;
    int flit_edge;
    int write_edge;
    bit error;
    int count;
    string name;

    // Start from a set bit and a count of 3
    write(PARITY_ERRORS, 32'h0);
    send_flits(3, 4'b0001, '0);

    // Drive the flit and the write for their edges
    name = addr == PARITY ? "RING_PARITY" : "RING_PARITY_ERRORS";
    wdata = addr == PARITY ? 32'h1 : 32'h5A5A_0000;
    start = edge_count;
    for (int step = 1; step <= 5; step++) begin
      if (step == 3) send_flit(4'b0100, '0);
      if (step == 3 + offset) start_access(1'b1, addr, wdata);
      tick();
    end
    ticks(ACK_EDGES + 1);
    flit_edge = last_bad_edge;
    write_edge = last_write_edge;
    if (flit_edge != start + 3 || write_edge - flit_edge != offset) begin
      fail($sformatf("%s meeting: flit at edge %0d and write at edge %0d, not %0d apart", name, flit_edge,
                     write_edge, offset));
    end
    wait_credits(LINK_CREDITS);

    // An error meeting a write one edge later wins, and is counted after the clear
    if (addr == PARITY) begin
      error = offset <= 1;
      count = 4;
    end else begin
      error = 1'b1;
      count = offset <= 1 ? 1 : 0;
    end
    say($sformatf("%s write at edge %0d, flit in error at edge %0d (offset %0d): error %0d, count %0d expected",
                  name, write_edge, flit_edge, offset, error, count));
    expect_state(error, count, $sformatf("after a %s write at offset %0d", name, offset));
  endtask

  task automatic test_meeting();
    say("clears meeting a flit in error at offsets of -2 to 2 edges");
    for (int offset = -2; offset <= 2; offset++) meet(PARITY, offset);
    for (int offset = -2; offset <= 2; offset++) meet(PARITY_ERRORS, offset);
    write(PARITY, 32'h1);
    write(PARITY_ERRORS, 32'h0);
    expect_state(1'b0, 0, "after the meetings");
  endtask

  // A read returns the state after the edge that samples it

  task automatic read_at(input logic [11:0] addr, input int flit_before, input logic [3:0] flit_lanes,
                         output logic [31:0] value, output logic [31:0] state);
    int start;
    start = edge_count;
    for (int step = 1; step <= 3; step++) begin
      if (step == 3 - flit_before) send_flit(flit_lanes, '0);
      if (step == 3) start_access(1'b0, addr, 32'h0);
      tick();
    end
    ticks(ACK_EDGES);
    value = ack_rdata;
    state = ack_state;
    tick();
    checks++;
    if (last_access_edge != start + 3 || last_bad_edge != start + 3 - flit_before) begin
      fail($sformatf("read at edge %0d and flit at edge %0d, not %0d apart", last_access_edge, last_bad_edge, flit_before));
    end
  endtask

  // Take bits 4:1 from the model, because these reads can start with lane bits set
  task automatic read_after(input logic [11:0] addr, input int flit_before, input logic [31:0] expected);
    logic [31:0] value;
    logic [31:0] state;
    read_at(addr, flit_before, 4'b0001, value, state);
    if (lane_bits && addr == PARITY) expected[4:1] = state[4:1];
    if (value !== expected) begin
      fail($sformatf("%03h read %0d edges after a flit in error returns %08h, expected %08h", addr, flit_before,
                     value, expected));
    end
    wait_credits(LINK_CREDITS);
  endtask

  task automatic test_read_edge();
    say("reads sampled one and two edges after a flit in error");
    write(PARITY_ERRORS, 32'h0);
    read_after(PARITY, 2, 32'h1);
    write(PARITY, 32'h1);
    read_after(PARITY, 1, 32'h0);
    expect_state(1'b1, 2, "after the reads of RING_PARITY");
    read_after(PARITY_ERRORS, 2, 32'h3);
    read_after(PARITY_ERRORS, 1, 32'h3);
    expect_state(1'b1, 4, "after the reads of RING_PARITY_ERRORS");
    write(PARITY, 32'h1);
    write(PARITY_ERRORS, 32'h0);
  endtask

  // Saturation

  task automatic test_saturation();
    logic [31:0] value;
    int start;

    say("RING_PARITY_ERRORS saturation");
    write(PARITY, 32'h1);
    write(PARITY_ERRORS, 32'h0);
    expect_state(1'b0, 0, "before the flood");
    start = edge_count;
    send_flits(65534, 4'b0010, '0);
    say($sformatf("65534 flits in error sent in %0d cycles", edge_count - start));
    expect_state(1'b1, 32'hFFFE, "after 65534 flits in error");
    send_flits(1, 4'b1000, '0);
    expect_state(1'b1, 32'hFFFF, "after 65535 flits in error");
    send_flits(1, 4'b1111, '0);
    expect_state(1'b1, 32'hFFFF, "after 65536 flits in error");

    // Clear the bit and keep reading while more arrive at the limit
    write(PARITY, 32'h1);
    for (int burst = 0; burst < 4; burst++) begin
      send_flits(100, 4'b0001, '0);
      read(PARITY_ERRORS, value);
      checks++;
      if (value !== 32'hFFFF) fail($sformatf("RING_PARITY_ERRORS reads %08h in a flood at the limit", value));
    end
    expect_state(1'b1, 32'hFFFF, "after 65936 flits in error");

    // A write clears the count at its limit
    write(PARITY_ERRORS, 32'h1234_5678);
    expect_state(1'b1, 0, "after clearing the count at its limit");
    write(PARITY, 32'h1);
    expect_state(1'b0, 0, "after clearing both");
    send_flits(1, 4'b0100, '0);
    expect_state(1'b1, 1, "after the first flit in error since the clears");
  endtask

  // Core reset

  // Flits in error arrive on the edges before rst_n is sampled low, and under
  // the reset through the edge that samples it high. The port register of
  // rst_n ends the reset one edge later, where the read is sampled.
  task automatic reset_with_errors(input logic [11:0] addr);
    logic [31:0] value;
    int reset_end;
    string name;
    name = addr == PARITY ? "RING_PARITY" : "RING_PARITY_ERRORS";

    send_flits(5, 4'b0100, '0);
    send_flit(4'b0001, '0);
    tick();
    send_flit(4'b0011, '0);
    tick();
    send_flit(4'b1000, '0);
    rst_n = 1'b0;
    for (int cycle = 0; cycle < 12; cycle++) begin
      tick();
      send_flit(4'b0110, '0, 1'b1);
    end
    rst_n = 1'b1;
    tick();
    reset_end = edge_count + 1;
    start_access(1'b0, addr, 32'h0);
    ticks(1 + ACK_EDGES);
    value = ack_rdata;
    checks++;
    if (last_reset_edge + 1 != reset_end || last_access_edge != reset_end) begin
      fail($sformatf("read at edge %0d, expected at edge %0d after the reset", last_access_edge, last_reset_edge + 1));
    end
    if (value !== 32'h0) fail($sformatf("%s reads %08h in the first cycle after a core reset, expected 0", name, value));
    say($sformatf("%s read at edge %0d, the first after the core reset: %08h", name, reset_end, value));
    tick();
    expect_state(1'b0, 0, "after a core reset with errors pending");

    // The initial credits return, and the first flit is checked like any other
    wait_credits(LINK_CREDITS);
    ticks(20);
    if (initial_credits != LINK_CREDITS) fail($sformatf("%0d initial ring-in credits after reset", initial_credits));
    send_flits(1, 4'b0010, '0);
    expect_state(1'b1, 1, "after the first flit in error since the core reset");
  endtask

  task automatic test_core_reset();
    say("core resets with errors pending and flits in error under reset");
    reset_with_errors(PARITY);
    reset_with_errors(PARITY_ERRORS);
  endtask

  // Lane error bits

  task automatic expect_parity(input logic [4:0] bits, input string when);
    logic [31:0] value;
    read(PARITY, value);
    checks++;
    if (value !== 32'(bits)) fail($sformatf("RING_PARITY reads %08h %s, expected %08h", value, when, 32'(bits)));
  endtask

  task automatic write_parity(input logic [11:0] addr, input logic [31:0] wdata, input logic [4:0] bits);
    string name;
    name = addr == PARITY ? "RING_PARITY" : addr == PARITY_ERRORS ? "RING_PARITY_ERRORS" : $sformatf("%03h", addr);
    write(addr, wdata);
    expect_parity(bits, $sformatf("after a write of %08h to %s", wdata, name));
  endtask

  // A clear of a lane meets a flit in error in that lane alone, from every bit set
  task automatic meet_lane(input int lane, input logic [4:0] written, input int offset, output logic [4:0] bits);
    logic [31:0] value;
    logic [4:0] expected;
    int start;

    send_flits(1, 4'b1111, '0);

    start = edge_count;
    for (int step = 1; step <= 5; step++) begin
      if (step == 3) send_flit(4'b1 << lane, '0);
      if (step == 3 + offset) start_access(1'b1, PARITY, 32'(written));
      tick();
    end
    ticks(ACK_EDGES + 1);
    if (last_bad_edge != start + 3 || last_write_edge - last_bad_edge != offset) begin
      fail($sformatf("lane %0d meeting: flit at edge %0d and write at edge %0d, not %0d apart", lane, last_bad_edge,
                     last_write_edge, offset));
    end
    wait_credits(LINK_CREDITS);

    // Written bits end cleared unless the error takes effect at or after the clear
    expected = 5'h1F & ~written;
    if (offset <= 1) expected |= 5'h01 | 5'(2 << lane);
    read(PARITY, value);
    checks++;
    bits = value[4:0];
    if (value !== 32'(expected)) begin
      fail($sformatf("RING_PARITY reads %08h after a write of %08h meeting an error in lane %0d at offset %0d, expected %08h",
                     value, 32'(written), lane, offset, 32'(expected)));
    end
  endtask

  task automatic test_lane_bits();
    logic [31:0] value;
    logic [31:0] state;
    logic [3:0] flips [8];
    logic [4:0] results [5];
    logic [4:0] expected;

    say("lane bits: each lane alone, set by a data bit and by its parity bit, cleared alone");
    write(PARITY_ERRORS, 32'h0);
    write_parity(PARITY, 32'h1F, 5'h00);
    for (int lane = 0; lane < 4; lane++) begin
      expected = 5'h01 | 5'(2 << lane);
      send_flits(1, 4'b0, one_bit(32*lane + $urandom_range(31)));
      expect_parity(expected, $sformatf("after an error in lane %0d alone", lane));
      write(PARITY, 32'(2 << lane));
      expect_parity(5'h01, $sformatf("after a clear of lane %0d alone", lane));
      send_flits(1, 4'b1 << lane, '0);
      expect_parity(expected, $sformatf("after a parity error in lane %0d alone", lane));
      write_parity(PARITY, 32'h1F, 5'h00);
    end

    say("lane bits: several lanes in one flit");
    flips = '{4'b0011, 4'b0101, 4'b1010, 4'b1100, 4'b0111, 4'b1110, 4'b1001, 4'b1111};
    foreach (flips[trial]) begin
      send_flits(1, flips[trial], '0);
      expect_parity({flips[trial], 1'b1}, $sformatf("after a flit with lanes %04b in error", flips[trial]));
      write(PARITY, 32'h1F);
    end
    send_flits(1, 4'b0001, one_bit(32 + 7) | one_bit(96 + 30));
    expect_parity(5'h17, "after a flit with parity in lane 0 and data in lanes 1 and 3 in error");
    write(PARITY, 32'h1F);
    send_flits(1, 4'b0010, one_bit(32 + 2) | one_bit(64 + 5) | one_bit(64 + 6));
    expect_parity(5'h00, "after a flit with even flips in lanes 1 and 2");
    send_flits(1, 4'b0001, '0);
    send_flits(1, 4'b0100, '0);
    expect_parity(5'h0B, "after flits in lane 0 and then lane 2");
    send_flits(1, 4'b0001, '0);
    expect_parity(5'h0B, "after a second flit in lane 0");

    say("lane bits: clears of one lane and of all four");
    for (int lane = 0; lane < 4; lane++) begin
      send_flits(1, 4'b1111, '0);
      write(PARITY, 32'(2 << lane));
      expect_parity(5'h1F & ~5'(2 << lane), $sformatf("after a clear of lane %0d from 0000001f", lane));
    end
    send_flits(1, 4'b1111, '0);
    write_parity(PARITY, 32'h1E, 5'h01);
    send_flits(1, 4'b1111, '0);
    write_parity(PARITY, 32'hFFFF_FFE1, 5'h1E);
    write_parity(PARITY, 32'hFFFF_FFFF, 5'h00);

    say("lane bits: writes that leave them");
    send_flits(1, 4'b1111, '0);
    write_parity(PARITY, 32'h1, 5'h1E);
    write_parity(PARITY, 32'h0, 5'h1E);
    write_parity(PARITY, 32'hFFFF_FFE0, 5'h1E);
    write_parity(PARITY_ERRORS, 32'hFFFF_FFFF, 5'h1E);
    write_parity(PARITY_ERRORS | 12'h2, 32'h1E, 5'h1E);
    write_parity(UNUSED, 32'hFFFF_FFFF, 5'h1E);
    write_parity(PARITY | 12'h1, 32'h4, 5'h1A);
    write_parity(PARITY | 12'h3, 32'h10, 5'h0A);
    write_parity(PARITY, 32'hFFFF_FFFF, 5'h00);

    // The read at edge t + 1 must see neither bit of a flit taken at edge t
    say("lane bits: reads sampled one and two edges after an error in each lane");
    for (int lane = 0; lane < 4; lane++) begin
      for (int flit_before = 2; flit_before >= 1; flit_before--) begin
        expected = flit_before == 2 ? 5'h01 | 5'(2 << lane) : 5'h00;
        read_at(PARITY, flit_before, 4'b1 << lane, value, state);
        if (value !== 32'(expected)) begin
          fail($sformatf("RING_PARITY read %0d edges after an error in lane %0d returns %08h, expected %08h",
                         flit_before, lane, value, 32'(expected)));
        end
        wait_credits(LINK_CREDITS);
        write(PARITY, 32'h1F);
      end
    end

    say("lane bits: a clear of each lane meeting an error in that lane at offsets of -2 to 2 edges");
    for (int lane = 0; lane < 4; lane++) begin
      foreach (results[index]) meet_lane(lane, 5'(2 << lane), index - 2, results[index]);
      say($sformatf("lane %0d, write of %08h from 0000001f at offsets -2 to 2: %02h %02h %02h %02h %02h", lane,
                    2 << lane, results[0], results[1], results[2], results[3], results[4]));
      foreach (results[index]) meet_lane(lane, 5'h1F, index - 2, results[index]);
      say($sformatf("lane %0d, write of 0000001f from 0000001f at offsets -2 to 2: %02h %02h %02h %02h %02h", lane,
                    results[0], results[1], results[2], results[3], results[4]));
    end

    // Leave the registers as after power-up
    write(PARITY_ERRORS, 32'h0);
    write(PARITY, 32'h1F);
    expect_state(1'b0, 0, "after the lane bits' tests");
  endtask

  initial begin
    lane_bits = $test$plusargs("lane_bits");
    say("power-up reset");
    ticks(8);
    rst_n = 1'b1;
    wait_credits(LINK_CREDITS);
    ticks(20);
    if (initial_credits != LINK_CREDITS) fail($sformatf("%0d initial ring-in credits after power-up", initial_credits));
    expect_state(1'b0, 0, "after power-up");

    if (lane_bits) begin
      say("lane error bits of RING_PARITY in the model");
      test_lane_bits();
    end
    test_lanes();
    test_write_data();
    test_meeting();
    test_read_edge();
    test_core_reset();
    test_saturation();

    ticks(10);
    say($sformatf("%0d flits taken, %0d with a lane error, %0d accesses, %0d reads judged",
                  flits_taken, bad_taken, acks, checks));
    if (errors == 0 && checks > 0) begin
      $display("PARITY PASS");
    end else begin
      $display("PARITY FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
