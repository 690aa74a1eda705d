diff --git a/rtl/caribou_mtb.v b/rtl/caribou_mtb.v
index d97d29f..d980dde 100644
--- a/rtl/caribou_mtb.v
+++ b/rtl/caribou_mtb.v
@@ -1,6 +1,6 @@
 // Caribou-MTB top level: Blake2s-256 Merkle tree builder
 module caribou_mtb #(
-    parameter CTX_ENTRIES = 7
+    parameter CTX_ENTRIES = 8
 ) (
     input  wire         clk,
     input  wire         rst_n,
diff --git a/rtl/mtb_scheduler.v b/rtl/mtb_scheduler.v
index a7a090e..3d04783 100644
--- a/rtl/mtb_scheduler.v
+++ b/rtl/mtb_scheduler.v
@@ -249,6 +249,12 @@ module mtb_scheduler #(
     reg [3:0]  msg_offset [0:15];
     reg [3:0]  msg_entry [0:15];
 
+    // Lowest free table entry, one-hot for the table writes
+    wire [15:0] entry_free = ~msg_valid;
+    wire [15:0] new_onehot = entry_free & (~entry_free + 16'd1);
+    wire [3:0]  new_entry = {|(new_onehot & 16'hFF00), |(new_onehot & 16'hF0F0),
+                             |(new_onehot & 16'hCCCC), |(new_onehot & 16'hAAAA)};
+
     // Stream order of the messages: announced, receiving blocks, armed, picked
     reg [3:0] order [0:15];
     reg [4:0] order_tail;
@@ -282,6 +288,7 @@ module mtb_scheduler #(
     reg [HELD_ROWS-1:0] held_valid;
     reg [3:0]           held_msg [0:HELD_ROWS-1];
     reg [HELD_ROWS-1:0] held_last;
+    reg [HELD_ROWS-1:0] held_long;
     reg [HELD_ROWS-1:0] held_unarmed;
     reg [HELD_ROWS-1:0] held_starve;
     reg                 held_alloc;
@@ -403,9 +410,12 @@ module mtb_scheduler #(
     // A held row gives its context entry back and takes one again when a slot
     // position claims it. Preparation and arming stand aside in the cycle of a
     // claim and in the next, so the entry found free at the pick is still free
-    // when it is taken a cycle later.
+    // when it is taken a cycle later. A held row longer than a chunk is also
+    // claimed at the end of a leaf, where it goes ahead of the next leaf.
+    wire                 long_claim;
     wire [HELD_ROWS-1:0] held_claims = held_valid & held_unarmed
-                                     & ({HELD_ROWS{slot_behind}} | held_starve | {{(HELD_ROWS-1){1'b0}}, parent_urgent});
+                                     & ({HELD_ROWS{slot_behind}} | held_starve | {{(HELD_ROWS-1){1'b0}}, parent_urgent}
+                                        | (held_long & {HELD_ROWS{long_claim}}));
     wire        held_claim = held_claims != {HELD_ROWS{1'b0}};
     wire        prep_start = run && prep_idle && !row_wait && next_ready && credit_ok && prep_entries
                           && !held_claim && !held_alloc;
@@ -490,13 +500,22 @@ module mtb_scheduler #(
     // The slot record is copied a cycle early. The copy misses only a record
     // written at the same edge, and the slot then holds a job in its first
     // round or no job, so it is not finishing and the copy is not used.
+    //
+    // The row bit comes from the message table, registered with a bypass of
+    // the announcement write, so no table read sits on the pick path. Note
+    // that a chain's table entry is free from the pick of its last block, so
+    // when the chain ends a later message may hold it and decide whether a
+    // leaf ended. The schedule of release 1.2 was measured with this rule.
     reg [2:0] slot_kind_now;
     reg       slot_last_now;
+    reg       slot_row_now;
     reg [3:0] slot_msg_now;
 
     always @(posedge clk) begin
         slot_kind_now <= slot_kind[next_slot];
         slot_last_now <= slot_last[next_slot];
+        slot_row_now <= !table_clear && (slot_kind[next_slot] == JOB_CHAIN)
+                     && ((msg_start && new_onehot[next_msg]) ? msg_group_row : msg_row[next_msg]);
         slot_msg_now <= next_msg;
     end
 
@@ -510,6 +529,25 @@ module mtb_scheduler #(
         cont_last <= (msg_issued[next_msg] + 8'd1) == msg_count[next_msg];
     end
 
+    // Blocks of a group row that each slot position has run in the row's
+    // current visit, up to 63. The visit has run its quarter of the row once
+    // four times the count reaches the row's length (112 blocks at most). The
+    // flag is registered a cycle ahead for the position that decides next,
+    // whose count cannot change in that cycle.
+    reg  [5:0] row_visit [0:3];
+    reg        row_quarter_done;
+
+    wire [7:0] next_count = msg_count[next_msg];
+
+    always @(posedge clk) begin
+        if (table_clear) begin
+            row_quarter_done <= 1'b0;
+        end else begin
+            row_quarter_done <= msg_row[next_msg] && (next_count > 8'd16)
+                             && ({row_visit[next_slot], 2'd0} >= next_count);
+        end
+    end
+
     // Parked chain whose next block is in the buffer
     wire [15:0] resumable = msg_valid & msg_parked & msg_ready;
 
@@ -529,12 +567,15 @@ module mtb_scheduler #(
     reg [3:0] resume_msg;
     reg [7:0] resume_addr;
     reg       resume_last;
+    reg       resume_row;
 
     always @(posedge clk) begin
         if (table_clear) begin
             resume_valid <= 1'b0;
+            resume_row <= 1'b0;
         end else begin
             resume_valid <= |resumable;
+            resume_row <= (|resumable) && msg_row[resume_pick];
         end
         resume_msg <= resume_pick;
         resume_addr <= {msg_chunk[resume_pick], msg_offset[resume_pick]};
@@ -657,22 +698,23 @@ module mtb_scheduler #(
     wire       slot_open = !s1_in_valid || finishing;
     wire       chain_more = finishing && (slot_kind_now == JOB_CHAIN) && !slot_last_now;
     wire       group_more = finishing && (slot_kind_now == JOB_GROUP_FIRST);
-    wire       resume_ok = resume_valid && (pick_prev != PICK_RESUME);
+    wire       resume_any = resume_valid && (pick_prev != PICK_RESUME);
     wire       new_popped = pick_prev == PICK_NEW;
 
     // Group row held aside
     // Once the loop is full and the leaves are longer than one chunk, a group
-    // row of up to one chunk that is next in stream order is held aside, so
-    // that it goes to a slot position that is short of filler instead of to
-    // whichever slot ends next. A row with a leaf due right behind it is
-    // passed by that leaf in the same pick, otherwise it is set aside in a
-    // cycle in which no slot is open. The pick pointer moves past it, and the
-    // next cycle picks no new message, because the head registers are then a
-    // message late. Two rows can be held, so that a batch with two shorter
-    // groups can hold a row of each, and the older pickable one goes first.
+    // row that is next in stream order is held aside, so that it goes to a
+    // slot position that is short of filler instead of to whichever slot ends
+    // next. A row with a leaf due right behind it is passed by that leaf in
+    // the same pick, otherwise it is set aside in a cycle in which no slot is
+    // open. The pick pointer moves past it, and the next cycle picks no new
+    // message, because the head registers are then a message late. Two rows
+    // can be held, so that a batch with two shorter groups can hold a row of
+    // each, and the older pickable one goes first.
     wire       held_room = !held_valid[HELD_ROWS-1];
+    wire       row_holdable = new0_row && (!new0_long || leaf_long);
     wire       new_pass = window_on && !new_popped && !pass_prev && held_room
-                       && new0_ok && new1_ok && !new0_long && new0_row && new1_long && !slot_behind;
+                       && new0_ok && new1_ok && row_holdable && new1_long && !slot_behind;
 
     // A long message is due in the window unless its slot position is short of
     // filler. While the loop fills, a group row that is not due yet still goes
@@ -689,6 +731,7 @@ module mtb_scheduler #(
     reg [HELD_ROWS-1:0] held_sel;
     reg [3:0]           held_sel_msg;
     reg                 held_sel_last;
+    reg                 held_sel_long;
     reg                 held_sel_unarmed;
     reg [HELD_ROWS-1:0] held_into;
 
@@ -697,6 +740,7 @@ module mtb_scheduler #(
         held_sel = {HELD_ROWS{1'b0}};
         held_sel_msg = 4'd0;
         held_sel_last = 1'b0;
+        held_sel_long = 1'b0;
         held_sel_unarmed = 1'b0;
         held_into = {HELD_ROWS{1'b0}};
         for (e = HELD_ROWS - 1; e >= 0; e = e - 1) begin
@@ -713,11 +757,30 @@ module mtb_scheduler #(
             if (held_sel[e]) begin
                 held_sel_msg = held_sel_msg | held_msg[e];
                 held_sel_last = held_sel_last | held_last[e];
+                held_sel_long = held_sel_long | held_long[e];
                 held_sel_unarmed = held_sel_unarmed | held_unarmed[e];
             end
         end
     end
 
+    // Group rows longer than a chunk
+    // With long leaves such a row is held like a short one. It goes at the end
+    // of a leaf, ahead of the next leaf, and runs a quarter of its blocks in
+    // that visit. It then parks with its context entry as soon as a long leaf
+    // is due, and resumes only at a leaf end or while no new message is ready.
+    // Its slot position thus moves by a quarter row instead of a whole one.
+    wire       spread_on = window_on && leaf_long;
+    wire       leaf_end = finishing && (slot_kind_now == JOB_CHAIN) && slot_last_now && !slot_row_now;
+    wire       row_yield = spread_on && chain_more && cont_ok && row_quarter_done
+                        && new_ok && new_due && !new_popped && new0_long && !new0_row;
+    wire       resume_first = spread_on && leaf_end && resume_any && resume_row;
+    wire       held_first = spread_on && leaf_end && held_ok && held_sel_long;
+    wire       resume_ok = resume_any && !(spread_on && resume_row && new_ok);
+
+    assign long_claim = spread_on && leaf_end;
+
+    // In the window a prepared parent also goes ahead of a due leaf while the
+    // next parent is ready, which frees the one preparation engine for it.
     reg [2:0] pick;
 
     always @(*) begin
@@ -725,9 +788,13 @@ module mtb_scheduler #(
             pick = PICK_NONE;
         end else if (group_more) begin
             pick = PICK_GROUP;
-        end else if (chain_more && cont_ok) begin
+        end else if (chain_more && cont_ok && !row_yield) begin
             pick = PICK_CONT;
-        end else if (parent_valid && (!new_due || parent_urgent)) begin
+        end else if (resume_first) begin
+            pick = PICK_RESUME;
+        end else if (held_first) begin
+            pick = PICK_HELD;
+        end else if (parent_valid && (!new_due || parent_urgent || (window_on && next_ready))) begin
             pick = PICK_PARENT;
         end else if (resume_ok) begin
             pick = PICK_RESUME;
@@ -744,10 +811,10 @@ module mtb_scheduler #(
         end
     end
 
-    wire park = run && chain_more && !cont_ok;
+    wire park = run && chain_more && (!cont_ok || row_yield);
     wire pick_message = (pick == PICK_CONT) || (pick == PICK_RESUME) || (pick == PICK_NEW) || (pick == PICK_HELD);
     wire row_set_aside = window_on && leaf_long && !new_popped && !pass_prev && held_room
-                      && new0_ok && !new0_long && new0_row && !slot_open;
+                      && new0_ok && row_holdable && !slot_open;
     wire row_hold = ((pick == PICK_NEW) && new_pass) || row_set_aside;
 
     reg [3:0] pick_msg;
@@ -779,6 +846,23 @@ module mtb_scheduler #(
         endcase
     end
 
+    wire pick_row = msg_row[pick_msg];
+
+    always @(posedge clk) begin : visit_update
+        integer i;
+        if (table_clear) begin
+            for (i = 0; i < 4; i = i + 1) begin
+                row_visit[i] <= 6'd0;
+            end
+        end else if (pick_message && pick_row && (pick == PICK_CONT)) begin
+            row_visit[phase] <= row_visit[phase] + {5'd0, row_visit[phase] != 6'd63};
+        end else if (pick_message && pick_row) begin
+            row_visit[phase] <= 6'd1;
+        end else if (slot_open) begin
+            row_visit[phase] <= 6'd0;
+        end
+    end
+
     // Pace of new messages
     // A new message is due ten cycles per block after the longest message
     // started before it, so that four long chains end a quarter of a chain
@@ -906,6 +990,7 @@ module mtb_scheduler #(
             held_valid <= {HELD_ROWS{1'b0}};
             held_starve <= {HELD_ROWS{1'b0}};
             held_unarmed <= {HELD_ROWS{1'b0}};
+            held_long <= {HELD_ROWS{1'b0}};
         end else if (row_hold) begin
             held_valid <= held_valid | held_into;
             held_starve <= starve & ~held_into;
@@ -916,6 +1001,7 @@ module mtb_scheduler #(
                     held_starve[e] <= (e < HELD_ROWS - 1) ? starve[(e + 1) % HELD_ROWS] : 1'b0;
                     held_msg[e] <= held_msg[(e + 1) % HELD_ROWS];
                     held_last[e] <= held_last[(e + 1) % HELD_ROWS];
+                    held_long[e] <= held_long[(e + 1) % HELD_ROWS];
                     held_unarmed[e] <= held_unarmed[(e + 1) % HELD_ROWS];
                 end else begin
                     held_starve[e] <= starve[e];
@@ -925,9 +1011,10 @@ module mtb_scheduler #(
             held_starve <= starve;
         end
         for (e = 0; e < HELD_ROWS; e = e + 1) begin
-            if (row_hold && held_into[e]) begin
+            if (!table_clear && row_hold && held_into[e]) begin
                 held_msg[e] <= new0_msg;
                 held_last[e] <= new0_last;
+                held_long[e] <= new0_long;
                 held_unarmed[e] <= !new0_last;
             end
         end
@@ -1243,12 +1330,6 @@ module mtb_scheduler #(
     // Message table updates
     // -------------------------------------------------------------------------
 
-    // Lowest free table entry, one-hot for the table writes
-    wire [15:0] entry_free = ~msg_valid;
-    wire [15:0] new_onehot = entry_free & (~entry_free + 16'd1);
-    wire [3:0]  new_entry = {|(new_onehot & 16'hFF00), |(new_onehot & 16'hF0F0),
-                             |(new_onehot & 16'hCCCC), |(new_onehot & 16'hAAAA)};
-
     // The first block of a message is written in the cycle it is announced
     wire       recv_new = order_recv == order_tail;
     wire [3:0] recv_msg = order[order_recv[3:0]];
diff --git a/tb/caribou_mtb_tb.sv b/tb/caribou_mtb_tb.sv
index 7067cfe..bf976f2 100644
--- a/tb/caribou_mtb_tb.sv
+++ b/tb/caribou_mtb_tb.sv
@@ -1180,11 +1180,14 @@ module caribou_mtb_tb;
     rate_bound_last = -1;
     if (!rate_streams_free()) return;
     least = rate_bound(model.batch, cycles);
-    if (least < 0) return;
+    if (least < 0 && !rate_plain) return;
 
     // With +plain_bound the shapes are held to the bound without deductions, on batches
     // that reach it, to catch a loss of the filler balance. Other tests of the run keep it.
+    // A shape whose leaves fit in one chunk has no bound of its own, and is held to the
+    // plain one only when it is listed with +plain_bound.
     if (rate_plain) begin
+      if (least < 0) rate_terms = "leaves of one chunk or less";
       least = 4 * (longint'(cycles) / 40);
       rate_terms = {rate_terms, ", held to the plain bound"};
     end
@@ -1477,7 +1480,7 @@ module caribou_mtb_tb;
     bit over;
 
     shape_names(names);
-    if (names.size() == 0 && plusarg_shape(b)) names.push_back("plusargs");
+    if (plusarg_shape(b)) names.push_back("plusargs");
     if (names.size() == 0) fail("no +shapes");
     foreach (names[n])
       if (names[n] != "plusargs" && !named_shape(names[n], b))
@@ -3202,7 +3205,7 @@ module caribou_mtb_tb;
     shape_names(names);
     total = 100_000;
     foreach (names[n]) if (named_shape(names[n], b)) total += 20 * spec_compressions(b);
-    if (names.size() == 0 && plusarg_shape(b)) total += 20 * spec_compressions(b);
+    if (plusarg_shape(b)) total += 20 * spec_compressions(b);
     return total;
   endfunction
 
