--- a/tb/gemv_tile_tb.sv
+++ b/tb/gemv_tile_tb.sv
@@ -26,6 +26,8 @@
   localparam logic [15:0] RING_STATUS = 16'h1008;
   localparam logic [15:0] RING_DROPS = 16'h100C;
   localparam logic [15:0] RING_CHUNKS = 16'h1010;
+  localparam logic [15:0] RING_PARITY = 16'h10F0;
+  localparam logic [15:0] RING_PARITY_ERRORS = 16'h10F4;
 
   // Link and stream policies
   localparam int EAGER = 0;
@@ -177,7 +179,8 @@
   int  up_mode;
   int  up_gap_pct;
   bit  up_hold;
-  bit  up_reserved_random;
+  int  up_parity_pct;
+  int  up_reset_flits;
   int  up_sched;
   int  up_flit;
   int  up_limit;
@@ -203,6 +206,43 @@
   int  inject_now;
   int  injected;
 
+  // Injected lane errors
+  logic [3:0]   parity_flip_next;
+  logic [127:0] data_flip_next;
+  logic [3:0]   parity_flip_all;
+  int           parity_injected;
+
+  // Parity scoreboard, from the ring-in pins and the register port
+  localparam int PARITY_CANDIDATES = 32;
+  bit           parity_cand_error [0:PARITY_CANDIDATES-1];
+  int           parity_cand_count [0:PARITY_CANDIDATES-1];
+  int           parity_cand_applied [0:PARITY_CANDIDATES-1];
+  int           parity_cands;
+  int           parity_cands_most;
+  bit           parity_bad_at [0:7];
+  int           pending_kind [0:3];
+  int           pending_first [0:3];
+  bit           pending_optional [0:3];
+  int           parity_pending;
+  int           parity_flits_seen;
+  int           parity_bad_seen;
+  int           parity_bad_edge;
+  logic [3:0]   parity_bad_lanes;
+  bit           parity_write_open;
+  int           parity_write_first;
+  int           parity_write_last;
+  bit           parity_read_open;
+  bit           parity_read_judged;
+  bit           parity_read_errors;
+  int           parity_read_first;
+  int           parity_read_last;
+  int           parity_reads_done;
+  logic [31:0]  parity_read_accept [0:31];
+  int           parity_read_accept_edge [0:31];
+  int           parity_read_choices;
+  real          core_edge_time;
+  real          core_period;
+
   // Downstream link controller
   bit  dn_link;
   int  dn_release_cycle;
@@ -259,6 +299,8 @@
   int  host_state;
   int  host_wait;
   int  host_req_reg_cycle;
+  int  host_raise_cycle;
+  real reg_edge_ns;
   int  host_latency;
   int  host_aborted;
   int  host_completed;
@@ -381,6 +423,7 @@
     result_step();
     fill_step();
     act_step();
+    parity_step();
 
     // Judge the initial credits once they are due
     if (rst_n && cycle == rst_rise_cycle + 32) begin
@@ -449,6 +492,25 @@
     return flit;
   endfunction
 
+  // Put even parity on each lane, then the lane errors that the test asks for. A stream flit
+  // gets a wrong parity bit only, so that its sums still match the case.
+  function automatic logic [147:0] with_parity(input logic [147:0] flit, input bit stream);
+    logic [147:0] sent;
+    logic [3:0] flip;
+    sent = flit;
+    for (int lane = 0; lane < 4; lane++) sent[144 + lane] = ^flit[32*lane +: 32];
+    flip = parity_flip_next | parity_flip_all;
+    if (stream && up_parity_pct > 0 && random_below(100) < up_parity_pct) begin
+      flip[random_below(4)] = 1'b1;
+    end
+    sent[147:144] = sent[147:144] ^ flip;
+    sent[127:0] = sent[127:0] ^ data_flip_next;
+    if (flip != '0 || data_flip_next != '0) parity_injected++;
+    parity_flip_next = '0;
+    data_flip_next = '0;
+    return sent;
+  endfunction
+
   task automatic upstream_step();
     bit stream_ready;
     bit send;
@@ -466,6 +528,15 @@
         up_order_head = 0;
         up_order_tail = 0;
       end else begin
