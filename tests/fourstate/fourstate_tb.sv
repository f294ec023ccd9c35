// Four-state reset check of the tile

module fourstate_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import gemv_pkg::*;

  localparam realtime CLK_HALF = 0.44445ns;
  localparam realtime REG_HALF = 2.0ns;
  localparam realtime REG_PHASE = 1.3ns;

  // The core enters reset within 4 cycles of rst_n falling, and the register
  // side has the same synchronizer and port register, so each domain is
  // judged from 4 of its own cycles after its reset falls.
  localparam int JUDGE_AFTER = 4;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 200;
  localparam int ACK_LIMIT = 40;

  localparam int CORE_CONTROLS = 20;

  logic                   clk = 1'b0;
  logic                   reg_clk = 1'b0;
  logic                   rst_n;
  logic                   reg_rst_n;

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

  gemv_tile dut (.*);

  // Run both clocks from the start
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(REG_PHASE);
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  // Gather the control outputs of the top and of each partition
  logic [CORE_CONTROLS-1:0] core_controls;
  string core_names [CORE_CONTROLS] = '{
    "wfill_ready", "act_ready", "ring_in_credit", "ring_out_valid", "res_valid",
    "u_slice0.part_valid", "u_slice1.part_valid", "u_slice2.part_valid", "u_slice3.part_valid",
    "u_slice0.cmd_valid", "u_slice1.cmd_valid", "u_slice2.cmd_valid", "u_slice3.cmd_valid",
    "u_slice0.wfill_valid", "u_slice1.wfill_valid", "u_slice2.wfill_valid", "u_slice3.wfill_valid",
    "u_ring.part_credit", "u_ring.rb_ack", "u_ring.rb_req"};

  assign core_controls = {
    dut.u_ring.rb_req, dut.u_ring.rb_ack, dut.u_ring.part_credit,
    dut.u_slice3.wfill_valid, dut.u_slice2.wfill_valid, dut.u_slice1.wfill_valid, dut.u_slice0.wfill_valid,
    dut.u_slice3.cmd_valid, dut.u_slice2.cmd_valid, dut.u_slice1.cmd_valid, dut.u_slice0.cmd_valid,
    dut.u_slice3.part_valid, dut.u_slice2.part_valid, dut.u_slice1.part_valid, dut.u_slice0.part_valid,
    res_valid, ring_out_valid, ring_in_credit, act_ready, wfill_ready};

  // Count cycles of each clock
  int unsigned cycle = 0;
  int unsigned reg_cycle = 0;
  int          core_reset_cycle = -1;
  int          reg_reset_cycle = -1;
  bit          finished = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // Judge the core outputs at both edges of clk
  int unsigned core_samples = 0;
  int unsigned reg_samples = 0;
  int unsigned faults = 0;

  task automatic judge_core(input string edge_name);
    if (core_reset_cycle < 0 || cycle < core_reset_cycle + JUDGE_AFTER || finished) return;
    core_samples++;
    for (int i = 0; i < CORE_CONTROLS; i++) begin
      if ($isunknown(core_controls[i])) begin
        faults++;
        if (faults <= 10) begin
          $display("fourstate: %s is %b at clk cycle %0d (%s edge, %0d after rst_n fell), time %t",
                   core_names[i], core_controls[i], cycle, edge_name, cycle - core_reset_cycle, $realtime);
        end
      end
    end
  endtask

  always @(posedge clk) judge_core("rising");
  always @(negedge clk) judge_core("falling");

  // Judge reg_ack at both edges of reg_clk
  task automatic judge_reg(input string edge_name);
    if (reg_reset_cycle < 0 || reg_cycle < reg_reset_cycle + JUDGE_AFTER || finished) return;
    reg_samples++;
    if ($isunknown(reg_ack)) begin
      faults++;
      if (faults <= 10) begin
        $display("fourstate: reg_ack is %b at reg_clk cycle %0d (%s edge), time %t",
                 reg_ack, reg_cycle, edge_name, $realtime);
      end
    end
  endtask

  always @(posedge reg_clk) judge_reg("rising");
  always @(negedge reg_clk) judge_reg("falling");

  // Make one access on the register port and wait for the handshake to close
  int unsigned accesses = 0;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] value,
                        output logic [31:0] data);
    int waited;
    @(posedge reg_clk);
    #0.2ns;
    reg_we = write;
    reg_addr = address;
    reg_wdata = value;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b1) begin
      $error("fourstate: no reg_ack within %0d reg_clk cycles for address %h", ACK_LIMIT, address);
      $finish;
    end
    data = reg_rdata;
    #0.2ns;
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b0) begin
      $error("fourstate: reg_ack stays high after the request fell, address %h", address);
      $finish;
    end
    accesses++;
    $display("fourstate: %s %h = %h", write ? "write" : "read ", address, write ? value : data);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    access(1'b0, address, '0, data);
    if ((data & mask) !== value) begin
      $error("fourstate: read %h gave %h, expected %h under mask %h", address, data, value, mask);
      $finish;
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    access(1'b1, address, value, data);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Start with every input unknown but the test controls, which are tied
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'bx;
    reg_rst_n = 1'bx;
    ring_in_valid = 1'bx;
    ring_in_hdr = 'x;
    ring_in_data = 'x;
    ring_out_credit = 1'bx;
    wfill_valid = 1'bx;
    wfill_data = 'x;
    act_valid = 1'bx;
    act_data = 'x;
    res_ready = 1'bx;
    reg_req = 1'bx;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    $display("fourstate: clocks running from an unknown state");
    wait_cycles(3);

    // Assert both resets and settle the handshakes, leaving data unknown
    #0.1ns;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_cycle = cycle;
    reg_reset_cycle = reg_cycle;
    ring_in_valid = 1'b0;
    ring_out_credit = 1'b0;
    wfill_valid = 1'b0;
    act_valid = 1'b0;
    res_ready = 1'b1;
    reg_req = 1'b0;
    $display("fourstate: resets asserted at clk cycle %0d, judging from cycle %0d", cycle, cycle + JUDGE_AFTER);
    wait_cycles(RESET_CYCLES);

    // Release the core reset, then the register reset
    #0.1ns;
    rst_n = 1'b1;
    $display("fourstate: rst_n released at clk cycle %0d", cycle);
    @(posedge reg_clk);
    @(posedge reg_clk);
    #0.3ns;
    reg_rst_n = 1'b1;
    $display("fourstate: reg_rst_n released at reg_clk cycle %0d", reg_cycle);

    // Idle
    wait_cycles(IDLE_CYCLES);
    $display("fourstate: %0d idle cycles done at clk cycle %0d", IDLE_CYCLES, cycle);

    // Register traffic to the top and the ring engine
    expect_read(16'h0000, 32'hFFFF_FFFF, TILE_ID);
    write(16'h1000, 32'd3);
    expect_read(16'h1000, 32'h0000_0007, 32'd3);
    write(16'h0008, 32'd16);
    expect_read(16'h0008, 32'h0000_01FF, 32'd16);
    write(16'h0004, 32'h0000_0006);
    expect_read(16'h0014, 32'h0000_0006, 32'h0000_0006);
    write(16'h1004, 32'd5);
    expect_read(16'h1004, 32'h0000_0007, 32'd5);
    expect_read(16'h1008, 32'h0000_0001, 32'd0);

    // Read the lane parity flag and error count, both 0 after reset
    // A ring engine without the parity check reads 0 at these unused
    // addresses too, so the reads stand in every run.
    expect_read(16'h10F0, 32'hFFFF_FFFF, 32'd0);
    expect_read(16'h10F4, 32'hFFFF_FFFF, 32'd0);
    if (wfill_ready !== 1'b1 || act_ready !== 1'b1) begin
      $error("fourstate: the armed streams are not ready (wfill_ready %b, act_ready %b)", wfill_ready, act_ready);
      $finish;
    end
    $display("fourstate: %0d register accesses done at clk cycle %0d", accesses, cycle);

    // Idle again with both streams armed
    wait_cycles(IDLE_CYCLES);
    finished = 1'b1;

    $display("fourstate: %0d clk samples of %0d signals and %0d reg_clk samples of reg_ack, %0d unknown",
             core_samples, CORE_CONTROLS, reg_samples, faults);
    if (faults != 0) begin
      $error("fourstate: %0d unknown control samples", faults);
    end else if (core_samples == 0 || reg_samples == 0) begin
      $error("fourstate: nothing was judged");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
