diff -ruN a/rtl/ring_engine.sv b/rtl/ring_engine.sv
--- a/rtl/ring_engine.sv	2026-12-23 16:35:08.066308615 +0000
+++ b/rtl/ring_engine.sv	2026-12-23 16:35:08.072321596 +0000
@@ -64,6 +64,10 @@
   logic                  pop;
   logic                  drop;
   logic [3:0]            entries_used;
+  logic                  port_valid;
+  logic [3:0]            port_parity;
+  logic [FLIT_BITS-1:0]  port_data;
+  logic                  flit_error;
 
   logic                  issue;
   logic [1:0]            add_bank;
@@ -152,7 +156,20 @@
     .head_match     (head_match),
     .head_data      (head_data),
     .pop            (pop),
-    .entries_used   (entries_used)
+    .entries_used   (entries_used),
+    .port_valid     (port_valid),
+    .port_parity    (port_parity),
+    .port_data      (port_data)
+  );
+
+  // Lane parity of the flits in the port register
+  ring_parity_check u_parity (
+    .clk         (clk),
+    .rst_n       (rst_q),
+    .port_valid  (port_valid),
+    .port_parity (port_parity),
+    .port_data   (port_data),
+    .flit_error  (flit_error)
   );
 
   // Chunk-bank control
@@ -417,7 +434,8 @@
     .drop         (drop),
     .chunk_freed  (chunk_freed),
     .entries_used (entries_used),
-    .out_credits  (out_credits)
+    .out_credits  (out_credits),
+    .flit_error   (flit_error)
   );
 
   // The layout swaps the flops for scan flops and stitches the chains
diff -ruN a/rtl/ring_parity_check.sv b/rtl/ring_parity_check.sv
--- a/rtl/ring_parity_check.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/ring_parity_check.sv	2026-12-23 16:35:08.072583877 +0000
@@ -0,0 +1,34 @@
+// Ring-in lane parity check
+
+module ring_parity_check
+  import gemv_pkg::*;
+(
+  input  logic                  clk,
+  input  logic                  rst_n,
+
+  // ring-in port register
+  input  logic                  port_valid,
+  input  logic [3:0]            port_parity,
+  input  logic [FLIT_BITS-1:0]  port_data,
+
+  output logic                  flit_error
+);
+
+  logic [3:0] lane_error_q;
+
+  // Register each lane's parity mismatch
+  // The trees end in this register, so none of them lies on a path of the
+  // ring loop.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lane_error_q <= '0;
+    end else begin
+      for (int lane = 0; lane < 4; lane++) begin
+        lane_error_q[lane] <= port_valid & (^port_data[32*lane +: 32] ^ port_parity[lane]);
+      end
+    end
+  end
+
+  assign flit_error = |lane_error_q;
+
+endmodule
diff -ruN a/rtl/ring_receive_buffer.sv b/rtl/ring_receive_buffer.sv
--- a/rtl/ring_receive_buffer.sv	2026-12-23 16:35:08.066399826 +0000
+++ b/rtl/ring_receive_buffer.sv	2026-12-23 16:35:08.072736683 +0000
@@ -23,7 +23,12 @@
   output logic [FLIT_BITS-1:0]  head_data,
   input  logic                  pop,
 
-  output logic [3:0]            entries_used
+  output logic [3:0]            entries_used,
+
+  // port register
+  output logic                  port_valid,
+  output logic [HDR_BITS-17:0]  port_parity,
+  output logic [FLIT_BITS-1:0]  port_data
 );
 
   localparam int ENTRIES = 8;
@@ -62,9 +67,9 @@
     end
   end
 
-  // The reserved header bits are kept in the port register, unread, so that a
-  // later change can check them without new pins. The keep attribute holds
-  // the register through synthesis.
+  // The reserved header bits carry the lanes' parity, which the parity check
+  // reads from this register. The keep attribute holds the register through
+  // synthesis.
   always_ff @(posedge clk) begin
     in_hdr_q <= ring_in_hdr[15:0];
     in_reserved_q <= ring_in_hdr[HDR_BITS-1:16];
@@ -150,6 +155,10 @@
 
   assign entries_used = count;
 
+  assign port_valid = in_valid_q;
+  assign port_parity = in_reserved_q;
+  assign port_data = in_data_q;
+
   // Count the start-up delay of the initial credits
   // The first pulse leaves 12 cycles after this reset ends, which is cycle 16
   // after rst_n rises at the tile pin, by when the link controller counts.
diff -ruN a/rtl/ring_registers.sv b/rtl/ring_registers.sv
--- a/rtl/ring_registers.sv	2026-12-23 16:35:08.066445081 +0000
+++ b/rtl/ring_registers.sv	2026-12-23 16:35:08.072965682 +0000
@@ -21,7 +21,8 @@
   input  logic        drop,
   input  logic        chunk_freed,
   input  logic [3:0]  entries_used,
-  input  logic [3:0]  out_credits
+  input  logic [3:0]  out_credits,
+  input  logic        flit_error
 );
 
   localparam logic [11:2] RANK_ADDR = 10'h000;
@@ -29,6 +30,8 @@
   localparam logic [11:2] STATUS_ADDR = 10'h002;
   localparam logic [11:2] DROPS_ADDR = 10'h003;
   localparam logic [11:2] CHUNKS_ADDR = 10'h004;
+  localparam logic [11:2] PARITY_ADDR = 10'h03C;
+  localparam logic [11:2] PARITY_ERRORS_ADDR = 10'h03D;
 
   logic        req_q;
   logic        we_q;
@@ -40,6 +43,8 @@
   logic        drop_flag;
   logic [15:0] drops;
   logic [15:0] chunks;
+  logic        parity_error;
+  logic [15:0] parity_count;
   logic [31:0] read_value;
   logic        ack_q;
   logic [31:0] rdata_q;
@@ -95,6 +100,30 @@
     end
   end
 
+  // Keep the parity flag, an error winning over a clear in the same cycle
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      parity_error <= 1'b0;
+    end else if (flit_error) begin
+      parity_error <= 1'b1;
+    end else if (write & (addr_q == PARITY_ADDR) & wdata_q[0]) begin
+      parity_error <= 1'b0;
+    end
+  end
+
+  // Count flits with a parity error, saturating
+  // A write clears the count whatever its data. An error in the same cycle is
+  // counted after the clear, which leaves 1.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      parity_count <= '0;
+    end else if (write & (addr_q == PARITY_ERRORS_ADDR)) begin
+      parity_count <= {15'd0, flit_error};
+    end else if (flit_error & (parity_count != 16'hFFFF)) begin
+      parity_count <= parity_count + 16'd1;
+    end
+  end
+
   // Read, with unused addresses returning 0
   always_comb begin
     case (addr_q)
@@ -103,6 +132,8 @@
       STATUS_ADDR: read_value = {12'd0, out_credits, 4'd0, entries_used, 7'd0, drop_flag};
       DROPS_ADDR: read_value = {16'd0, drops};
       CHUNKS_ADDR: read_value = {16'd0, chunks};
+      PARITY_ADDR: read_value = {31'd0, parity_error};
+      PARITY_ERRORS_ADDR: read_value = {16'd0, parity_count};
       default: read_value = '0;
     endcase
   end