+        // Drive flits in error that the tile must ignore while its core is in reset
+        if (in_reset_quiet && up_reset_flits > 0) begin
+          parity_flip_next = 4'b0101;
+          flit = with_parity(injected_flit(STALE_TAG + 6), 1'b0);
+          ring_in_valid = 1'b1;
+          ring_in_hdr = flit[147:128];
+          ring_in_data = flit[127:0];
+          up_reset_flits--;
+        end
         return;
       end
     end
@@ -489,9 +560,6 @@
         send = 1'b1;
       end else if (stream_ready && !(up_mode == GAPS && random_below(100) < up_gap_pct)) begin
         flit = upstream_flit(up_sched, up_flit);
-        if (up_reserved_random) begin
-          flit[147:144] = random_state[7:4];
-        end
         id = up_sched * 8 + up_flit / 128;
         up_last_flit = flit;
         up_sent++;
@@ -507,6 +575,7 @@
       if (id < 0) begin
         injected++;
       end
+      flit = with_parity(flit, id >= 0);
       ring_in_valid = 1'b1;
       ring_in_hdr = flit[147:128];
       ring_in_data = flit[127:0];
@@ -593,6 +662,7 @@
     // Take and check a flit
     if (ring_out_valid === 1'b1) begin
       seen = {ring_out_hdr, ring_out_data};
+      if (ring_out_hdr[19:16] !== 4'h0) fail($sformatf("ring_out_hdr[19:16] is %04b, expected 0", ring_out_hdr[19:16]));
       if (dn_given == 0) begin
         fail("ring_out flit sent without a credit");
       end else begin
@@ -744,6 +814,260 @@
     end
   endtask
 
+  // Ring-in parity scoreboard
+
+  // A flit that the ring-in pins sample at edge t is recorded at edge t + 2. The register port
+  // crosses from reg_clk, so a write is known only to reach the ring engine at some edge of a
+  // window: from the edge at which its request can first have crossed, one reg_clk cycle after
+  // reg_req was captured, to the last edge one cycle before reg_ack rose. Each candidate is a
+  // state that the registers can hold, with the count of pending writes it has taken. A clear
+  // meeting an error at one edge goes first, and the error wins.
+  task automatic parity_step();
+    int edge_now;
+    int taken;
+    logic [3:0] lanes;
+    edge_now = cycle;
+    if (core_edge_time > 0.0) core_period = $realtime - DRIVE_NS - core_edge_time;
+    core_edge_time = $realtime - DRIVE_NS;
+
+    // Branch on each pending write that can land on this edge
+    taken = parity_cands;
+    for (int cand = 0; cand < taken; cand++) begin
+      if (parity_cand_applied[cand] < parity_pending
+          && edge_now > pending_first[parity_cand_applied[cand]]) begin
+        add_parity_cand(parity_cand_error[cand], parity_cand_count[cand], parity_cand_applied[cand] + 1);
+        case (pending_kind[parity_cand_applied[cand]])
+          1: parity_cand_error[parity_cands - 1] = 1'b0;
+          2: parity_cand_count[parity_cands - 1] = 0;
+          default: ;
+        endcase
+        if (pending_optional[parity_cand_applied[cand]]) begin
+          add_parity_cand(parity_cand_error[cand], parity_cand_count[cand], parity_cand_applied[cand] + 1);
+        end
+      end
+    end
+
+    // Record the flit in error that lands on this edge
+    if (parity_bad_at[edge_now & 7]) begin
+      for (int cand = 0; cand < parity_cands; cand++) begin
+        parity_cand_error[cand] = 1'b1;
+        if (parity_cand_count[cand] < 32'hFFFF) parity_cand_count[cand]++;
+      end
+    end
+    parity_bad_at[edge_now & 7] = 1'b0;
+
+    // Clear everything once the core has surely entered reset
+    if (cycle == rst_fall_cycle + 4 || (!rst_n && cycle > rst_fall_cycle + 4)) begin
+      for (int cand = 0; cand < parity_cands; cand++) begin
+        parity_cand_error[cand] = 1'b0;
+        parity_cand_count[cand] = 0;
+      end
+      for (int slot = 0; slot < 8; slot++) parity_bad_at[slot] = 1'b0;
+    end
+    merge_parity_cands();
+
+    // Collect what a read sampled at this edge can return, which may also be 0 in the cycles
+    // before the core enters reset
+    if (parity_read_open && edge_now >= parity_read_first) begin
+      for (int cand = 0; cand < parity_cands; cand++) begin
+        add_parity_choice(parity_read_errors ? parity_cand_count[cand] : 32'(parity_cand_error[cand]), edge_now);
+      end
+      if (cycle >= rst_fall_cycle && cycle < rst_fall_cycle + 4) add_parity_choice(32'h0, edge_now);
+    end
+
+    // Take the flit that the next edge samples
+    if (rst_n && ring_in_valid === 1'b1) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        lanes[lane] = ^{ring_in_hdr[16 + lane], ring_in_data[32*lane +: 32]};
+      end
+      parity_flits_seen++;
+      if (lanes != 4'b0) begin
+        parity_bad_at[(edge_now + 3) & 7] = 1'b1;
+        parity_bad_seen++;
+        parity_bad_edge = edge_now + 1;
+        parity_bad_lanes = lanes;
+      end
+    end
+  endtask
+
+  function automatic void add_parity_cand(input bit error, input int count, input int applied);
+    if (parity_cands == PARITY_CANDIDATES) begin
+      fail("the parity scoreboard has more states than it can follow");
+      return;
+    end
+    parity_cand_error[parity_cands] = error;
+    parity_cand_count[parity_cands] = count;
+    parity_cand_applied[parity_cands] = applied;
+    parity_cands++;
+  endfunction
+
+  function automatic void merge_parity_cands();
+    int kept;
+    bit same;
+    kept = 0;
+    for (int cand = 0; cand < parity_cands; cand++) begin
+      same = 1'b0;
+      for (int other = 0; other < kept; other++) begin
+        if (parity_cand_error[other] == parity_cand_error[cand] && parity_cand_count[other] == parity_cand_count[cand]
+            && parity_cand_applied[other] == parity_cand_applied[cand]) same = 1'b1;
+      end
+      if (!same) begin
+        parity_cand_error[kept] = parity_cand_error[cand];
+        parity_cand_count[kept] = parity_cand_count[cand];
+        parity_cand_applied[kept] = parity_cand_applied[cand];
+        kept++;
+      end
+    end
+    if (kept > parity_cands_most) parity_cands_most = kept;
+    parity_cands = kept;
+  endfunction
+
+  // Keep the earliest edge at which a read can return each value
+  function automatic void add_parity_choice(input logic [31:0] value, input int edge_seen);
+    for (int choice = 0; choice < parity_read_choices; choice++) begin
+      if (parity_read_accept[choice] === value) return;
+    end
+    if (parity_read_choices == $size(parity_read_accept)) begin
+      fail("a parity read has more values than the scoreboard can hold");
+      return;
+    end
+    parity_read_accept[parity_read_choices] = value;
+    parity_read_accept_edge[parity_read_choices] = edge_seen;
+    parity_read_choices++;
+  endfunction
+
+  // Core edges around a time on reg_clk, with the edges just at that time included
+  function automatic int core_edge_from(input real time_ns);
+    return cycle + int'($ceil((time_ns - core_edge_time) / core_period - 0.001));
+  endfunction
+
+  function automatic int core_edge_until(input real time_ns);
+    return cycle + int'($floor((time_ns - core_edge_time) / core_period + 0.001));
+  endfunction
+
+  // The host raises a request at this reg_clk edge
+  function automatic void parity_host_raise(input real reg_edge_time);
+    int first;
+    bit clears;
+    first = core_edge_from(reg_edge_time + 2.0 * REG_PERIOD_NS);
+    if (host_addr[15:2] != RING_PARITY[15:2] && host_addr[15:2] != RING_PARITY_ERRORS[15:2]) return;
+    if (!host_we) begin
+      parity_read_open = 1'b1;
+      parity_read_first = first;
+      parity_read_errors = host_addr[15:2] == RING_PARITY_ERRORS[15:2];
+      parity_read_choices = 0;
+      parity_read_judged = 1'b0;
+      return;
+    end
+    clears = host_addr[15:2] == RING_PARITY_ERRORS[15:2] || host_wdata[0];
+    parity_write_open = 1'b1;
+    parity_write_first = first;
+    if (clears) begin
+      if (parity_pending == $size(pending_kind)) begin
+        fail("too many parity writes pending");
+        return;
+      end
+      pending_kind[parity_pending] = host_addr[15:2] == RING_PARITY[15:2] ? 1 : 2;
+      pending_first[parity_pending] = first;
+      pending_optional[parity_pending] = 1'b0;
+      parity_pending++;
+    end
+  endfunction
+
+  // reg_ack rose at this reg_clk edge, so the core side has finished every access before it
+  function automatic void parity_host_ack(input real reg_edge_time);
+    int last;
+    int kept;
+    last = core_edge_until(reg_edge_time - core_period);
+    kept = 0;
+    for (int cand = 0; cand < parity_cands; cand++) begin
+      if (parity_cand_applied[cand] == parity_pending) begin
+        parity_cand_error[kept] = parity_cand_error[cand];
+        parity_cand_count[kept] = parity_cand_count[cand];
+        parity_cand_applied[kept] = 0;
+        kept++;
+      end
+    end
+    if (kept == 0) begin
+      fail("no state of the parity scoreboard has taken every write");
+      add_parity_cand(1'b0, 0, 0);
+      kept = 1;
+    end
+    parity_cands = kept;
+    parity_pending = 0;
+    merge_parity_cands();
+    if (parity_write_open) begin
+      parity_write_open = 1'b0;
+      parity_write_last = last;
+    end
+    if (parity_read_open) begin
+      parity_read_open = 1'b0;
+      parity_read_last = last;
+      parity_read_judged = 1'b1;
+    end
+  endfunction
+
+  // A register reset drops the access, which the core side may still perform
+  function automatic void parity_host_drop();
+    for (int pending = 0; pending < parity_pending; pending++) pending_optional[pending] = 1'b1;
+    parity_write_open = 1'b0;
+    parity_read_open = 1'b0;
+  endfunction
+
+  function automatic string parity_states();
+    string text;
+    text = "";
+    for (int cand = 0; cand < parity_cands; cand++) begin
+      text = {text, cand > 0 ? " or " : "", $sformatf("%0d/%0d", parity_cand_error[cand], parity_cand_count[cand])};
+    end
+    return text;
+  endfunction
+
+  // Judge a finished read of a parity register against the scoreboard
+  task automatic check_parity_read(input logic [15:0] addr, input logic [31:0] value);
+    string accepted;
+    string name;
+    bit match;
+    if (!parity_read_judged) begin
+      fail($sformatf("read of %04h finished without a window for the scoreboard", addr));
+      return;
+    end
+    parity_read_judged = 1'b0;
+    parity_reads_done++;
+    match = 1'b0;
+    accepted = "";
+    for (int choice = 0; choice < parity_read_choices; choice++) begin
+      if (parity_read_accept_edge[choice] <= parity_read_last) begin
+        if (value === parity_read_accept[choice]) match = 1'b1;
+        accepted = {accepted, accepted.len() > 0 ? " or " : "", $sformatf("%08h", parity_read_accept[choice])};
+      end
+    end
+    if (!match) begin
+      name = addr[2] ? "RING_PARITY_ERRORS" : "RING_PARITY";
+      fail($sformatf("%s reads %08h, the scoreboard expects %s between edges %0d and %0d", name, value,
+                     accepted.len() > 0 ? accepted : "nothing", parity_read_first, parity_read_last));
+    end
+  endtask
+
+  // Both registers at the end of a run, and 0 where no lane error was injected
+  task automatic check_parity_end();
+    logic [31:0] error;
+    logic [31:0] count;
+    wait_cycles(10);
+    if (parity_injected == 0 && parity_bad_seen != 0) begin
+      fail($sformatf("%0d ring-in flits with a lane error, although none was injected", parity_bad_seen));
+    end
+    reg_read(RING_PARITY, error);
+    reg_read(RING_PARITY_ERRORS, count);
+    if (parity_injected == 0 && (error !== 32'h0 || count !== 32'h0)) begin
+      fail($sformatf("RING_PARITY reads %08h and RING_PARITY_ERRORS %08h at the end of a run without lane errors",
+                     error, count));
+    end
+    $display("[%s] ring-in parity: %0d flits checked, %0d with a lane error, RING_PARITY %0d and RING_PARITY_ERRORS %0d (scoreboard %s), %0d reads judged, at most %0d states followed",
+             now(), parity_flits_seen, parity_bad_seen, error, count, parity_states(), parity_reads_done,
+             parity_cands_most);
+  endtask
+
   // Register host on reg_clk, driving the address late in its budget
 
   localparam int HOST_IDLE = 0;
@@ -751,6 +1075,7 @@
   localparam int HOST_WAIT_LOW = 2;
 
   always @(posedge reg_clk) begin
+    reg_edge_ns = $realtime;
     #(0.2);
     host_step();
   end
@@ -783,7 +1108,10 @@
     // Pulse the register reset for less than a cycle, dropping the access under way
     if (reg_cycle == reg_pulse_cycle) begin
       $display("[%s] register reset pulse of %0.1f ns", now(), reg_pulse_ns);
-      if (host_busy && !host_acked) host_aborted++;
+      if (host_busy && !host_acked) begin
+        host_aborted++;
+        parity_host_drop();
+      end
       host_busy = 1'b0;
       host_state = HOST_IDLE;
       reg_req = 1'b0;
@@ -799,6 +1127,7 @@
       if (host_busy && !host_acked) begin
         $display("[%s] register reset drops the access to %04h", now(), host_addr);
         host_aborted++;
+        parity_host_drop();
       end
       host_busy = 1'b0;
       host_state = HOST_IDLE;
@@ -813,6 +1142,7 @@
     // Finish the access under way
     if (host_state == HOST_WAIT_ACK) begin
       if (ack) begin
+        parity_host_ack(reg_edge_ns);
         host_rdata = reg_rdata;
         host_acked = 1'b1;
         host_latency = reg_cycle - host_req_reg_cycle;
@@ -865,6 +1195,8 @@
       end
 
       // Raise the request early and settle the address late
+      host_raise_cycle = cycle;
+      parity_host_raise(reg_edge_ns);
       reg_req = 1'b1;
       reg_we = !host_we;
       reg_addr = ~host_addr;
@@ -899,6 +1231,9 @@
       end
     end
     rdata = host_rdata;
+    if (host_acked && !host_we && (host_addr[15:2] == RING_PARITY[15:2] || host_addr[15:2] == RING_PARITY_ERRORS[15:2])) begin
+      check_parity_read(host_addr, rdata);
+    end
   endtask
 
   task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
@@ -1072,6 +1407,8 @@
     reg_expect(RING_STATUS, 32'h0008_0000, 32'hFFFF_FFFF, "RING_STATUS");
     reg_expect(RING_DROPS, 32'h0, 32'hFFFF_FFFF, "RING_DROPS");
     reg_expect(RING_CHUNKS, 32'h0, 32'hFFFF_FFFF, "RING_CHUNKS");
+    reg_expect(RING_PARITY, 32'h0, 32'hFFFF_FFFF, "RING_PARITY");
+    reg_expect(RING_PARITY_ERRORS, 32'h0, 32'hFFFF_FFFF, "RING_PARITY_ERRORS");
   endtask
 
   // Check the idle state after the scheduled operations
@@ -2249,8 +2586,6 @@
     check_unmapped(16'h0FFC);
     check_unmapped(16'h1014);
     check_unmapped(16'h10EC);
-    check_unmapped(16'h10F0);
-    check_unmapped(16'h10F4);
     check_unmapped(16'h10F8);
     check_unmapped(16'h1FFC);
     check_unmapped(16'h2000);
@@ -2454,7 +2789,7 @@
     inject(3, 768, WRONG_INDEX);
     inject(3, 768, WRONG_CHUNK);
     inject(3, 895, WRONG_INDEX);
-    up_reserved_random = 1'b1;
+    up_parity_pct = 50;
 
     // Flits arrive before the local chunk exists
     $display("[%s] upstream flits arrive before the operation starts", now());
@@ -2860,6 +3195,383 @@
     check_idle(finished, 8 * finished, 0);
   endtask
 
+  // Ring-in lane parity
+
+  // Send one flit that the ring engine drops, with the lane errors given
+  task automatic send_dropped_flit(input logic [3:0] parity_flip, input logic [127:0] data_flip);
+    parity_flip_next = parity_flip;
+    data_flip_next = data_flip;
+    inject_now = 1;
+    while (inject_now > 0) @(posedge clk);
+    wait_cycles(4);
+  endtask
+
+  task automatic expect_parity(input bit error, input int count, input string when);
+    reg_expect(RING_PARITY, 32'(error), 32'hFFFF_FFFF, {"RING_PARITY ", when});
+    reg_expect(RING_PARITY_ERRORS, count, 32'hFFFF_FFFF, {"RING_PARITY_ERRORS ", when});
+  endtask
+
+  // A clearing write and a flit in error sampled at the edge given, counted from the edge at
+  // which reg_req rose. Both registers start clear, so a flit recorded after the clear leaves
+  // 1 in both, and a flit that the clear removes leaves 0 in the register written alone.
+  localparam int BEFORE_WINDOW = 0;
+  localparam int IN_WINDOW = 1;
+  localparam int AFTER_WINDOW = 2;
+
+  task automatic parity_clear_trial(input logic [15:0] addr, input int place, output int where, output bit recorded);
+    logic [31:0] error;
+    logic [31:0] count;
+    int target;
+    bit cleared;
+    string name;
+    name = addr == RING_PARITY ? "RING_PARITY" : "RING_PARITY_ERRORS";
+
+    // Start with both registers clear
+    reg_write(RING_PARITY, 32'h1);
+    reg_write(RING_PARITY_ERRORS, 32'h0);
+
+    // Raise the write, then send the flit
+    host_request(1'b1, addr, addr == RING_PARITY ? 32'h1 : 32'hA5A5_0000);
+    while (host_go) @(posedge clk);
+    target = host_raise_cycle + place;
+    if (target - 2 < cycle) begin
+      fail($sformatf("a flit cannot be sampled %0d edges after reg_req rose", place));
+      host_finish(error);
+      where = -1;
+      recorded = 1'b0;
+      return;
+    end
+    while (cycle < target - 2) @(posedge clk);
+    parity_flip_next = 4'b0010;
+    inject_now = 1;
+    host_finish(error);
+    wait_cycles(8);
+    if (parity_bad_edge != target) begin
+      fail($sformatf("the flit of a %s clear trial was sampled at edge %0d, not %0d", name, parity_bad_edge, target));
+    end
+    reg_read(RING_PARITY, error);
+    reg_read(RING_PARITY_ERRORS, count);
+
+    // A write sampled at the flit's edge + 1 or earlier records it after the clear, and a later
+    // one clears it
+    if (parity_write_last <= target + 1) where = AFTER_WINDOW;
+    else if (parity_write_first >= target + 2) where = BEFORE_WINDOW;
+    else where = IN_WINDOW;
+    recorded = error === 32'h1 && count === 32'h1;
+    cleared = addr == RING_PARITY ? error === 32'h0 && count === 32'h1 : error === 32'h1 && count === 32'h0;
+    if ((where == AFTER_WINDOW && !recorded) || (where == BEFORE_WINDOW && !cleared) || (!recorded && !cleared)) begin
+      fail($sformatf("RING_PARITY and RING_PARITY_ERRORS read %0d and %0d after a %s clear with a write window of edges %0d to %0d and a flit at edge %0d",
+                     error, count, name, parity_write_first, parity_write_last, target));
+    end
+  endtask
+
+  task automatic test_parity();
+    logic [31:0] value;
+    logic [127:0] data_flip;
+    logic [3:0] masks [0:3];
+    logic [31:0] clear_data [0:3];
+    int count;
+    int drops;
+    int finished;
+    int bit_index;
+    int seen;
+    int start;
+    int first;
+    int last;
+    int where;
+    bit recorded;
+    int before_cleared;
+    int inside_cleared;
+    int inside_recorded;
+    int after_recorded;
+    int cleared_until;
+    int recorded_from;
+    logic [15:0] addr;
+
+    check_reset_values("after power-up");
+    count = 0;
+    drops = 0;
+    finished = 0;
+
+    // Each lane alone, by a data bit and by its parity bit
+    $display("[%s] one bad bit in each lane", now());
+    for (int lane = 0; lane < 4; lane++) begin
+      bit_index = random_below(32);
+      data_flip = '0;
+      data_flip[32*lane + bit_index] = 1'b1;
+      send_dropped_flit(4'b0, data_flip);
+      count++;
+      drops++;
+      if (parity_bad_lanes != 4'b1 << lane) fail($sformatf("lane errors %04b sent, expected lane %0d", parity_bad_lanes, lane));
+      expect_parity(1'b1, count, $sformatf("after data bit %0d of lane %0d", bit_index, lane));
+      reg_write(RING_PARITY, 32'h1);
+      expect_parity(1'b0, count, $sformatf("after clearing the error of lane %0d", lane));
+      send_dropped_flit(4'b1 << lane, '0);
+      count++;
+      drops++;
+      expect_parity(1'b1, count, $sformatf("after the parity bit of lane %0d", lane));
+      reg_write(RING_PARITY, 32'h1);
+    end
+
+    // Dropped flits are checked as well
+    reg_expect(RING_DROPS, drops, 32'hFFFF_FFFF, "RING_DROPS after dropped flits with lane errors");
+    reg_expect(RING_STATUS, 32'h1, 32'h1, "RING_STATUS.drop after dropped flits with lane errors");
+    reg_write(RING_STATUS, 32'h1);
+
+    // An even number of flips in a lane is no error
+    $display("[%s] flits without a lane error", now());
+    data_flip = '0;
+    data_flip[5] = 1'b1;
+    data_flip[30] = 1'b1;
+    data_flip[64 + 17] = 1'b1;
+    send_dropped_flit(4'b0100, data_flip);
+    send_dropped_flit(4'b0, '0);
+    drops += 2;
+    expect_parity(1'b0, count, "after flits with an even number of flips in each lane");
+
+    // Several lanes of one flit count once
+    $display("[%s] several lanes in error in one flit", now());
+    masks = '{4'b0011, 4'b0101, 4'b1110, 4'b1111};
+    foreach (masks[i]) begin
+      send_dropped_flit(masks[i], '0);
+      count++;
+      drops++;
+      expect_parity(1'b1, count, $sformatf("after a flit with lanes %04b in error", masks[i]));
+    end
+    data_flip = '0;
+    data_flip[32 + 9] = 1'b1;
+    data_flip[96 + 31] = 1'b1;
+    send_dropped_flit(4'b0001, data_flip);
+    count++;
+    drops++;
+    if (parity_bad_lanes != 4'b1011) fail($sformatf("lane errors %04b sent, expected 1011", parity_bad_lanes));
+    expect_parity(1'b1, count, "after a flit with data and parity errors in lanes 0, 1 and 3");
+
+    // Write data: RING_PARITY clears on bit 0 alone, RING_PARITY_ERRORS on any write
+    $display("[%s] write data of the parity registers", now());
+    reg_write(RING_PARITY, 32'h0);
+    expect_parity(1'b1, count, "after writing 0 to RING_PARITY");
+    reg_write(RING_PARITY, 32'hFFFF_FFFE);
+    expect_parity(1'b1, count, "after writing FFFFFFFE to RING_PARITY");
+    clear_data = '{32'h0, 32'h1, 32'hFFFF_FFFF, 32'h0001_0000};
+    foreach (clear_data[i]) begin
+      send_dropped_flit(4'b1000, '0);
+      drops++;
+      reg_write(RING_PARITY_ERRORS, clear_data[i]);
+      count = 0;
+      expect_parity(1'b1, count, $sformatf("after writing %08h to RING_PARITY_ERRORS", clear_data[i]));
+    end
+    reg_write(RING_PARITY, 32'hFFFF_FFFF);
+    expect_parity(1'b0, count, "after writing FFFFFFFF to RING_PARITY");
+    send_dropped_flit(4'b0010, '0);
+    drops++;
+    reg_write(RING_PARITY_ERRORS | 16'h3, 32'h0);
+    reg_expect(RING_PARITY | 16'h2, 32'h1, 32'hFFFF_FFFF, "RING_PARITY read at 10F2");
+    reg_expect(RING_PARITY_ERRORS, 32'h0, 32'hFFFF_FFFF, "RING_PARITY_ERRORS after a write to 10F7");
+    reg_write(RING_PARITY, 32'h1);
+
+    // Flits wait in the receive buffer before their chunk exists, and count as they arrive
+    $display("[%s] flits in error waiting in the receive buffer", now());
+    configure(0);
+    schedule(0);
+    seen = parity_bad_seen;
+    up_parity_pct = 100;
+    up_limit = sched_count;
+    wait_cycles(60);
+    up_parity_pct = 0;
+    reg_expect(RING_STATUS, 32'h0008_0800, 32'h000F_0F00, "RING_STATUS with 8 flits waiting");
+    if (parity_bad_seen - seen != 8) fail($sformatf("%0d flits in error sent ahead of the operation, expected 8", parity_bad_seen - seen));
+    count += 8;
+    expect_parity(1'b1, count, "with 8 flits in error waiting");
+
+    // Flits in error are added and sent on like any other
+    $display("[%s] operation with lane errors in a quarter of the flits", now());
+    up_parity_pct = 25;
+    fill_limit = sched_count;
+    act_limit = sched_count;
+    start_operations(1);
+    wait_results(sched_count, op_cycles(0) + 4000, "lane errors");
+    up_parity_pct = 0;
+    finished++;
+    check_idle(finished, 8 * finished, drops);
+    count += parity_bad_seen - seen - 8;
+    $display("[%s] %0d flits in error so far", now(), count);
+    expect_parity(1'b1, count, "after an operation with lane errors");
+
+    // Core reset in traffic with errors pending, read as the core leaves reset
+    $display("[%s] core reset with lane errors pending", now());
+    schedule(1);
+    schedule(2);
+    open_streams(sched_count);
+    seen = parity_bad_seen;
+    up_parity_pct = 25;
+    reg_write(OPS, 2);
+    while (out_sched < sched_count - 2 || out_flit < 300) @(posedge clk);
+    if (parity_bad_seen == seen) fail("no flit in error before the core reset");
+    core_reset(12, 0, 0);
+    up_parity_pct = 0;
+    fill_beats_taken = 0;
+    act_beats_taken = 0;
+    host_request(1'b0, RING_PARITY, 32'h0);
+    wait_cycles(30);
+    if (!host_busy) fail("register request completed while the core was in reset");
+    core_release();
+    host_finish(value);
+    if (value !== 32'h0) fail($sformatf("RING_PARITY reads %08h as the core leaves reset, expected 0", value));
+    reg_expect(RING_PARITY_ERRORS, 32'h0, 32'hFFFF_FFFF, "RING_PARITY_ERRORS after a core reset");
+    count = 0;
+    drops = 0;
+    finished = 0;
+
+    // Core reset with the link idle, read in the first reg_clk cycle after the release
+    wait_cycles(40);
+    send_dropped_flit(4'b0001, '0);
+    send_dropped_flit(4'b0110, '0);
+    expect_parity(1'b1, 2, "before a core reset");
+    up_reset_flits = 6;
+    core_reset(12, 3, 2);
+    if (up_reset_flits != 0) fail($sformatf("%0d flits in error left to drive in the core reset", up_reset_flits));
+    fill_beats_taken = 0;
+    act_beats_taken = 0;
+    core_release();
+    host_request(1'b0, RING_PARITY_ERRORS, 32'h0);
+    host_finish(value);
+    if (value !== 32'h0) fail($sformatf("RING_PARITY_ERRORS reads %08h in the first access after a core reset, expected 0", value));
+    wait_cycles(40);
+    check_reset_values("after core resets with lane errors pending");
+
+    // Register resets in traffic with errors pending
+    $display("[%s] register resets with lane errors pending", now());
+    schedule(1);
+    schedule(2);
+    fill_limit = sched_count;
+    act_limit = sched_count;
+    wait_cycles(150);
+    if (fill_beats_taken != 0 || act_beats_taken != 0) fail("a stream took beats after reset before it was armed");
+    configure(1);
+    up_limit = sched_count;
+    up_parity_pct = 25;
+    start_operations(2);
+    while (out_sched < sched_count - 2 || out_flit < 200) @(posedge clk);
+    up_parity_pct = 0;
+    wait_cycles(10);
+    reg_read(RING_PARITY_ERRORS, value);
+    count = value;
+    if (count == 0) fail("no lane error before the register resets");
+
+    // Values are kept through a register reset alone
+    reg_rst_target = 1'b0;
+    wait_reg_cycles(6);
+    host_request(1'b0, RING_PARITY_ERRORS, 32'h0);
+    reg_rst_target = 1'b1;
+    host_finish(value);
+    if (value !== count) fail($sformatf("RING_PARITY_ERRORS reads %08h in the first access after a register reset, expected %08h", value, count));
+    reg_expect(RING_PARITY, 32'h1, 32'hFFFF_FFFF, "RING_PARITY after a register reset");
+
+    // Errors arriving in a register reset are recorded
+    reg_write(RING_PARITY, 32'h1);
+    reg_expect(RING_PARITY, 32'h0, 32'hFFFF_FFFF, "RING_PARITY cleared before a register reset");
+    seen = parity_bad_seen;
+    reg_rst_target = 1'b0;
+    wait_reg_cycles(2);
+    up_parity_pct = 50;
+    wait_reg_cycles(6);
+    up_parity_pct = 0;
+    send_dropped_flit(4'b1001, '0);
+    drops++;
+    wait_reg_cycles(1);
+    host_request(1'b0, RING_PARITY, 32'h0);
+    reg_rst_target = 1'b1;
+    host_finish(value);
+    if (value !== 32'h1) fail($sformatf("RING_PARITY reads %08h in the first access after a register reset with errors, expected 1", value));
+    $display("[%s] %0d flits in error arrived during the register reset", now(), parity_bad_seen - seen);
+    count += parity_bad_seen - seen;
+    reg_expect(RING_PARITY_ERRORS, count, 32'hFFFF_FFFF, "RING_PARITY_ERRORS after errors in a register reset");
+    wait_results(sched_count, 2 * op_cycles(1) + 4000, "register resets with lane errors");
+    finished += 2;
+    check_idle(finished, 8 * finished, drops);
+
+    // Clears meeting a flit in error
+    // The register port crosses from reg_clk, so the edge at which a write reaches the ring
+    // engine is known here only within the window that the scoreboard measures. A flit before
+    // the window must be cleared and one after it recorded. Inside it either outcome is legal,
+    // but both registers must show the same one. The exact edges are checked on the ring engine
+    // alone, where the register bus is at its ports.
+    $display("[%s] clears meeting a flit in error", now());
+    reg_write(RING_PARITY_ERRORS, 32'h0);
+    first = parity_write_first - host_raise_cycle;
+    last = parity_write_last - host_raise_cycle;
+    $display("[%s] a register write can reach the ring engine from %0d to %0d edges after reg_req rises",
+             now(), first, last);
+    for (int target = 0; target < 2; target++) begin
+      addr = target == 0 ? RING_PARITY : RING_PARITY_ERRORS;
+      before_cleared = 0;
+      inside_cleared = 0;
+      inside_recorded = 0;
+      after_recorded = 0;
+      cleared_until = -1;
+      recorded_from = -1;
+      for (int place = first > 9 ? first - 6 : 3; place <= last + 4; place++) begin
+        parity_clear_trial(addr, place, where, recorded);
+        if (where < 0) continue;
+        if (where == BEFORE_WINDOW) before_cleared++;
+        else if (where == AFTER_WINDOW) after_recorded++;
+        else if (recorded) inside_recorded++;
+        else inside_cleared++;
+        if (!recorded) cleared_until = place;
+        if (recorded && recorded_from < 0) recorded_from = place;
+      end
+      $display("[%s] %s clears: %0d flits before the window cleared, %0d inside it cleared and %0d recorded, %0d after it recorded; cleared up to %0d and recorded from %0d edges after reg_req",
+               now(), target == 0 ? "RING_PARITY" : "RING_PARITY_ERRORS", before_cleared, inside_cleared,
+               inside_recorded, after_recorded, cleared_until, recorded_from);
+      if (before_cleared == 0 || after_recorded == 0) fail("the clear trials did not reach both sides of the write window");
+    end
+    reg_write(RING_PARITY_ERRORS, 32'h0);
+    reg_write(RING_PARITY, 32'h1);
+    expect_parity(1'b0, 0, "after the clear trials");
+
+    // Saturation of RING_PARITY_ERRORS, by a flood of dropped flits in error
+    $display("[%s] RING_PARITY_ERRORS saturation", now());
+    start = cycle;
+    parity_flip_all = 4'b0001;
+    inject_now = 65534;
+    while (inject_now > 0) begin
+      @(posedge clk);
+      if (cycle - start > 80000) begin
+        fail($sformatf("parity flood stalled with %0d flits left", inject_now));
+        finish_run();
+      end
+    end
+    parity_flip_all = '0;
+    $display("[%s] 65534 flits in error sent in %0d cycles", now(), cycle - start);
+    wait_cycles(4);
+    expect_parity(1'b1, 32'hFFFE, "after 65534 flits in error");
+    send_dropped_flit(4'b0010, '0);
+    expect_parity(1'b1, 32'hFFFF, "after 65535 flits in error");
+    send_dropped_flit(4'b1111, '0);
+    expect_parity(1'b1, 32'hFFFF, "after 65536 flits in error");
+
+    // The count stays at its limit while more arrive
+    parity_flip_all = 4'b1000;
+    inject_now = 400;
+    wait_cycles(20);
+    reg_expect(RING_PARITY_ERRORS, 32'hFFFF, 32'hFFFF_FFFF, "RING_PARITY_ERRORS during a flood at its limit");
+    reg_expect(RING_PARITY, 32'h1, 32'hFFFF_FFFF, "RING_PARITY during a flood at the count limit");
+    while (inject_now > 0) @(posedge clk);
+    parity_flip_all = '0;
+    wait_cycles(4);
+    expect_parity(1'b1, 32'hFFFF, "after 65936 flits in error");
+    reg_expect(RING_DROPS, 32'hFFFF, 32'hFFFF_FFFF, "RING_DROPS after the parity flood");
+
+    // A write clears the count at its limit
+    reg_write(RING_PARITY_ERRORS, 32'h1234_5678);
+    expect_parity(1'b1, 0, "after clearing the count at its limit");
+    reg_write(RING_PARITY, 32'h1);
+    expect_parity(1'b0, 0, "after clearing both registers");
+    send_dropped_flit(4'b0100, '0);
+    expect_parity(1'b1, 1, "after the first flit in error since the clears");
+  endtask
+
   // Run
 
   task automatic load_case(input string name);
@@ -2950,7 +3662,8 @@
     up_mode = EAGER;
     up_gap_pct = 0;
     up_hold = 1'b0;
-    up_reserved_random = 1'b0;
+    up_parity_pct = 0;
+    up_reset_flits = 0;
     up_sched = 0;
     up_flit = 0;
     up_limit = 0;
@@ -2968,6 +3681,31 @@
     inject_next = 0;
     inject_now = 0;
     injected = 0;
+    parity_flip_next = '0;
+    data_flip_next = '0;
+    parity_flip_all = '0;
+    parity_injected = 0;
+    parity_cands = 0;
+    add_parity_cand(1'b0, 0, 0);
+    parity_cands_most = 1;
+    for (int slot = 0; slot < 8; slot++) parity_bad_at[slot] = 1'b0;
+    parity_pending = 0;
+    parity_flits_seen = 0;
+    parity_bad_seen = 0;
+    parity_bad_edge = -1;
+    parity_bad_lanes = '0;
+    parity_write_open = 1'b0;
+    parity_write_first = -1;
+    parity_write_last = -1;
+    parity_read_open = 1'b0;
+    parity_read_judged = 1'b0;
+    parity_read_errors = 1'b0;
+    parity_read_first = -1;
+    parity_read_last = -1;
+    parity_reads_done = 0;
+    parity_read_choices = 0;
+    core_edge_time = 0.0;
+    core_period = 0.0;
     dn_link = 1'b0;
     dn_release_cycle = 0;
     dn_skew = 0;
@@ -3003,6 +3741,8 @@
     host_state = HOST_IDLE;
     host_wait = 0;
     host_req_reg_cycle = 0;
+    host_raise_cycle = 0;
+    reg_edge_ns = 0.0;
     host_latency = 0;
     host_aborted = 0;
     host_completed = 0;
@@ -3083,6 +3823,7 @@
       "params": test_params();
       "chunk_rate": test_chunk_rate();
       "link_rate": test_link_rate();
+      "parity": test_parity();
 `ifdef RING_TILES
       "ring_rate": test_ring_rate();
       "ring_link": test_ring_link();
@@ -3091,6 +3832,7 @@
 `endif
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    check_parity_end();
     finish_run();
   end
 
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -27,7 +27,8 @@
 +test=ring_link +seed=17 +channel_delay=8
 +test=ring_link +seed=18 +channel_delay=24
 +test=ring_link +seed=19 +channel_delay=24 +stream_skew=600
-+test=link_rate +seed=20"
++test=link_rate +seed=20
++test=parity +seed=9"
 if [ $# -gt 0 ]; then
   runs=$(printf '%s\n' "$@")
 fi
@@ -95,7 +96,7 @@
     if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
       printf 'bench: %-32s pass  %6.2f s\n' "$name" "$seconds"
     else
-      printf 'bench: %-32s FAIL  %6.2f s  %s\n' "$name" "$seconds" "$(grep -m 1 'ERROR' "$log")"
+      printf 'bench: %-32s FAIL  %6.2f s  %s\n' "$name" "$seconds" "$(grep -m 1 '^ERROR' "$log")"
       failed=$((failed + 1))
     fi
     grep '^FIGURE' "$log" | sed 's/^/bench:   /'
