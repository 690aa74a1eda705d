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
index a7a090e..a7ca88d 100644
--- a/rtl/mtb_scheduler.v
+++ b/rtl/mtb_scheduler.v
@@ -282,6 +282,7 @@ module mtb_scheduler #(
     reg [HELD_ROWS-1:0] held_valid;
     reg [3:0]           held_msg [0:HELD_ROWS-1];
     reg [HELD_ROWS-1:0] held_last;
+    reg [HELD_ROWS-1:0] held_long;
     reg [HELD_ROWS-1:0] held_unarmed;
     reg [HELD_ROWS-1:0] held_starve;
     reg                 held_alloc;
@@ -292,6 +293,7 @@ module mtb_scheduler #(
     reg [10:0] pace_count;
     reg        window_on;
     reg        leaf_long;
+    reg        leaf_over80;
 
     // Parents
     reg [23:0] level_next [1:24];
@@ -403,9 +405,12 @@ module mtb_scheduler #(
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
@@ -414,6 +419,16 @@ module mtb_scheduler #(
     // otherwise take every entry that the loop returns.
     wire prep_waiting = run && prep_idle && next_ready && !prep_entries;
 
+    // Groups whose rows join the tree at level 1
+    reg [6:0] group_level1;
+
+    always @(posedge clk) begin : level1_groups
+        integer g;
+        for (g = 0; g < 7; g = g + 1) begin
+            group_level1[g] <= !table_clear && cfg_group_valid[g] && (cfg_group_level[5 * g +: 5] == 5'd1);
+        end
+    end
+
     // Per-level readiness, one cycle ahead, and the group injected there
     genvar lv;
     generate
@@ -490,13 +505,19 @@ module mtb_scheduler #(
     // The slot record is copied a cycle early. The copy misses only a record
     // written at the same edge, and the slot then holds a job in its first
     // round or no job, so it is not finishing and the copy is not used.
+    //
+    // A leaf end is told by the slot's own leaf bit. The message table would
+    // not do, because a chain's entry is free from the pick of its last block
+    // and may hold a later message by the time the chain ends.
     reg [2:0] slot_kind_now;
     reg       slot_last_now;
+    reg       slot_leaf_now;
     reg [3:0] slot_msg_now;
 
     always @(posedge clk) begin
         slot_kind_now <= slot_kind[next_slot];
         slot_last_now <= slot_last[next_slot];
+        slot_leaf_now <= !table_clear && (slot_kind[next_slot] == JOB_CHAIN) && slot_node[next_slot];
         slot_msg_now <= next_msg;
     end
 
@@ -510,6 +531,26 @@ module mtb_scheduler #(
         cont_last <= (msg_issued[next_msg] + 8'd1) == msg_count[next_msg];
     end
 
+    // Blocks of a group row that each slot position has run in the row's
+    // current visit, up to 63. The visit has run its quarter of the row once
+    // four times the count reaches the row's length (112 blocks at most). The
+    // flag is registered a cycle ahead for the position that decides next,
+    // whose count cannot change in that cycle. Rows of a level-1 group never
+    // finish a quarter, so they run whole.
+    reg  [5:0] row_visit [0:3];
+    reg        row_quarter_done;
+
+    wire [7:0] next_count = msg_count[next_msg];
+
+    always @(posedge clk) begin
+        if (table_clear) begin
+            row_quarter_done <= 1'b0;
+        end else begin
+            row_quarter_done <= msg_row[next_msg] && !group_level1[msg_grp[next_msg]] && (next_count > 8'd16)
+                             && ({row_visit[next_slot], 2'd0} >= next_count);
+        end
+    end
+
     // Parked chain whose next block is in the buffer
     wire [15:0] resumable = msg_valid & msg_parked & msg_ready;
 
@@ -529,12 +570,15 @@ module mtb_scheduler #(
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
@@ -553,20 +597,26 @@ module mtb_scheduler #(
     reg       new0_last;
     reg       new0_long;
     reg       new0_row;
+    reg       new0_level1;
     reg       new0_fits;
     reg [3:0] new0_entry;
     reg       new1_ok;
     reg [3:0] new1_msg;
     reg       new1_last;
     reg       new1_long;
+    reg       new1_row;
 
     always @(posedge clk) begin
         if (table_clear) begin
             new0_ok <= 1'b0;
+            new0_level1 <= 1'b0;
             new1_ok <= 1'b0;
+            new1_row <= 1'b0;
         end else begin
             new0_ok <= (armed_count != 5'd0) && (msg_written[head0] != 8'd0);
+            new0_level1 <= (armed_count != 5'd0) && group_level1[msg_grp[head0]];
             new1_ok <= (armed_count >= 5'd2) && (msg_written[head1] != 8'd0);
+            new1_row <= (armed_count >= 5'd2) && msg_row[head1];
         end
         new0_msg <= head0;
         new0_last <= msg_count[head0] == 8'd1;
@@ -657,22 +707,30 @@ module mtb_scheduler #(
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
+    // next. A row with a long leaf due right behind it is passed by that leaf
+    // in the same pick, otherwise it is set aside in a cycle in which no slot
+    // is open. The pick pointer moves past it, and the next cycle picks no new
+    // message, because the head registers are then a message late. Two rows
+    // can be held, so that a batch with two shorter groups can hold a row of
+    // each, and the older pickable one goes first.
+    //
+    // Rows of a level-1 group longer than a chunk are never held, and shorter
+    // ones only with leaves over 80 blocks. While such a row is held its
+    // parent cannot go, and the leaf digests under that parent stay in queue
+    // 0. With shorter leaves the queue fills before the row goes, and the
+    // next leaf stalls for a queue-0 entry.
     wire       held_room = !held_valid[HELD_ROWS-1];
+    wire       row_holdable = new0_row && (!new0_long || (leaf_long && !new0_level1))
+                           && (!new0_level1 || leaf_over80);
     wire       new_pass = window_on && !new_popped && !pass_prev && held_room
-                       && new0_ok && new1_ok && !new0_long && new0_row && new1_long && !slot_behind;
+                       && new0_ok && new1_ok && row_holdable && new1_long && !new1_row && !slot_behind;
 
     // A long message is due in the window unless its slot position is short of
     // filler. While the loop fills, a group row that is not due yet still goes
@@ -689,6 +747,7 @@ module mtb_scheduler #(
     reg [HELD_ROWS-1:0] held_sel;
     reg [3:0]           held_sel_msg;
     reg                 held_sel_last;
+    reg                 held_sel_long;
     reg                 held_sel_unarmed;
     reg [HELD_ROWS-1:0] held_into;
 
@@ -697,6 +756,7 @@ module mtb_scheduler #(
         held_sel = {HELD_ROWS{1'b0}};
         held_sel_msg = 4'd0;
         held_sel_last = 1'b0;
+        held_sel_long = 1'b0;
         held_sel_unarmed = 1'b0;
         held_into = {HELD_ROWS{1'b0}};
         for (e = HELD_ROWS - 1; e >= 0; e = e - 1) begin
@@ -713,11 +773,31 @@ module mtb_scheduler #(
             if (held_sel[e]) begin
                 held_sel_msg = held_sel_msg | held_msg[e];
                 held_sel_last = held_sel_last | held_last[e];
+                held_sel_long = held_sel_long | held_long[e];
                 held_sel_unarmed = held_sel_unarmed | held_unarmed[e];
             end
         end
     end
 
+    // Group rows longer than a chunk
+    // With long leaves such a row of a group at level 2 or more is held like a
+    // short one. It goes at the end of a leaf, ahead of the next leaf, and
+    // runs a quarter of its blocks in that visit. It then parks with its
+    // context entry as soon as a long leaf is due, and resumes only at a leaf
+    // end or while no new message is ready. Its slot position thus moves by a
+    // quarter row instead of a whole one.
+    wire       spread_on = window_on && leaf_long;
+    wire       leaf_end = finishing && (slot_kind_now == JOB_CHAIN) && slot_last_now && slot_leaf_now;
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
@@ -725,9 +805,13 @@ module mtb_scheduler #(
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
@@ -744,10 +828,10 @@ module mtb_scheduler #(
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
@@ -779,6 +863,23 @@ module mtb_scheduler #(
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
@@ -906,6 +1007,7 @@ module mtb_scheduler #(
             held_valid <= {HELD_ROWS{1'b0}};
             held_starve <= {HELD_ROWS{1'b0}};
             held_unarmed <= {HELD_ROWS{1'b0}};
+            held_long <= {HELD_ROWS{1'b0}};
         end else if (row_hold) begin
             held_valid <= held_valid | held_into;
             held_starve <= starve & ~held_into;
@@ -916,6 +1018,7 @@ module mtb_scheduler #(
                     held_starve[e] <= (e < HELD_ROWS - 1) ? starve[(e + 1) % HELD_ROWS] : 1'b0;
                     held_msg[e] <= held_msg[(e + 1) % HELD_ROWS];
                     held_last[e] <= held_last[(e + 1) % HELD_ROWS];
+                    held_long[e] <= held_long[(e + 1) % HELD_ROWS];
                     held_unarmed[e] <= held_unarmed[(e + 1) % HELD_ROWS];
                 end else begin
                     held_starve[e] <= starve[e];
@@ -925,9 +1028,10 @@ module mtb_scheduler #(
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
@@ -1267,6 +1371,7 @@ module mtb_scheduler #(
             order_arm <= 5'd0;
             order_pick <= 5'd0;
             leaf_long <= 1'b0;
+            leaf_over80 <= 1'b0;
         end else begin
             if (msg_start) begin
                 order[order_tail[3:0]] <= new_entry;
@@ -1275,6 +1380,9 @@ module mtb_scheduler #(
             if (msg_start && !msg_group_row && (msg_blocks > 8'd16)) begin
                 leaf_long <= 1'b1;
             end
+            if (msg_start && !msg_group_row && (msg_blocks > 8'd80)) begin
+                leaf_over80 <= 1'b1;
+            end
             if (blk_written && recv_written == recv_count) begin
                 order_recv <= order_recv + 5'd1;
             end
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
 
