diff --git a/rtl/caribou_mtb.v b/rtl/caribou_mtb.v
index d980dde..81718e7 100644
--- a/rtl/caribou_mtb.v
+++ b/rtl/caribou_mtb.v
@@ -222,6 +222,7 @@ module caribou_mtb #(
     mtb_block_buffer u_block_buffer (
         .clk           (clk),
         .rst_n         (core_rst_n),
+        .scan_en       (scan_en),
         .clear         (batch_clear),
         .alloc_req     (alloc_req),
         .alloc_gnt     (alloc_gnt),
@@ -423,6 +424,7 @@ module caribou_mtb #(
     mtb_level_queue u_level_queue (
         .clk        (clk),
         .rst_n      (core_rst_n),
+        .scan_en    (scan_en),
         .wr_valid   (lq_wr_valid),
         .wr_queue   (lq_wr_queue),
         .wr_slot    (lq_wr_slot),
diff --git a/rtl/mtb_block_buffer.v b/rtl/mtb_block_buffer.v
index 82a2905..aa76b7b 100644
--- a/rtl/mtb_block_buffer.v
+++ b/rtl/mtb_block_buffer.v
@@ -5,6 +5,7 @@
 module mtb_block_buffer (
     input  wire         clk,
     input  wire         rst_n,
+    input  wire         scan_en,
     input  wire         clear,
 
     input  wire         alloc_req,
@@ -81,6 +82,7 @@ module mtb_block_buffer (
 
     mtb_sram_256x128 u_bank0 (
         .clk   (clk),
+        .scan_en (scan_en),
         .ce    (bank_ce),
         .we    (bank_we),
         .addr  (bank_addr),
@@ -90,6 +92,7 @@ module mtb_block_buffer (
 
     mtb_sram_256x128 u_bank1 (
         .clk   (clk),
+        .scan_en (scan_en),
         .ce    (bank_ce),
         .we    (bank_we),
         .addr  (bank_addr),
@@ -99,6 +102,7 @@ module mtb_block_buffer (
 
     mtb_sram_256x128 u_bank2 (
         .clk   (clk),
+        .scan_en (scan_en),
         .ce    (bank_ce),
         .we    (bank_we),
         .addr  (bank_addr),
@@ -108,6 +112,7 @@ module mtb_block_buffer (
 
     mtb_sram_256x128 u_bank3 (
         .clk   (clk),
+        .scan_en (scan_en),
         .ce    (bank_ce),
         .we    (bank_we),
         .addr  (bank_addr),
diff --git a/rtl/mtb_level_queue.v b/rtl/mtb_level_queue.v
index ae19673..2bb8a92 100644
--- a/rtl/mtb_level_queue.v
+++ b/rtl/mtb_level_queue.v
@@ -6,6 +6,7 @@
 module mtb_level_queue (
     input  wire         clk,
     input  wire         rst_n,
+    input  wire         scan_en,
 
     input  wire         wr_valid,
     input  wire [4:0]   wr_queue,
@@ -74,6 +75,7 @@ module mtb_level_queue (
 
     mtb_sram_64x256 u_bank0 (
         .clk   (clk),
+        .scan_en (scan_en),
         .ce    (bank_write[0] || bank_fill[0] || bank_out[0]),
         .we    (bank_write[0]),
         .addr  (bank_address[5:0]),
@@ -83,6 +85,7 @@ module mtb_level_queue (
 
     mtb_sram_64x256 u_bank1 (
         .clk   (clk),
+        .scan_en (scan_en),
         .ce    (bank_write[1] || bank_fill[1] || bank_out[1]),
         .we    (bank_write[1]),
         .addr  (bank_address[11:6]),
@@ -92,6 +95,7 @@ module mtb_level_queue (
 
     mtb_sram_64x256 u_bank2 (
         .clk   (clk),
+        .scan_en (scan_en),
         .ce    (bank_write[2] || bank_fill[2] || bank_out[2]),
         .we    (bank_write[2]),
         .addr  (bank_address[17:12]),
@@ -101,6 +105,7 @@ module mtb_level_queue (
 
     mtb_sram_64x256 u_bank3 (
         .clk   (clk),
+        .scan_en (scan_en),
         .ce    (bank_write[3] || bank_fill[3] || bank_out[3]),
         .we    (bank_write[3]),
         .addr  (bank_address[23:18]),
diff --git a/rtl/mtb_scheduler.v b/rtl/mtb_scheduler.v
index a7ca88d..2775371 100644
--- a/rtl/mtb_scheduler.v
+++ b/rtl/mtb_scheduler.v
@@ -1287,7 +1287,10 @@ module mtb_scheduler #(
     assign lq_wr_valid = job_done;
     assign lq_wr_queue = fin_queue;
     assign lq_wr_slot = fin_index[2:0];
-    assign lq_wr_data = done_digest;
+
+    // The digest changes in most cycles, but the level queue takes it only on a
+    // write. Zero in between keeps its long wires to the four banks still.
+    assign lq_wr_data = job_done ? done_digest : 256'b0;
 
     assign out_push = job_done && fin_node;
     assign out_push_level = fin_queue;
diff --git a/rtl/mtb_sram_256x128.v b/rtl/mtb_sram_256x128.v
index 359f71b..be9c4c3 100644
--- a/rtl/mtb_sram_256x128.v
+++ b/rtl/mtb_sram_256x128.v
@@ -1,6 +1,7 @@
-// Block buffer bank: one 256x128 macro
+// Block buffer bank: one 256x128 macro behind its own clock gate
 module mtb_sram_256x128 (
     input  wire         clk,
+    input  wire         scan_en,
     input  wire         ce,
     input  wire         we,
     input  wire [7:0]   addr,
@@ -8,12 +9,23 @@ module mtb_sram_256x128 (
     output wire [127:0] rdata
 );
 
+    // The macro draws clock power on every edge, enabled or not, so its clock
+    // runs only in the cycles that access it. Its read data holds in between.
+    wire macro_clk;
+
+    mtb_clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (ce),
+        .test_enable (scan_en),
+        .gated_clk   (macro_clk)
+    );
+
     fakeram_256x128 u_macro (
         .rd_out  (rdata),
         .addr_in (addr),
         .we_in   (we),
         .wd_in   (wdata),
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (ce)
     );
 
diff --git a/rtl/mtb_sram_64x256.v b/rtl/mtb_sram_64x256.v
index ca29dff..19b800b 100644
--- a/rtl/mtb_sram_64x256.v
+++ b/rtl/mtb_sram_64x256.v
@@ -1,6 +1,7 @@
-// Level queue bank: one 64x256 macro
+// Level queue bank: one 64x256 macro behind its own clock gate
 module mtb_sram_64x256 (
     input  wire         clk,
+    input  wire         scan_en,
     input  wire         ce,
     input  wire         we,
     input  wire [5:0]   addr,
@@ -8,12 +9,23 @@ module mtb_sram_64x256 (
     output wire [255:0] rdata
 );
 
+    // The macro draws clock power on every edge, enabled or not, so its clock
+    // runs only in the cycles that access it. Its read data holds in between.
+    wire macro_clk;
+
+    mtb_clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (ce),
+        .test_enable (scan_en),
+        .gated_clk   (macro_clk)
+    );
+
     fakeram7_64x256 u_macro (
         .rd_out  (rdata),
         .addr_in (addr),
         .we_in   (we),
         .wd_in   (wdata),
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (ce)
     );
 
diff --git a/tests/own/clock_gate_monitor.sv b/tests/own/clock_gate_monitor.sv
new file mode 100644
index 0000000..97a93d6
--- /dev/null
+++ b/tests/own/clock_gate_monitor.sv
@@ -0,0 +1,66 @@
+// Memory clock gates and the level queue write data, bound into their modules
+
+// A bank's clock must rise in exactly the cycles whose chip enable is high, in functional
+// mode. The chip enable is read at the clock's rising edge, before the registers behind
+// it change, which is the value that the gate latched. Cycles before the reset, with the
+// chip enable unknown, are not counted.
+module memory_gate_monitor (
+    input wire clk,
+    input wire scan_en,
+    input wire ce,
+    input wire macro_clk
+);
+
+    longint enabled = 0;
+    longint clocked = 0;
+
+    always @(posedge clk) begin
+        if (scan_en === 1'b0 && ce === 1'b1) begin
+            enabled = enabled + 1;
+        end
+    end
+
+    always @(posedge macro_clk) begin
+        if (scan_en === 1'b0 && ce === 1'b1) begin
+            clocked = clocked + 1;
+        end else if (scan_en === 1'b0 && ce === 1'b0) begin
+            $error("clock_gate: %m clocked with its chip enable low");
+        end
+    end
+
+    final begin
+        if (enabled != clocked) begin
+            $error("clock_gate: %m had %0d enabled cycles and %0d clock edges", enabled, clocked);
+        end
+        $display("clock_gate: %m %0d enabled cycles, %0d clock edges", enabled, clocked);
+    end
+
+endmodule
+
+// The level queue write data must be zero in every cycle without a write.
+module queue_data_monitor (
+    input wire         clk,
+    input wire         wr_valid,
+    input wire [255:0] wr_data
+);
+
+    longint idle = 0;
+
+    always @(posedge clk) begin
+        if (wr_valid === 1'b0) begin
+            idle = idle + 1;
+            if (wr_data !== 256'b0) begin
+                $error("queue_data: write data %h without a write", wr_data);
+            end
+        end
+    end
+
+    final begin
+        $display("queue_data: %0d cycles without a write checked", idle);
+    end
+
+endmodule
+
+bind mtb_sram_256x128 memory_gate_monitor gate_monitor (.clk(clk), .scan_en(scan_en), .ce(ce), .macro_clk(macro_clk));
+bind mtb_sram_64x256 memory_gate_monitor gate_monitor (.clk(clk), .scan_en(scan_en), .ce(ce), .macro_clk(macro_clk));
+bind mtb_level_queue queue_data_monitor data_monitor (.clk(clk), .wr_valid(wr_valid), .wr_data(wr_data));
diff --git a/tests/own/scheduler_clear_force.sv b/tests/own/scheduler_clear_force.sv
new file mode 100644
index 0000000..a284946
--- /dev/null
+++ b/tests/own/scheduler_clear_force.sv
@@ -0,0 +1,50 @@
+// Core reset or packer error forced into a batch with held or spread rows
+// The testbench cuts only batches without such rows, so this run cuts one by force once
+// they are there, and ends a few cycles after the monitor has judged the clear, before
+// the testbench sees the cut batch.
+module scheduler_clear_force;
+  string kind;
+  string rows;
+  initial begin
+    if (!$value$plusargs("force_clear=%s", kind)) kind = "";
+    if (!$value$plusargs("force_rows=%s", rows)) rows = "held";
+    if (kind != "") begin
+      wait (caribou_mtb_tb.rst_n === 1'b1);
+      wait (caribou_mtb_tb.dut.u_scheduler.batch_start === 1'b1);
+      forever begin
+        @(posedge caribou_mtb_tb.clk);
+        if (caribou_mtb_tb.dut.u_scheduler.core_busy === 1'b1) begin
+          if (rows == "held" && caribou_mtb_tb.dut.u_scheduler.held_valid != 2'd0) break;
+          if (rows == "spread" && (caribou_mtb_tb.dut.u_scheduler.msg_parked
+                                   & caribou_mtb_tb.dut.u_scheduler.msg_row) != 16'd0
+              && caribou_mtb_tb.dut.u_scheduler.held_valid == 2'd0) break;
+        end
+      end
+      $display("scheduler_clear_force: %s at %0t ps with held_valid %b, parked rows %h", kind, $time,
+               caribou_mtb_tb.dut.u_scheduler.held_valid,
+               caribou_mtb_tb.dut.u_scheduler.msg_parked & caribou_mtb_tb.dut.u_scheduler.msg_row);
+      fork
+        if (kind == "core_reset_sync") begin
+          // Synchronized reset straight after a decision, so a job is in the issue pipeline
+          wait (caribou_mtb_tb.dut.u_scheduler.d1_pick != 3'd0);
+          #1;
+          force caribou_mtb_tb.dut.u_core_reset.stage = 1'b0;
+          force caribou_mtb_tb.dut.u_core_reset.rst_out_n = 1'b0;
+        end else if (kind == "core_reset") begin
+          force caribou_mtb_tb.rst_n = 1'b0;
+        end else begin
+          force caribou_mtb_tb.dut.u_row_packer.tag_error = 1'b1;
+          wait (caribou_mtb_tb.dut.u_row_packer.pk_error === 1'b1);
+          release caribou_mtb_tb.dut.u_row_packer.tag_error;
+        end
+      join_none
+      wait (caribou_mtb_tb.dut.u_scheduler.clear_monitor.check_next === 1'b1);
+      wait (caribou_mtb_tb.dut.u_scheduler.clear_monitor.check_next === 1'b0);
+      repeat (8) @(posedge caribou_mtb_tb.clk);
+      $display("scheduler_clear_force: end of the trial");
+      $finish;
+    end
+  end
+endmodule
+
+bind caribou_mtb_tb scheduler_clear_force clear_force ();
diff --git a/tests/own/scheduler_clear_monitor.sv b/tests/own/scheduler_clear_monitor.sv
new file mode 100644
index 0000000..94fd26d
--- /dev/null
+++ b/tests/own/scheduler_clear_monitor.sv
@@ -0,0 +1,191 @@
+// Held and spread group rows at the scheduler's table clears, bound into mtb_scheduler
+module scheduler_clear_monitor (
+    input wire        clk,
+    input wire        rst_n,
+    input wire        batch_clear,
+    input wire        batch_start,
+    input wire        core_busy,
+    input wire [1:0]  core_error_code,
+    input wire        window_on,
+    input wire        leaf_long,
+
+    input wire [1:0]  held_valid,
+    input wire [1:0]  held_long,
+    input wire [1:0]  held_unarmed,
+    input wire [1:0]  held_starve,
+    input wire        held_alloc,
+    input wire [5:0]  row_visit [0:3],
+    input wire        row_quarter_done,
+    input wire        resume_row,
+    input wire        slot_leaf_now,
+    input wire [6:0]  group_level1,
+    input wire        new0_level1,
+    input wire        new1_row,
+    input wire        leaf_over80,
+
+    input wire [15:0] msg_valid,
+    input wire [15:0] msg_row,
+    input wire [15:0] msg_parked,
+    input wire [2:0]  msg_grp [0:15],
+    input wire [7:0]  msg_count [0:15],
+    input wire [7:0]  msg_issued [0:15],
+    input wire        pool_free,
+    input wire [5:0]  filler_count [0:3],
+    input wire        slot_behind,
+
+    input wire        issue_load,
+    input wire        rd_req
+);
+
+    // The run names the clear that must meet held or spread rows: +clear_case=core_reset,
+    // packer_error or abort, with +clear_rows=held or spread to ask for one kind. With
+    // +clear_case=none every clear is still checked, but none has to meet a row.
+    string case_name;
+    string rows_name;
+    bit    case_reached = 1'b0;
+
+    initial begin
+        if (!$value$plusargs("clear_case=%s", case_name)) case_name = "";
+        if (!$value$plusargs("clear_rows=%s", rows_name)) rows_name = "any";
+        if (!(case_name inside {"core_reset", "packer_error", "abort", "none"}))
+            $error("scheduler_clear: +clear_case must be core_reset, packer_error, abort or none, not '%s'",
+                   case_name);
+        if (!(rows_name inside {"any", "held", "spread"}))
+            $error("scheduler_clear: +clear_rows must be any, held or spread, not '%s'", rows_name);
+    end
+
+    // Rows now held aside, and long rows of a group above level 1 started in the window
+    function automatic int held_rows();
+        return int'(held_valid[0] === 1'b1) + int'(held_valid[1] === 1'b1);
+    endfunction
+
+    function automatic int spread_rows();
+        int count = 0;
+        if (window_on !== 1'b1 || leaf_long !== 1'b1) return 0;
+        for (int i = 0; i < 16; i++)
+            if (msg_valid[i] && msg_row[i] && !group_level1[msg_grp[i]]
+                && msg_count[i] > 8'd16 && msg_issued[i] != 8'd0)
+                count++;
+        return count;
+    endfunction
+
+    // Registers left uncleared
+    function automatic string uncleared();
+        string names = "";
+        if (held_valid !== 2'd0) names = {names, " held_valid"};
+        if (held_long !== 2'd0) names = {names, " held_long"};
+        if (held_unarmed !== 2'd0) names = {names, " held_unarmed"};
+        if (held_starve !== 2'd0) names = {names, " held_starve"};
+        if (held_alloc !== 1'b0) names = {names, " held_alloc"};
+        for (int slot = 0; slot < 4; slot++)
+            if (row_visit[slot] !== 6'd0) names = {names, $sformatf(" row_visit[%0d]", slot)};
+        if (row_quarter_done !== 1'b0) names = {names, " row_quarter_done"};
+        if (resume_row !== 1'b0) names = {names, " resume_row"};
+        if (slot_leaf_now !== 1'b0) names = {names, " slot_leaf_now"};
+        if (group_level1 !== 7'd0) names = {names, " group_level1"};
+        if (new0_level1 !== 1'b0) names = {names, " new0_level1"};
+        if (new1_row !== 1'b0) names = {names, " new1_row"};
+        if (leaf_over80 !== 1'b0) names = {names, " leaf_over80"};
+        if (msg_valid !== 16'd0) names = {names, " msg_valid"};
+        if (msg_parked !== 16'd0) names = {names, " msg_parked"};
+        if (pool_free !== 1'b1) names = {names, " ctx_free"};
+        for (int slot = 0; slot < 4; slot++)
+            if (filler_count[slot] !== 6'd0) names = {names, $sformatf(" filler_count[%0d]", slot)};
+        if (slot_behind !== 1'b0) names = {names, " slot_behind"};
+        return names;
+    endfunction
+
+    // Registers may start at random values, so clears count only from the first batch
+    // that starts after a reset
+    longint cycle = 0;
+    bit     reset_before = 1'b0;
+    bit     reset_seen = 1'b0;
+    bit     started = 1'b0;
+    int     peak_held = 0;
+    int     peak_spread = 0;
+
+    // Clear seen at the last edge, and its line
+    bit     check_next = 1'b0;
+    string  clear_text;
+    bit     idle_until_start = 1'b0;
+    string  idle_cause;
+
+    always @(posedge clk) begin : watch
+        string cause;
+        string missing;
+        int held;
+        int spread;
+
+        cycle <= cycle + 1;
+        reset_before <= rst_n === 1'b0;
+        if (rst_n === 1'b0) reset_seen <= 1'b1;
+        if (reset_seen && rst_n === 1'b1 && batch_start === 1'b1) started <= 1'b1;
+        held = held_rows();
+        spread = spread_rows();
+
+        // Registers one edge after the clear
+        if (check_next) begin
+            missing = uncleared();
+            if (missing != "")
+                $error("scheduler_clear: %s, not cleared:%s", clear_text, missing);
+            else
+                $display("scheduler_clear: %s, cleared", clear_text);
+            check_next <= 1'b0;
+        end
+
+        // No job of the cut batch after the clear
+        if (idle_until_start && (issue_load !== 1'b0 || rd_req !== 1'b0))
+            $error("scheduler_clear: a job issued at cycle %0d after the %s, before the next batch",
+                   cycle, idle_cause);
+        if (batch_start === 1'b1) begin
+            idle_until_start <= 1'b0;
+            peak_held <= 0;
+            peak_spread <= 0;
+        end else if (core_busy === 1'b1) begin
+            if (held > peak_held) peak_held <= held;
+            if (spread > peak_spread) peak_spread <= spread;
+        end
+
+        // Clears of a running batch
+        cause = "";
+        if (started && core_busy === 1'b1) begin
+            if (rst_n === 1'b0 && !reset_before) cause = "core reset";
+            else if (rst_n === 1'b1 && batch_clear === 1'b1)
+                case (core_error_code)
+                    2'd0: cause = "batch end";
+                    2'd3: cause = "abort";
+                    default: cause = "packer error";
+                endcase
+        end
+        if (cause != "") begin
+            clear_text = $sformatf("%s at cycle %0d with %0d held and %0d spread rows (batch peak %0d held, %0d spread)",
+                                   cause, cycle, held, spread,
+                                   (held > peak_held) ? held : peak_held,
+                                   (spread > peak_spread) ? spread : peak_spread);
+            check_next <= 1'b1;
+            idle_until_start <= 1'b1;
+            idle_cause = cause;
+            if (cause == case_text(case_name))
+                if ((rows_name == "any" && held + spread > 0) || (rows_name == "held" && held > 0)
+                    || (rows_name == "spread" && spread > 0))
+                    case_reached <= 1'b1;
+        end
+    end
+
+    function automatic string case_text(string name);
+        case (name)
+            "core_reset": return "core reset";
+            "packer_error": return "packer error";
+            default: return name;
+        endcase
+    endfunction
+
+    final begin
+        if (case_name inside {"core_reset", "packer_error", "abort"} && !case_reached)
+            $error("scheduler_clear: no %s of a running batch met %s rows",
+                   case_text(case_name), (rows_name == "any") ? "held or spread" : rows_name);
+    end
+
+endmodule
+
+bind mtb_scheduler scheduler_clear_monitor clear_monitor (.pool_free(&ctx_free), .*);
