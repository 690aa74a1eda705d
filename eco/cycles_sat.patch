diff -ruN a/rtl/caribou_mtb.v b/rtl/caribou_mtb.v
--- a/rtl/caribou_mtb.v	2026-12-27 15:36:07.516342586 +0000
+++ b/rtl/caribou_mtb.v	2026-12-27 15:36:14.237726088 +0000
@@ -65,6 +65,7 @@
     wire         done_rise_p;
     wire [255:0] root_p;
     wire [31:0]  cycles_p;
+    wire         cycles_saturated_p;
     wire [31:0]  compressions_p;
     wire [1:0]   error_code_p;
 
@@ -80,6 +81,7 @@
     wire [255:0] root;
     wire [31:0]  perf_cycles;
     wire [31:0]  perf_compressions;
+    wire         cycles_saturated;
 
     mtb_apb_regs u_apb_regs (
         .pclk          (pclk),
@@ -103,6 +105,7 @@
         .done_rise     (done_rise_p),
         .root          (root_p),
         .cycles        (cycles_p),
+        .cycles_saturated (cycles_saturated_p),
         .compressions  (compressions_p),
         .error_code    (error_code_p)
     );
@@ -124,6 +127,7 @@
         .root_p            (root_p),
         .cycles_p          (cycles_p),
         .compressions_p    (compressions_p),
+        .cycles_saturated_p (cycles_saturated_p),
         .error_code_p      (error_code_p),
         .start_req         (start_req),
         .abort_req         (abort_req),
@@ -136,7 +140,8 @@
         .core_error_code   (core_error_code),
         .root              (root),
         .perf_cycles       (perf_cycles),
-        .perf_compressions (perf_compressions)
+        .perf_compressions (perf_compressions),
+        .cycles_saturated  (cycles_saturated)
     );
 
     // Row packer and block buffer
@@ -310,6 +315,7 @@
         .root              (root),
         .perf_cycles       (perf_cycles),
         .perf_compressions (perf_compressions),
+        .cycles_saturated  (cycles_saturated),
         .batch_start       (batch_start),
         .batch_clear       (batch_clear),
         .cfg_top_level     (cfg_top_level),
diff -ruN a/rtl/mtb_apb_regs.v b/rtl/mtb_apb_regs.v
--- a/rtl/mtb_apb_regs.v	2026-12-27 15:36:07.516447453 +0000
+++ b/rtl/mtb_apb_regs.v	2026-12-27 15:36:14.236248386 +0000
@@ -29,6 +29,7 @@
     input  wire         done_rise,
     input  wire [255:0] root,
     input  wire [31:0]  cycles,
+    input  wire         cycles_saturated,
     input  wire [31:0]  compressions,
     input  wire [1:0]   error_code
 );
@@ -112,7 +113,8 @@
     always @(*) begin
         read_word = 32'd0;
         if (sel_status) begin
