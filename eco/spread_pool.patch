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
index 7067cfe..86b0668 100644
--- a/tb/caribou_mtb_tb.sv
+++ b/tb/caribou_mtb_tb.sv
@@ -1085,81 +1085,185 @@ module caribou_mtb_tb;
   endtask
 
   // Rate bound: the least COMPRESSIONS for a window of CYCLES in a batch fed and drained
-  // without a gap, or -1 for a batch whose leaves fit in one chunk (1,024 bytes). Three
-  // deductions come off 4 floor(CYCLES / 40):
-  //   D_g, stalls on the context pool, one pass per ten group rows with two or more groups
-  //   D_r, a wait for a free chunk after each group row longer than one chunk
-  //   D_s, a wait after each held row when the held rows leave fewer than three spare chunks
-  // The terms are kept in rate_terms for the check line.
+  // without a gap. Each term counts the empty passes of the slot positions that the shape
+  // allows, events times the passes one event can cost, and P passes take ceil(P / 10) + 3
+  // off 4 floor(CYCLES / 40). The terms are kept in rate_terms for the check line.
   string rate_terms;
 
+  function automatic longint arm_passes(longint blocks);
+    return (blocks > 1) ? 6 : 3;
+  endfunction
+
   function automatic longint rate_bound(batch_t b, bit [31:0] cycles);
     int top;
     longint group_columns[32];
+    longint group_beats[32];
+    longint row_blocks[32];
+    longint rows[32];
+    bit present[32];
+    bit held[32];
+    bit spread[32];
+    bit whole[32];
     longint leaf_blocks;
+    longint leaf_beats;
     longint chunks;
+    bit long_leaf;
     int groups;
-    int short_groups;
-    int held;
-    longint short_rows;
-    longint long_rows;
-    longint row_blocks;
-    longint deficit;
+    int waiting;
+    int held_chunks;
+    longint run_chunks;
+    longint held_rows;
+    longint spread_rows;
+    longint whole_rows;
+    longint group_rows;
+    longint whole_chunks;
     longint spare;
-    longint deduct_groups;
-    longint deduct_long;
-    longint deduct_spare;
+    longint deficit;
+    longint deficit_whole;
+    bit one_position;
+    longint stalls;
+    longint other;
+    longint run;
+    longint leaf_time;
+    longint passes;
+    longint deduction;
     longint least;
 
     top = 0;
     for (int m = 0; m < b.matrices; m++) if (b.log2_height[m] > top) top = b.log2_height[m];
     leaf_blocks = 0;
-    for (int h = 0; h < 32; h++) group_columns[h] = 0;
+    leaf_beats = 0;
+    for (int h = 0; h < 32; h++) begin
+      group_columns[h] = 0;
+      group_beats[h] = 0;
+    end
     for (int m = 0; m < b.matrices; m++)
-      if (b.log2_height[m] == top) leaf_blocks += b.columns[m];
-      else group_columns[b.log2_height[m]] += b.columns[m];
+      if (b.log2_height[m] == top) begin
+        leaf_blocks += b.columns[m];
+        leaf_beats += (b.columns[m] + 7) / 8;
+      end else begin
+        group_columns[b.log2_height[m]] += b.columns[m];
+        group_beats[b.log2_height[m]] += (b.columns[m] + 7) / 8;
+      end
     leaf_blocks = (leaf_blocks + 15) / 16;
-    rate_terms = "";
-    if (leaf_blocks <= 16) return -1;
+    chunks = (leaf_blocks + 15) / 16;
+    long_leaf = leaf_blocks > 16;
 
-    // Groups by row length
+    // Group rows held short, spread or run whole
     groups = 0;
