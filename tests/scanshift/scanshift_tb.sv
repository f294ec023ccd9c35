// Scan shift of a placed netlist

module scanshift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 5.0ns;
  localparam int CHAINS = `SCAN_CHAINS;
  localparam int SHIFTS = `SCAN_SHIFTS;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;
  logic              reset_n = 1'b1;

  // Hold shift mode with both clocks at 10 ns, the resets inactive and, at the
  // top, the reset synchronizers bypassed. Other inputs float, since shift
  // ignores them.
`ifdef SCAN_TOP_LEVEL
  logic test_mode = 1'b1;

  `SCAN_MODULE dut (
    .clk       (clk),
    .reg_clk   (clk),
    .rst_n     (reset_n),
    .reg_rst_n (reset_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  `SCAN_MODULE dut (
    .clk      (clk),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  always #(HALF_PERIOD) clk = ~clk;

  // Drive random bits at each falling edge, and print what goes in and what
  // comes out just before the rising edge that shifts
  initial begin
    $display("scanshift: %0d chains, %0d shifts at 10 ns", CHAINS, SHIFTS);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom() % 2;
      end
      #(HALF_PERIOD - 0.1ns);
      $display("shift %0d in %b out %b", shift, scan_in, scan_out);
    end
    $display("scanshift: done");
    $finish;
  end

endmodule