-            read_word = {22'd0, status_code, 3'd0, lost, core_in_reset, status_code != 2'd0, done && !core_in_reset, busy};
+            read_word = {15'd0, cycles_saturated, 6'd0, status_code, 3'd0, lost, core_in_reset, status_code != 2'd0,
+                         done && !core_in_reset, busy};
         end
         if (sel_count) begin
             read_word = {28'd0, num_matrices};
diff -ruN a/rtl/mtb_cdc.v b/rtl/mtb_cdc.v
--- a/rtl/mtb_cdc.v	2026-12-27 15:36:07.516548693 +0000
+++ b/rtl/mtb_cdc.v	2026-12-27 15:36:17.057185037 +0000
@@ -2,7 +2,8 @@
 // Requests go to the core and status levels come back through two-flop
 // synchronizers. The root, the counters and the error code are held by the core
 // while its done is high, so they are captured in pclk on the rising edge of the
-// synchronized done. The descriptors are held by the APB side while a batch runs.
+// synchronized done, and so is the core's sticky saturation bit of CYCLES. The
+// descriptors are held by the APB side while a batch runs.
 module mtb_cdc (
     input  wire         pclk,
     input  wire         presetn,
@@ -22,6 +23,7 @@
     output reg  [255:0] root_p,
     output reg  [31:0]  cycles_p,
     output reg  [31:0]  compressions_p,
+    output reg          cycles_saturated_p,
     output reg  [1:0]   error_code_p,
 
     // clk side
@@ -36,7 +38,8 @@
     input  wire [1:0]   core_error_code,
     input  wire [255:0] root,
     input  wire [31:0]  perf_cycles,
-    input  wire [31:0]  perf_compressions
+    input  wire [31:0]  perf_compressions,
+    input  wire         cycles_saturated
 );
 
     // Requests into clk
@@ -115,4 +118,12 @@
         end
     end
 
+    always @(posedge pclk) begin
+        if (!presetn) begin
+            cycles_saturated_p <= 1'b0;
+        end else if (done_rise_p) begin
+            cycles_saturated_p <= cycles_saturated;
+        end
+    end
+
 endmodule
diff -ruN a/rtl/mtb_scheduler.v b/rtl/mtb_scheduler.v
--- a/rtl/mtb_scheduler.v	2026-12-27 15:36:07.516998767 +0000
+++ b/rtl/mtb_scheduler.v	2026-12-27 15:36:14.234804568 +0000
@@ -22,6 +22,7 @@
     output wire [255:0] root,
     output reg  [31:0]  perf_cycles,
     output reg  [31:0]  perf_compressions,
+    output reg          cycles_saturated,
 
     // Row packer
     output reg          batch_start,
@@ -1576,7 +1577,16 @@
 
     wire        all_busy = s1_in_valid && (&entered_history);
     wire        window_now = window_on || all_busy;
-    wire [31:0] cycles_now = window_on ? window_cycles + 32'd1 : 32'd1;
+
+    // CYCLES saturates at 2^32 - 1. cycles_at_max is set on the edge on which the
+    // window counter steps from 2^32 - 2 to 2^32 - 1, and from then on bit 0's carry
+    // and bit 0's own next state are held, so the counter and the snapshot stay at
+    // 2^32 - 1. cycles_saturated is set when the last leaf's snapshot is taken while
+    // the count is held, so that the snapshot is a lower bound; it clears at START
+    // only, like perf_cycles, which it describes.
+    reg         cycles_at_max;
+    wire [31:0] cycles_base = {window_cycles[31:1], window_cycles[0] && !cycles_at_max};
+    wire [31:0] cycles_now = window_on ? cycles_base + 32'd1 : 32'd1;
     wire [31:0] compressions_now = (window_on ? window_compressions : 32'd0) + {31'd0, entered};
 
     always @(posedge clk) begin
@@ -1605,6 +1615,22 @@
         end
     end
 
+    always @(posedge clk) begin
+        if (!rst_n || accept_start) begin
+            cycles_at_max <= 1'b0;
+        end else if (window_now && run && window_cycles == 32'hFFFF_FFFE) begin
+            cycles_at_max <= 1'b1;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (accept_start) begin
+            cycles_saturated <= 1'b0;
+        end else if (window_now && run && entered_leaf && cycles_at_max) begin
+            cycles_saturated <= 1'b1;
+        end
+    end
+
     always @(posedge clk) begin
         if (accept_start) begin
             perf_cycles <= 32'd0;
diff -ruN a/tb/caribou_mtb_tb.sv b/tb/caribou_mtb_tb.sv
--- a/tb/caribou_mtb_tb.sv	2026-12-27 15:36:07.517284633 +0000
+++ b/tb/caribou_mtb_tb.sv	2026-12-27 16:06:34.858553839 +0000
@@ -229,6 +229,7 @@
   localparam int ST_ERROR = 2;
   localparam int ST_CORE_RESET = 3;
   localparam int ST_LOST = 4;
+  localparam int ST_CYCLES_SAT = 16;
 
   localparam int CODE_NONE = 0;
   localparam int CODE_TAG = 1;
@@ -375,6 +376,15 @@
   // ------------------------------------------------------------------
   // Resets
 
+  // Reference of STATUS bit 16 (CYCLES_SAT). pclk captures the bit with CYCLES on the DONE
+  // of a batch, so a read that shows DONE has the bit of the last batch started, and any
+  // other read the bit captured before it. presetn clears the captured bit, and the refill
+  // takes it again from a core that is idle with DONE. A batch saturates only where the
+  // saturation run plans it (sat_next).
+  bit sat_held = 1'b0;
+  bit sat_batch = 1'b0;
+  bit sat_next = 1'b0;
+
   bit core_in_reset = 1'b1;
 
   // Outputs are only checked once the first reset of their own domain has reached them
@@ -424,6 +434,7 @@
   // The APB output checks start four pclk edges after presetn falls, for the same reason
   task automatic apb_reset_pulse(longint length);
     presetn = 1'b0;
+    sat_held = 1'b0;
     fork
       begin
         repeat (4) @(posedge pclk);
@@ -509,6 +520,13 @@
         $display("%0t ps APB %0s: %0s data 0x%08h after %0d wait cycles", apb_started, access,
                  apb_result_text(apb_result), apb_rdata, apb_waits);
 
+      if (!apb_request_write && apb_request_address == REG_STATUS && apb_result == APB_OKAY) begin
+        if (apb_rdata[ST_DONE]) sat_held = sat_batch;
+        if (apb_rdata[ST_CYCLES_SAT] != sat_held)
+          fail($sformatf("STATUS read 0x%08h has CYCLES_SAT %0d, expected %0d", apb_rdata,
+                         apb_rdata[ST_CYCLES_SAT], sat_held));
+      end
+
       // Every access but START completes in its first access cycle once the refill is over
       if (apb_request_expect != EXPECT_ANY) begin
         if (apb_result == APB_RESET) fail($sformatf("%0s cut by presetn", access));
@@ -546,9 +564,10 @@
   endtask
 
   function automatic string status_text(bit [31:0] status);
-    return $sformatf("STATUS=0x%03h (busy %0d done %0d error %0d core_reset %0d lost %0d code %0d)",
+    return $sformatf({"STATUS=0x%03h (busy %0d done %0d error %0d core_reset %0d lost %0d code %0d",
+                      " cycles_sat %0d)"},
                      status, status[ST_BUSY], status[ST_DONE], status[ST_ERROR],
-                     status[ST_CORE_RESET], status[ST_LOST], status[9:8]);
+                     status[ST_CORE_RESET], status[ST_LOST], status[9:8], status[ST_CYCLES_SAT]);
   endfunction
 
   // START may wait for the core acknowledge
@@ -562,6 +581,7 @@
     apb_transfer(1'b1, REG_CTRL, 32'h1, 400);
     result = apb_result;
     start_waits = apb_waits;
+    if (result == APB_OKAY) sat_batch = sat_next;
     if (result != APB_OKAY) ready_must_be_low = idle;
 
     // The core cannot see the request before the pclk edge that ends the setup cycle.
@@ -3293,6 +3313,250 @@
   endtask
 
   // ------------------------------------------------------------------
+  // CYCLES saturation
+
+  // 2^32 cycles cannot be simulated, so the saturation run has a forcing module compiled
+  // beside the bench (tests/own/cycles_sat_force.sv). On a request it adds sat_deposit_offset
+  // to the window count of the next batch once that count has reached sat_deposit_at, and
+  // clears sat_deposit_request. Unforced, the count of a shape repeats from batch to batch,
+  // so an offset of T - L, with L the CYCLES of the unforced shape, makes the last leaf land
+  // on T. Without the forcing module every forced batch fails.
+  bit sat_deposit_request = 1'b0;
+  bit [31:0] sat_deposit_offset = '0;
+  bit [31:0] sat_deposit_at = 32'd16;
+
+  bit [31:0] sat_cycles;
+  bit [31:0] sat_compressions;
+
+  // Waits in clk cycles until the sink has seen the given share of the tree, in percent
+  task automatic sat_wait_digests(int percent, string where);
+    for (int n = 0; n < 200000; n++) begin
+      if (sink_count * 100 >= model.node_count() * percent) return;
+      @(posedge clk);
+    end
+    fail($sformatf("%s: %0d of %0d digests", where, sink_count, model.node_count()));
+  endtask
+
+  // CYCLES and bit 16 keep the last batch's values while a batch runs
+  task automatic sat_check_running(string where);
+    bit [31:0] status;
+    bit [31:0] cycles;
+    read_status(status);
+    apb_read(REG_CYCLES, cycles);
+    $display("%s: while the batch runs %s, CYCLES 0x%08h", where, status_text(status), cycles);
+    if (!status[ST_BUSY] || status[ST_DONE] || status[ST_CYCLES_SAT] != sat_held)
+      fail($sformatf("%s: running batch reads %s", where, status_text(status)));
+    if (cycles != sat_cycles)
+      fail($sformatf("%s: CYCLES reads 0x%08h while the batch runs, the last batch left 0x%08h",
+                     where, cycles, sat_cycles));
+  endtask
+
+  task automatic sat_launch(batch_t b, bit deposit, bit [31:0] offset, bit saturates);
+    write_descriptors(b);
+    wait_idle(200);
+    sat_next = saturates;
+    sat_deposit_offset = offset;
+    sat_deposit_request = deposit;
+    launch_batch(b, SINK_FULL);
+  endtask
+
+  // After DONE: the tree, the root, CYCLES, COMPRESSIONS and bit 16. CYCLES is read once
+  // before STATUS too, well after the root, so that a count that wrapped shows in the log
+  // ahead of a failed bit 16.
+  task automatic sat_finish(string where, bit [31:0] expect_cycles, bit expect_saturated);
+    bit [31:0] status;
+    bit [31:0] cycles;
+    bit [31:0] early;
+    bit [31:0] compressions;
+    wait_root(20000);
+    if (sat_deposit_request)
+      fail($sformatf("%s: the window count was not moved, no forcing module answered", where));
+    pclk_cycles(40);
+    apb_read(REG_CYCLES, early);
+    $display("%s: CYCLES 0x%08h 40 pclk cycles after the root", where, early);
+    wait_done(status, 100000);
+    if (status[ST_ERROR] || status[9:8] != 2'(CODE_NONE) || status[ST_LOST])
+      fail($sformatf("%s: batch ended with %s", where, status_text(status)));
+    if (sink_count != model.node_count())
+      fail($sformatf("%s: %0d digests seen, expected %0d", where, sink_count, model.node_count()));
+    if (!source_finished) fail($sformatf("%s: done before every row was accepted", where));
+    check_root_registers();
+    apb_read(REG_CYCLES, cycles);
+    apb_read(REG_COMPRESSIONS, compressions);
+    read_status(status);
+    $display("%s: after DONE %s, CYCLES 0x%08h, COMPRESSIONS %0d", where, status_text(status),
+             cycles, compressions);
+    if (cycles != expect_cycles)
+      fail($sformatf("%s: CYCLES 0x%08h, expected 0x%08h", where, cycles, expect_cycles));
+    if (early != cycles)
+      fail($sformatf("%s: CYCLES read 0x%08h before DONE and 0x%08h after it", where, early,
+                     cycles));
+    if (compressions != sat_compressions)
+      fail($sformatf("%s: COMPRESSIONS %0d, expected %0d", where, compressions, sat_compressions));
+    if (!status[ST_DONE] || status[ST_CYCLES_SAT] != expect_saturated)
+      fail($sformatf("%s: expected CYCLES_SAT %0d, %s", where, expect_saturated,
+                     status_text(status)));
+    sat_cycles = cycles;
+    sink_expect(SINK_IDLE);
+    ready_must_be_low = 1'b1;
+  endtask
+
+  // One batch, forced or not, checked while it runs and after DONE
+  task automatic sat_batch_run(batch_t b, string where, bit deposit, bit [31:0] offset,
+                               bit [31:0] expect_cycles, bit expect_saturated);
+    sat_launch(b, deposit, offset, expect_saturated);
+    sat_wait_digests(50, where);
+    sat_check_running(where);
+    sat_finish(where, expect_cycles, expect_saturated);
+  endtask
+
+  // The first possible STATUS read after a core reset starts in the first pclk cycle after
+  // the release
+  task automatic sat_core_reset(string where);
+    bit [31:0] status;
+    bit [31:0] cycles;
+    longint release_time;
+    fork
+      begin
+        wait (core_in_reset);
+        sink_expect(SINK_IDLE);
+        source_halt();
+        ready_must_be_low = 1'b1;
+      end
+    join_none
+    core_reset_pulse(core_reset_length());
+    release_time = $time;
+    read_status(status);
+    $display("%s: first STATUS read after rst_n, setup %0d ps after the release, %0d wait cycles: %s",
+             where, apb_started - release_time, apb_waits, status_text(status));
+    if (status[ST_CYCLES_SAT] != sat_held || status[ST_BUSY] || status[ST_DONE])
+      fail($sformatf("%s: first STATUS read after rst_n %s", where, status_text(status)));
+    apb_read(REG_CYCLES, cycles);
+    if (cycles != sat_cycles)
+      fail($sformatf("%s: CYCLES 0x%08h after rst_n, the last batch left 0x%08h", where, cycles,
+                     sat_cycles));
+    wait_idle(400);
+    read_status(status);
+    $display("%s: after the refill of the core state %s", where, status_text(status));
+    if (!status[ST_LOST] || status[ST_CYCLES_SAT] != sat_held)
+      fail($sformatf("%s: after rst_n %s", where, status_text(status)));
+  endtask
+
+  task automatic test_cycles_sat();
+    batch_t b;
+    bit [31:0] status;
+    bit [31:0] cycles;
+    bit [31:0] window;
+    bit [31:0] top;
+    bit [31:0] past;
+
+    // Unforced shape
+    b = uniform_batch(2, 5, 16, seed);
+    run_batch(b);
+    apb_read(REG_CYCLES, window);
+    apb_read(REG_COMPRESSIONS, sat_compressions);
+    sat_cycles = window;
+    if (window < 32'd100) fail($sformatf("window of %0d cycles is too short", window));
+    $display("unforced shape %0s: CYCLES %0d COMPRESSIONS %0d", batch_text(b), window,
+             sat_compressions);
+    top = 32'hFFFF_FFFF;
+
+    // The count would pass 2^32 - 1 a quarter into the window
+    past = top - window / 4;
+    b.seed = seed + 1;
+    sat_batch_run(b, "unforced again", 1'b0, '0, window, 1'b0);
+    b.seed = seed + 2;
+    sat_batch_run(b, "past the top", 1'b1, past, top, 1'b1);
+    b.seed = seed + 3;
+    sat_batch_run(b, "last leaf on the top", 1'b1, top - window, top, 1'b0);
+    b.seed = seed + 4;
+    sat_batch_run(b, "last leaf one below the top", 1'b1, top - 1 - window, top - 1, 1'b0);
+    b.seed = seed + 5;
+    sat_batch_run(b, "last leaf one past the top", 1'b1, top + 1 - window, top, 1'b1);
+    b.seed = seed + 6;
+    sat_batch_run(b, "unforced after saturation", 1'b0, '0, window, 1'b0);
+
+    // Core reset alone in a saturated batch. It keeps the captured bit and CYCLES, and the
+    // next START clears the core's own bit.
+    b.seed = seed + 7;
+    sat_batch_run(b, "past the top before rst_n", 1'b1, past, top, 1'b1);
+    b.seed = seed + 8;
+    sat_launch(b, 1'b1, past, 1'b1);
+    sat_wait_digests(60, "rst_n in a saturated batch");
+    sat_check_running("rst_n in a saturated batch");
+    sat_core_reset("rst_n in a saturated batch");
+    if (sat_deposit_request) fail("rst_n in a saturated batch: the window count was not moved");
+    b.seed = seed + 9;
+    sat_batch_run(b, "unforced after rst_n", 1'b0, '0, window, 1'b0);
+
+    // presetn alone in a saturated batch clears the captured bit and CYCLES, and the batch
+    // brings both back with its DONE
+    b.seed = seed + 10;
+    sat_batch_run(b, "past the top before presetn", 1'b1, past, top, 1'b1);
+    b.seed = seed + 11;
+    sat_launch(b, 1'b1, past, 1'b1);
+    sat_wait_digests(60, "presetn in a saturated batch");
+    sat_check_running("presetn in a saturated batch");
+    apb_reset_pulse(4 * PCLK_PERIOD);
+    first_access_after_apb_reset("presetn in a saturated batch", status);
+    $display("presetn in a saturated batch: first STATUS read after presetn, %0d wait cycles: %s",
+             apb_waits, status_text(status));
+    if (!status[ST_BUSY] || status[ST_DONE] || status[ST_CYCLES_SAT])
+      fail($sformatf("presetn in a saturated batch: first read %s", status_text(status)));
+    apb_read(REG_CYCLES, cycles);
+    if (cycles != 0) fail($sformatf("presetn in a saturated batch: CYCLES 0x%08h", cycles));
+    sat_cycles = 0;
+    sat_finish("presetn in a saturated batch", top, 1'b1);
+
+    // presetn while idle with the DONE of a saturated batch: the refill takes the bit again
+    pclk_cycles(3);
+    apb_reset_pulse(4 * PCLK_PERIOD);
+    first_access_after_apb_reset("presetn idle after saturation", status);
+    $display("presetn idle after saturation: first STATUS read after presetn, %0d wait cycles: %s",
+             apb_waits, status_text(status));
+    if (status[ST_BUSY] || !status[ST_DONE] || !status[ST_CYCLES_SAT])
+      fail($sformatf("presetn idle after saturation: first read %s", status_text(status)));
+    apb_read(REG_CYCLES, cycles);
+    if (cycles != top) fail($sformatf("presetn idle after saturation: CYCLES 0x%08h", cycles));
+
+    // Both resets together in a saturated batch
+    b.seed = seed + 12;
+    sat_launch(b, 1'b1, past, 1'b1);
+    sat_wait_digests(60, "both resets in a saturated batch");
+    sat_check_running("both resets in a saturated batch");
+    fork
+      begin
+        wait (core_in_reset);
+        sink_expect(SINK_IDLE);
+        source_halt();
+        ready_must_be_low = 1'b1;
+      end
+    join_none
+    fork
+      core_reset_pulse(6 * PCLK_PERIOD);
+      apb_reset_pulse(6 * PCLK_PERIOD);
+    join
+    first_access_after_apb_reset("both resets in a saturated batch", status);
+    $display("both resets in a saturated batch: first STATUS read after the resets, %0d wait cycles: %s",
+             apb_waits, status_text(status));
+    if (status[ST_DONE] || status[ST_CYCLES_SAT])
+      fail($sformatf("both resets in a saturated batch: first read %s", status_text(status)));
+    apb_read(REG_CYCLES, cycles);
+    if (cycles != 0) fail($sformatf("both resets in a saturated batch: CYCLES 0x%08h", cycles));
+    sat_cycles = 0;
+    wait_idle(400);
+    read_status(status);
+    $display("both resets in a saturated batch: idle %s", status_text(status));
+    if (status[ST_DONE] || status[ST_LOST] || status[ST_CYCLES_SAT])
+      fail($sformatf("both resets in a saturated batch: idle %s", status_text(status)));
+    b.seed = seed + 13;
+    sat_batch_run(b, "unforced after both resets", 1'b0, '0, window, 1'b0);
+    b.seed = seed + 14;
+    sat_batch_run(b, "past the top after both resets", 1'b1, past, top, 1'b1);
+    $display("CYCLES SAT PASS");
+  endtask
+
+  // ------------------------------------------------------------------
   // Run
 
   longint watchdog_ns;
@@ -3382,6 +3646,7 @@
       "kat": test_kat();
       "stress": test_stress();
       "shape": test_shape();
+      "cycles_sat": test_cycles_sat();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
 
diff -ruN a/tests/own/cycles_sat_force.sv b/tests/own/cycles_sat_force.sv
--- a/tests/own/cycles_sat_force.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/own/cycles_sat_force.sv	2026-12-27 16:08:53.018829896 +0000
@@ -0,0 +1,128 @@
+// Window count of the scheduler moved near 2^32 - 1, for the CYCLES saturation run
+// The bench asks for each move (sat_deposit_request) and checks the results through APB
+// alone. The new value is written straight into the count's registers between two clk
+// edges, and never above 2^32 - 2, so the count itself steps onto the top and the design
+// sets its own flags there. In a netlist the count is held by the flops
+// u_scheduler.window_cycles[k] (scan flops after layout), whose cell models from the
+// Liberty keep the inverted state in IQN.
+module cycles_sat_force;
+
+`ifdef GATE_NETLIST
+  function automatic logic [31:0] window_count();
+    logic [31:0] q;
+    q[0] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[0]$_SDFFE_PP0P_ .IQN;
+    q[1] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[1]$_SDFFE_PP0P_ .IQN;
+    q[2] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[2]$_SDFFE_PP0P_ .IQN;
+    q[3] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[3]$_SDFFE_PP0P_ .IQN;
+    q[4] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[4]$_SDFFE_PP0P_ .IQN;
+    q[5] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[5]$_SDFFE_PP0P_ .IQN;
+    q[6] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[6]$_SDFFE_PP0P_ .IQN;
+    q[7] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[7]$_SDFFE_PP0P_ .IQN;
+    q[8] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[8]$_SDFFE_PP0P_ .IQN;
+    q[9] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[9]$_SDFFE_PP0P_ .IQN;
+    q[10] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[10]$_SDFFE_PP0P_ .IQN;
+    q[11] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[11]$_SDFFE_PP0P_ .IQN;
+    q[12] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[12]$_SDFFE_PP0P_ .IQN;
+    q[13] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[13]$_SDFFE_PP0P_ .IQN;
+    q[14] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[14]$_SDFFE_PP0P_ .IQN;
+    q[15] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[15]$_SDFFE_PP0P_ .IQN;
+    q[16] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[16]$_SDFFE_PP0P_ .IQN;
+    q[17] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[17]$_SDFFE_PP0P_ .IQN;
+    q[18] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[18]$_SDFFE_PP0P_ .IQN;
+    q[19] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[19]$_SDFFE_PP0P_ .IQN;
+    q[20] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[20]$_SDFFE_PP0P_ .IQN;
+    q[21] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[21]$_SDFFE_PP0P_ .IQN;
+    q[22] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[22]$_SDFFE_PP0P_ .IQN;
+    q[23] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[23]$_SDFFE_PP0P_ .IQN;
+    q[24] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[24]$_SDFFE_PP0P_ .IQN;
+    q[25] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[25]$_SDFFE_PP0P_ .IQN;
+    q[26] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[26]$_SDFFE_PP0P_ .IQN;
+    q[27] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[27]$_SDFFE_PP0P_ .IQN;
+    q[28] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[28]$_SDFFE_PP0P_ .IQN;
+    q[29] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[29]$_SDFFE_PP0P_ .IQN;
+    q[30] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[30]$_SDFFE_PP0P_ .IQN;
+    q[31] = caribou_mtb_tb.dut.\u_scheduler.window_cycles[31]$_SDFFE_PP0P_ .IQN;
+    return ~q;
+  endfunction
+
+  task automatic window_deposit(bit [31:0] value);
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[0]$_SDFFE_PP0P_ .IQN = !value[0];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[1]$_SDFFE_PP0P_ .IQN = !value[1];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[2]$_SDFFE_PP0P_ .IQN = !value[2];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[3]$_SDFFE_PP0P_ .IQN = !value[3];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[4]$_SDFFE_PP0P_ .IQN = !value[4];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[5]$_SDFFE_PP0P_ .IQN = !value[5];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[6]$_SDFFE_PP0P_ .IQN = !value[6];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[7]$_SDFFE_PP0P_ .IQN = !value[7];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[8]$_SDFFE_PP0P_ .IQN = !value[8];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[9]$_SDFFE_PP0P_ .IQN = !value[9];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[10]$_SDFFE_PP0P_ .IQN = !value[10];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[11]$_SDFFE_PP0P_ .IQN = !value[11];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[12]$_SDFFE_PP0P_ .IQN = !value[12];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[13]$_SDFFE_PP0P_ .IQN = !value[13];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[14]$_SDFFE_PP0P_ .IQN = !value[14];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[15]$_SDFFE_PP0P_ .IQN = !value[15];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[16]$_SDFFE_PP0P_ .IQN = !value[16];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[17]$_SDFFE_PP0P_ .IQN = !value[17];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[18]$_SDFFE_PP0P_ .IQN = !value[18];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[19]$_SDFFE_PP0P_ .IQN = !value[19];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[20]$_SDFFE_PP0P_ .IQN = !value[20];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[21]$_SDFFE_PP0P_ .IQN = !value[21];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[22]$_SDFFE_PP0P_ .IQN = !value[22];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[23]$_SDFFE_PP0P_ .IQN = !value[23];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[24]$_SDFFE_PP0P_ .IQN = !value[24];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[25]$_SDFFE_PP0P_ .IQN = !value[25];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[26]$_SDFFE_PP0P_ .IQN = !value[26];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[27]$_SDFFE_PP0P_ .IQN = !value[27];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[28]$_SDFFE_PP0P_ .IQN = !value[28];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[29]$_SDFFE_PP0P_ .IQN = !value[29];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[30]$_SDFFE_PP0P_ .IQN = !value[30];
+    caribou_mtb_tb.dut.\u_scheduler.window_cycles[31]$_SDFFE_PP0P_ .IQN = !value[31];
+  endtask
+`else
+  function automatic logic [31:0] window_count();
+    return caribou_mtb_tb.dut.u_scheduler.window_cycles;
+  endfunction
+
+  task automatic window_deposit(bit [31:0] value);
+    caribou_mtb_tb.dut.u_scheduler.window_cycles = value;
+  endtask
+`endif
+
+  logic [31:0] count;
+  bit [31:0] offset;
+  bit [31:0] value;
+
+  initial begin
+    forever begin
+      wait (caribou_mtb_tb.sat_deposit_request === 1'b1);
+      offset = caribou_mtb_tb.sat_deposit_offset;
+
+      // New window of the next batch
+      do begin
+        @(negedge caribou_mtb_tb.clk);
+        count = window_count();
+      end while (count !== 32'd0);
+      do begin
+        @(negedge caribou_mtb_tb.clk);
+        count = window_count();
+        if ($isunknown(count)) $fatal(1, "cycles_sat_force: window count %h is unknown", count);
+      end while (count < caribou_mtb_tb.sat_deposit_at);
+
+      value = count + offset;
+      if (value < count || value > 32'hFFFF_FFFE)
+        $fatal(1, "cycles_sat_force: count %08h plus %08h leaves the range", count, offset);
+      window_deposit(value);
+      $display("cycles_sat_force: window count %08h moved to %08h at %0t ps", count, value, $time);
+      caribou_mtb_tb.sat_deposit_request = 1'b0;
+
+      // The count steps on from the new value
+      @(negedge caribou_mtb_tb.clk);
+      count = window_count();
+      if (count !== value + 32'd1)
+        $fatal(1, "cycles_sat_force: count %08h one clk cycle after the move to %08h", count, value);
+    end
+  end
+endmodule
+
+bind caribou_mtb_tb cycles_sat_force sat_force ();
diff -ruN a/model/mtb_schedule.py b/model/mtb_schedule.py
--- a/model/mtb_schedule.py	2026-12-27 15:36:07.519386085 +0000
+++ b/model/mtb_schedule.py	2026-12-27 15:53:27.833724146 +0000
@@ -11,6 +11,7 @@
 TALL = 7
 CREDITS = 16
 HELD_ROWS = 2
+CYCLES_TOP = (1 << 32) - 1
 
 POLICIES = {
     "names": "any free chunk may start a message (run 07, A)",
@@ -106,8 +107,12 @@
 
 
 class Model:
-    def __init__(self, shape, policy=(), ctx_entries=7, chunks=16, chunk_blocks=16, trace=False):
+    def __init__(self, shape, policy=(), ctx_entries=7, chunks=16, chunk_blocks=16, trace=False,
+                 window_move=None):
         self.shape = shape
+        # (at, offset): once the window count reaches at, offset is added to it, as the forcing
+        # module of the saturation run does in simulation
+        self.window_move = window_move
         self.policy = set(policy)
         for name in self.policy:
             if name not in POLICIES:
@@ -348,6 +353,8 @@
         self.window_compressions = 0
         self.last_leaf_cycles = 0
         self.last_leaf_compressions = 0
+        self.cycles_at_max = False
+        self.cycles_saturated = False
         self.leaves_started = 0
         self.window_open_cycle = None
         self.last_leaf_entry = None
@@ -670,7 +677,16 @@
             all_busy = all_busy and (self.leaves_started >= 4
                                      or (self.leaves_started == 3 and self.entered_leaf))
         window_now = window_on or all_busy
-        cycles_now = self.window_cycles + 1 if window_on else 1
+        if self.window_move is not None and self.window_cycles >= self.window_move[0]:
+            moved = self.window_cycles + self.window_move[1]
+            if moved > CYCLES_TOP - 1:
+                raise ValueError(f"window count {self.window_cycles} moved past 2^32 - 2")
+            self.window_cycles = moved
+            self.window_move = None
+
+        # CYCLES saturates: from the step onto 2^32 - 1 on, bit 0 is held and the count stays
+        cycles_base = self.window_cycles & ~1 | (self.window_cycles & 1 & int(not self.cycles_at_max))
+        cycles_now = (cycles_base + 1) & CYCLES_TOP if window_on else 1
         compressions_now = (self.window_compressions if window_on else 0) + int(self.entered)
         if all_busy and self.window_open_cycle is None and run:
             self.window_open_cycle = c
@@ -1061,6 +1077,10 @@
 
         # Window counters
         if window_now and run:
+            if self.entered_leaf and self.cycles_at_max:
+                self.cycles_saturated = True
+            if self.window_cycles == CYCLES_TOP - 1:
+                self.cycles_at_max = True
             self.window_on = True
             self.window_cycles = cycles_now
             self.window_compressions = compressions_now
@@ -1328,7 +1348,8 @@
             causes = collections.Counter()
         else:
             causes = collections.Counter(cause for cycle, cause, _ in self.empties if opened <= cycle <= self.end)
-        return dict(cycles=cycles, compressions=compressions, figure=cycles / compressions if compressions else 0.0,
+        return dict(cycles=cycles, saturated=self.cycles_saturated, compressions=compressions,
+                    figure=cycles / compressions if compressions else 0.0,
                     empty=sum(causes.values()), causes=causes,
                     bound=compressions >= 4 * (cycles // 40), opened=opened, end=self.end)
 
@@ -1406,7 +1427,32 @@
     bound = 4 * (result["cycles"] // 40)
     return (f"{text:24s} {name:22s} CYCLES {result['cycles']:7d} COMPRESSIONS {result['compressions']:6d} "
             f"figure {result['figure']:.4f} empty {result['empty']:4d} bound {bound} "
-            f"{'met' if result['bound'] else 'MISSED'}" + (f" ({causes})" if causes else ""))
+            f"{'met' if result['bound'] else 'MISSED'}" + (f" ({causes})" if causes else "")
+            + (" CYCLES_SAT" if result["saturated"] else ""))
+
+
+def self_test(text, policy):
+    # The window count is moved early in the window so that the last leaf lands below, on and
+    # past 2^32 - 1, and a quarter into the window for a long hold
+    shape = Shape.parse(text)
+    plain = Model(shape, policy).run()
+    window = plain["cycles"]
+    print(f"{text}: CYCLES {window} COMPRESSIONS {plain['compressions']} unmoved")
+    failed = plain["saturated"]
+    for name, target in (("one below the top", CYCLES_TOP - 1), ("on the top", CYCLES_TOP),
+                         ("one past the top", CYCLES_TOP + 1),
+                         ("a quarter into the window", CYCLES_TOP + window - window // 4)):
+        result = Model(shape, policy, window_move=(16, target - window)).run()
+        cycles = min(target, CYCLES_TOP)
+        saturated = target > CYCLES_TOP
+        good = (result["cycles"] == cycles and result["saturated"] == saturated
+                and result["compressions"] == plain["compressions"])
+        failed = failed or not good
+        print(f"{text}: last leaf {name}: CYCLES 0x{result['cycles']:08X} CYCLES_SAT {int(result['saturated'])} "
+              f"COMPRESSIONS {result['compressions']}, expected 0x{cycles:08X} {int(saturated)} "
+              f"{plain['compressions']}{'' if good else ' FAILED'}")
+    print("SELF TEST FAILED" if failed else "SELF TEST PASS")
+    return 1 if failed else 0
 
 
 def margin(result):
@@ -1496,6 +1542,8 @@
     parser.add_argument("--trace", action="store_true", help="print leaf and row starts and empty passes")
     parser.add_argument("--jobs", type=int, default=1)
     parser.add_argument("--table", action="store_true", help="print a table by group of the shapes file and policy")
+    parser.add_argument("--self-test", action="store_true",
+                        help="saturation of CYCLES on the first shape (5:16 x 2 if none), the count moved near 2^32 - 1")
     args = parser.parse_args(argv)
 
     named = [(text, text, "") for text in args.shapes]
@@ -1509,6 +1557,9 @@
         shapes.append(text)
         named.append((text, text, "random"))
     policies = [tuple(p for p in text.split(",") if p and p != "release") for text in args.policy] or [()]
+    if args.self_test:
+        text = args.shapes[0] if args.shapes else "5:16 x 2"
+        return max(self_test(text, policy) for policy in policies)
     options = dict(to_root=args.to_root, model=dict(ctx_entries=args.ctx_entries, chunks=args.chunks,
                                                     chunk_blocks=args.chunk_blocks))
 