-    short_groups = 0;
-    short_rows = 0;
-    long_rows = 0;
-    for (int h = 0; h < top; h++) begin
-      if (group_columns[h] == 0) continue;
-      row_blocks = (group_columns[h] + 15) / 16;
-      groups++;
-      if (row_blocks <= 16) begin
-        short_groups++;
-        short_rows += longint'(1) << h;
-      end else begin
-        long_rows += longint'(1) << h;
+    waiting = 0;
+    for (int h = 0; h < 32; h++) begin
+      present[h] = h < top && group_columns[h] != 0;
+      row_blocks[h] = (group_columns[h] + 15) / 16;
+      rows[h] = longint'(1) << h;
+      held[h] = present[h] && long_leaf && row_blocks[h] <= 16 && (top - h >= 2 || leaf_blocks > 80);
+      spread[h] = present[h] && long_leaf && row_blocks[h] > 16 && top - h >= 2;
+      whole[h] = present[h] && (!long_leaf || (top - h == 1 && !held[h]));
+      groups += present[h];
+      waiting += held[h] + spread[h];
+    end
+
+    // Two rows can be held, so with three groups waiting the third one's rows run where
+    // they come. They are counted whole on top of their own terms.
+    if (waiting > 2)
+      for (int h = 0; h < 32; h++) whole[h] = whole[h] || held[h] || spread[h];
+
+    held_chunks = 0;
+    held_rows = 0;
+    spread_rows = 0;
+    whole_rows = 0;
+    group_rows = 0;
+    whole_chunks = chunks;
+    run_chunks = chunks;
+    for (int h = 0; h < 32; h++) begin
+      if (held[h]) begin
+        if (held_chunks < 2) held_chunks = 2;
+        held_rows += rows[h];
+      end
+      if (spread[h]) begin
+        spread_rows += rows[h];
+        if (2 * ((row_blocks[h] + 15) / 16) > held_chunks) held_chunks = 2 * ((row_blocks[h] + 15) / 16);
+        if ((row_blocks[h] + 15) / 16 > run_chunks) run_chunks = (row_blocks[h] + 15) / 16;
+      end
+      if (whole[h]) begin
+        whole_rows += rows[h];
+        if ((row_blocks[h] + 15) / 16 > whole_chunks) whole_chunks = (row_blocks[h] + 15) / 16;
+      end
+      if (present[h]) group_rows += rows[h];
+    end
+    if (run_chunks > whole_chunks) whole_chunks = run_chunks;
+
+    // Chunk waits, each up to 160 passes for every three chunks short and 4 more. The two
+    // held rows count with all their chunks, and a position with a spread row's visit
+    // instead of a chain. Parked rows are left out, because the waiting position resumes
+    // them, which costs 2 passes a visit. Two positions can be a held row apart on either
+    // side of the mean, so held rows count up to 6 chunks short. At one height every leaf
+    // counts where the spare is under 3 chunks, since nothing bounds the drift of the
+    // parents' filler counts there.
+    spare = 16 - 1 - held_chunks;
+    for (int j = 1; j <= 3; j++) spare -= chunks - (j * leaf_blocks / 4) / 16;
+    deficit = 3 * run_chunks - 15 + held_chunks;
+    deficit_whole = 3 * whole_chunks - 15 + held_chunks;
+    passes = 0;
+    if (long_leaf && groups == 0 && spare < 3)
+      passes += (160 * ((3 * chunks - 15 + 2) / 3) + 4) * (longint'(1) << top);
+    if (held_rows != 0 && spare < 6) passes += (160 * ((6 - spare + 2) / 3) + 4) * held_rows;
+    if (deficit > 0) passes += 4 * (160 * ((deficit + 2) / 3) + 4) * spread_rows;
+    passes += 8 * spread_rows;
+    if (deficit_whole > 0) passes += (160 * ((deficit_whole + 2) / 3) + 4) * whole_rows;
+
+    // One height with long leaves keeps its stagger, so only the chunk waits count there
+    if (!long_leaf || groups != 0) begin
+      // Queue-0 stalls and the preparations above level 1
+      stalls = (longint'(1) << (top - 1)) - 4;
+      if (stalls < 0) stalls = 0;
+      one_position = !held[top - 1] && (!present[top - 1] || row_blocks[top - 1] <= leaf_blocks);
+      passes += (one_position ? 11 : 28) * stalls;
+      passes += (one_position ? 4 : 12) * ((longint'(1) << (top - 1)) - 1);
+
+      // Pool entries and row queues
+      passes += 20 * group_rows;
+      for (int h = 0; h < top - 1; h++)
+        if (present[h] && rows[h] > 8) passes += 12 * (rows[h] - 8);
+
+      // Held or spread rows that a stall's preparations reach before they have run
+      for (int h = 0; h < top - 1; h++) begin
+        if (!held[h] && !spread[h]) continue;
+        other = 0;
+        for (int g = 0; g < top; g++)
+          if (g != h && (held[g] || spread[g]) && row_blocks[g] > other) other = row_blocks[g];
+        run = 40 * (row_blocks[h] + other) + 34;
+        passes += 3 * ((run + 3) / 4) * rows[h];
+      end
+      if (held[top - 1]) begin
+        other = 0;
+        for (int g = 0; g < top - 1; g++)
+          if (held[g] && row_blocks[g] > other) other = row_blocks[g];
+        run = 40 * (row_blocks[top - 1] + other) + 34;
+        passes += 3 * ((run + 3) / 4) * stalls;
       end
-    end
-    chunks = (leaf_blocks + 15) / 16;
 
-    deduct_groups = (groups >= 2) ? (short_rows + long_rows + 9) / 10 : 0;
+      // Short leaves, where the loop can catch up with the row stream of one beat a cycle
+      if (!long_leaf) begin
+        leaf_time = (11 * leaf_beats + 80 + 39) / 40;
+        for (int h = 0; h < top; h++)
+          if (present[h])
+            passes += (3 * ((11 * group_beats[h] + 80 + 39) / 40) + 6 * leaf_time) * rows[h];
+      end
 
-    // Up to two rows of up to one chunk can be held, of one group or of two
-    held = (short_groups > 0) ? 2 : 0;
-    deficit = 3 * chunks - 15 + held;
-    deduct_long = (deficit > 0) ? 16 * ((deficit + 2) / 3) * long_rows : 0;
+      // Arming after each new-message pick
+      passes += arm_passes(leaf_blocks) * (longint'(1) << top) + 18 * spread_rows;
+      passes += held_rows + spread_rows;
+      for (int h = 0; h < top; h++)
+        if (present[h]) passes += arm_passes(row_blocks[h]) * rows[h];
+    end
 
-    // Chunks left over when a leaf starts: the three chains at a quarter stagger, the
-    // next leaf's first chunk and the held rows
-    spare = 16 - 1 - held;
-    for (int j = 1; j <= 3; j++) spare -= chunks - (j * leaf_blocks / 4) / 16;
-    deduct_spare = 0;
-    if (short_groups > 0 && spare < 3)
-      deduct_spare = 16 * ((3 - spare + 2) / 3) * short_rows;
-
-    least = 4 * (longint'(cycles) / 40) - deduct_groups - deduct_long - deduct_spare;
-    rate_terms = $sformatf("leaf %0d blocks, %0d groups, %0d short rows, %0d long rows",
-                           leaf_blocks, groups, short_rows, long_rows);
-    rate_terms = $sformatf("%s, deficit %0d, spare %0d, D_g %0d D_r %0d D_s %0d", rate_terms,
-                           deficit, spare, deduct_groups, deduct_long, deduct_spare);
+    deduction = (passes != 0) ? (passes + 9) / 10 + 3 : 0;
+    least = 4 * (longint'(cycles) / 40) - deduction;
+    rate_terms = $sformatf("leaf %0d blocks, held %0d spread %0d whole %0d rows, spare %0d",
+                           leaf_blocks, held_rows, spread_rows, whole_rows, spare);
+    rate_terms = $sformatf("%s, k %0d %0d, passes %0d, D %0d", rate_terms, deficit,
+                           deficit_whole, passes, deduction);
     return (least < 0) ? 0 : least;
   endfunction
 
@@ -1180,7 +1284,6 @@ module caribou_mtb_tb;
     rate_bound_last = -1;
     if (!rate_streams_free()) return;
     least = rate_bound(model.batch, cycles);
-    if (least < 0) return;
 
     // With +plain_bound the shapes are held to the bound without deductions, on batches
     // that reach it, to catch a loss of the filler balance. Other tests of the run keep it.
@@ -1477,7 +1580,7 @@ module caribou_mtb_tb;
     bit over;
 
     shape_names(names);
-    if (names.size() == 0 && plusarg_shape(b)) names.push_back("plusargs");
+    if (plusarg_shape(b)) names.push_back("plusargs");
     if (names.size() == 0) fail("no +shapes");
     foreach (names[n])
       if (names[n] != "plusargs" && !named_shape(names[n], b))
@@ -3202,7 +3305,7 @@ module caribou_mtb_tb;
     shape_names(names);
     total = 100_000;
     foreach (names[n]) if (named_shape(names[n], b)) total += 20 * spec_compressions(b);
-    if (names.size() == 0 && plusarg_shape(b)) total += 20 * spec_compressions(b);
+    if (plusarg_shape(b)) total += 20 * spec_compressions(b);
     return total;
   endfunction
 
