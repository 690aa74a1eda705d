diff --git a/rtl/caribou_mtb.v b/rtl/caribou_mtb.v
index 6bd7041..d97d29f 100644
--- a/rtl/caribou_mtb.v
+++ b/rtl/caribou_mtb.v
@@ -160,10 +160,6 @@ module caribou_mtb #(
     wire         pk_rows_done;
 
     wire         alloc_req;
-    wire         alloc_first;
-    wire [3:0]   alloc_owner;
-    wire         writing_valid;
-    wire [3:0]   writing_id;
     wire         alloc_gnt;
     wire [3:0]   alloc_chunk;
     wire         link_we;
@@ -212,10 +208,6 @@ module caribou_mtb #(
         .pk_error_code   (pk_error_code),
         .pk_rows_done    (pk_rows_done),
         .alloc_req       (alloc_req),
-        .alloc_first     (alloc_first),
-        .alloc_owner     (alloc_owner),
-        .writing_valid   (writing_valid),
-        .writing_id      (writing_id),
         .alloc_gnt       (alloc_gnt),
         .alloc_chunk     (alloc_chunk),
         .link_we         (link_we),
@@ -232,10 +224,6 @@ module caribou_mtb #(
         .rst_n         (core_rst_n),
         .clear         (batch_clear),
         .alloc_req     (alloc_req),
-        .alloc_first   (alloc_first),
-        .alloc_owner   (alloc_owner),
-        .writing_valid (writing_valid),
-        .writing_id    (writing_id),
         .alloc_gnt     (alloc_gnt),
         .alloc_chunk   (alloc_chunk),
         .link_we       (link_we),
diff --git a/rtl/mtb_block_buffer.v b/rtl/mtb_block_buffer.v
index ea3e079..82a2905 100644
--- a/rtl/mtb_block_buffer.v
+++ b/rtl/mtb_block_buffer.v
@@ -1,18 +1,13 @@
 // Message block buffer: 256 blocks of 512 bits in 16 chunks, which the packer
 // takes and links per message and the scheduler frees once their last block has
-// been read. A message is named by its first chunk, so a chunk is not given out as
-// a first chunk again while any chunk of the message of that name is still held.
-// The four macros share one address and one port, and a read always wins it.
+// been read. Any free chunk can start or continue a message. The four macros
+// share one address and one port, and a read always wins it.
 module mtb_block_buffer (
     input  wire         clk,
     input  wire         rst_n,
     input  wire         clear,
 
     input  wire         alloc_req,
-    input  wire         alloc_first,
-    input  wire [3:0]   alloc_owner,
-    input  wire         writing_valid,
-    input  wire [3:0]   writing_id,
     output wire         alloc_gnt,
     output reg  [3:0]   alloc_chunk,
 
@@ -37,49 +32,20 @@ module mtb_block_buffer (
 
     reg [15:0] chunk_free;
     reg [3:0]  next_chunk [0:15];
-    reg [3:0]  owner [0:15];
-    reg [15:0] name_held;
 
     integer i;
 
-    // Names still in use, one cycle late, which only delays a reuse
-    reg [15:0] held;
-
-    always @(*) begin
-        held = 16'd0;
-        for (i = 0; i < 16; i = i + 1) begin
-            if (!chunk_free[i]) begin
-                held[owner[i]] = 1'b1;
-            end
-        end
-    end
-
-    always @(posedge clk) begin
-        if (!rst_n || clear) begin
-            name_held <= 16'd0;
-        end else begin
-            name_held <= held;
-        end
-    end
-
-    // Lowest free chunk that may be taken. A message continues preferably in a
-    // chunk whose name is held anyway, to keep the other free chunks for the
-    // first chunks of later messages.
-    wire [15:0] writing_name = writing_valid ? (16'd1 << writing_id) : 16'd0;
-    wire [15:0] nameless = chunk_free & ~name_held & ~writing_name;
-    wire [15:0] named = chunk_free & ~nameless;
-    wire [15:0] candidates = alloc_first ? nameless : ((named != 16'd0) ? named : chunk_free);
-
+    // Lowest free chunk
     always @(*) begin
         alloc_chunk = 4'd0;
         for (i = 15; i >= 0; i = i - 1) begin
-            if (candidates[i]) begin
+            if (chunk_free[i]) begin
                 alloc_chunk = i[3:0];
             end
         end
     end
 
-    assign alloc_gnt = |candidates;
+    assign alloc_gnt = |chunk_free;
 
     wire take = alloc_req && alloc_gnt;
 
@@ -90,7 +56,6 @@ module mtb_block_buffer (
         end else begin
             if (take) begin
                 chunk_free[alloc_chunk] <= 1'b0;
-                owner[alloc_chunk] <= alloc_first ? alloc_chunk : alloc_owner;
             end
             if (free_req) begin
                 chunk_free[free_chunk] <= 1'b1;
diff --git a/rtl/mtb_row_packer.v b/rtl/mtb_row_packer.v
index a65cfad..1717541 100644
--- a/rtl/mtb_row_packer.v
+++ b/rtl/mtb_row_packer.v
@@ -40,10 +40,6 @@ module mtb_row_packer (
     output reg          pk_rows_done,
 
     output wire         alloc_req,
-    output wire         alloc_first,
-    output wire [3:0]   alloc_owner,
-    output reg          writing_valid,
-    output wire [3:0]   writing_id,
     input  wire         alloc_gnt,
     input  wire [3:0]   alloc_chunk,
     output wire         link_we,
@@ -308,7 +304,20 @@ module mtb_row_packer (
 
     wire [2:0]  cur_kind = pos_kind[seq_pos];
     wire        cur_tall = cur_kind == TALL;
-    wire [23:0] cur_row = cur_tall ? seq_row : group_row[cur_kind];
+
+    // Row of the current shorter group, read with constant indexes only
+    reg  [23:0] cur_group_row;
+
+    always @(*) begin
+        cur_group_row = group_row[0];
+        for (i = 1; i < 7; i = i + 1) begin
+            if (cur_kind == i[2:0]) begin
+                cur_group_row = group_row[i];
+            end
+        end
+    end
+
+    wire [23:0] cur_row = cur_tall ? seq_row : cur_group_row;
     wire [26:0] expected_user = {pos_matrix[seq_pos], cur_row};
     wire        row_end = words_left <= 9'd8;
     wire [3:0]  beat_words = row_end ? words_left[3:0] : 4'd8;
@@ -509,7 +518,7 @@ module mtb_row_packer (
                 if (row_end) begin
                     row_first <= 1'b1;
                     if (pos_last[seq_pos] && !cur_tall) begin
-                        group_row[cur_kind] <= group_row[cur_kind] + 24'd1;
+                        group_row[cur_kind] <= cur_group_row + 24'd1;
                     end
                     if (leaf_done) begin
                         seq_pos <= 3'd0;
@@ -568,9 +577,6 @@ module mtb_row_packer (
     assign wr_addr = {write_chunk, write_offset};
     assign wr_data = fifo_data[fifo_rd];
     assign alloc_req = need_chunk && wr_gnt;
-    assign alloc_first = head_first;
-    assign alloc_owner = current_message;
-    assign writing_id = current_message;
     assign link_we = need_chunk && !head_first && wr_gnt;
     assign link_from = chunk;
     assign link_to = alloc_chunk;
@@ -580,7 +586,6 @@ module mtb_row_packer (
             chunk <= 4'd0;
             chunk_offset <= 4'd0;
             current_message <= 4'd0;
-            writing_valid <= 1'b0;
             blk_written <= 1'b0;
             blk_msg <= 4'd0;
             msg_start <= 1'b0;
@@ -599,7 +604,6 @@ module mtb_row_packer (
                 blk_msg <= head_first ? alloc_chunk : current_message;
                 if (head_first) begin
                     current_message <= alloc_chunk;
-                    writing_valid <= 1'b1;
                     msg_id <= alloc_chunk;
                     msg_group_row <= head_kind != TALL;
                     msg_group <= (head_kind == TALL) ? 3'd0 : head_kind;
diff --git a/rtl/mtb_scheduler.v b/rtl/mtb_scheduler.v
index e957635..a7a090e 100644
--- a/rtl/mtb_scheduler.v
+++ b/rtl/mtb_scheduler.v
@@ -1,9 +1,11 @@
 // Scheduler of the compression loop. Every cycle we decide what enters the
 // loop four cycles later in the slot now entering stage 1: the slot's own next
-// block or group block, a prepared parent, a parked chain or the next new
-// message. Messages, slots, context entries, level-queue entries and output
-// credits are tracked in tables here, and every resource a job needs is taken
-// before the job is issued, so a finished slot always has somewhere to go.
+// block or group block, a prepared parent, a parked chain, a new message or the
+// group row held aside. Long leaves keep their stagger because each slot
+// position takes an equal share of the parents and rows. Messages, slots,
+// context entries, level-queue entries and output credits are tracked in tables
+// here, and every resource a job needs is taken before the job is issued, so a
+// finished slot always has somewhere to go.
 module mtb_scheduler #(
     parameter CTX_ENTRIES = 8
 ) (
@@ -275,6 +277,22 @@ module mtb_scheduler #(
 
     reg [4:0] credit_count;
 
+    // Group rows held aside, and the share of filler per slot position
+    localparam HELD_ROWS = 2;
+    reg [HELD_ROWS-1:0] held_valid;
+    reg [3:0]           held_msg [0:HELD_ROWS-1];
+    reg [HELD_ROWS-1:0] held_last;
+    reg [HELD_ROWS-1:0] held_unarmed;
+    reg [HELD_ROWS-1:0] held_starve;
+    reg                 held_alloc;
+    reg        slot_behind;
+    reg        parent_urgent;
+
+    // Pace of new messages, and the rate window
+    reg [10:0] pace_count;
+    reg        window_on;
+    reg        leaf_long;
+
     // Parents
     reg [23:0] level_next [1:24];
     reg [24:1] level_ready;
@@ -325,8 +343,11 @@ module mtb_scheduler #(
     reg [3:0]  prep_right;
     reg        row_wait;
 
-    reg [4:0] ready_level;
-    reg       any_ready;
+    reg [4:0]  ready_level;
+    reg        any_ready;
+    reg [23:0] ready_index;
+    reg        ready_group;
+    reg [2:0]  ready_g;
 
     always @(*) begin : find_ready
         integer level;
@@ -340,6 +361,21 @@ module mtb_scheduler #(
         end
     end
 
+    // State of the ready level, an AND-OR select over the 24 levels
+    always @(*) begin : select_ready
+        integer level;
+        ready_index = 24'd0;
+        ready_group = 1'b0;
+        ready_g = 3'd0;
+        for (level = 1; level <= 24; level = level + 1) begin
+            if (ready_level == level[4:0]) begin
+                ready_index = ready_index | level_next[level];
+                ready_group = ready_group | level_group_at[level];
+                ready_g = ready_g | level_group[level];
+            end
+        end
+    end
+
     // The lowest ready level is registered. A preparation keeps the engine
     // busy for at least three cycles, so the register is fresh again by the
     // time the next one can start.
@@ -356,14 +392,23 @@ module mtb_scheduler #(
             next_ready <= any_ready;
         end
         next_level <= ready_level;
-        next_index <= level_next[ready_level];
-        next_group <= level_group_at[ready_level];
-        next_g <= level_group[ready_level];
+        next_index <= ready_index;
+        next_group <= ready_group;
+        next_g <= ready_g;
     end
 
     wire        prep_idle = !prep_busy && !parent_valid;
     wire        prep_entries = free_seen >= 2'd2;
-    wire        prep_start = run && prep_idle && !row_wait && next_ready && credit_ok && prep_entries;
+
+    // A held row gives its context entry back and takes one again when a slot
+    // position claims it. Preparation and arming stand aside in the cycle of a
+    // claim and in the next, so the entry found free at the pick is still free
+    // when it is taken a cycle later.
+    wire [HELD_ROWS-1:0] held_claims = held_valid & held_unarmed
+                                     & ({HELD_ROWS{slot_behind}} | held_starve | {{(HELD_ROWS-1){1'b0}}, parent_urgent});
+    wire        held_claim = held_claims != {HELD_ROWS{1'b0}};
+    wire        prep_start = run && prep_idle && !row_wait && next_ready && credit_ok && prep_entries
+                          && !held_claim && !held_alloc;
 
     // A ready parent short of entries holds back new chains, which would
     // otherwise take every entry that the loop returns.
@@ -507,7 +552,9 @@ module mtb_scheduler #(
     reg [3:0] new0_msg;
     reg       new0_last;
     reg       new0_long;
-    reg       new0_heavy;
+    reg       new0_row;
+    reg       new0_fits;
+    reg [3:0] new0_entry;
     reg       new1_ok;
     reg [3:0] new1_msg;
     reg       new1_last;
@@ -524,7 +571,9 @@ module mtb_scheduler #(
         new0_msg <= head0;
         new0_last <= msg_count[head0] == 8'd1;
         new0_long <= msg_count[head0] > 8'd16;
-        new0_heavy <= msg_count[head0] > 8'd3;
+        new0_row <= msg_row[head0];
+        new0_fits <= ({msg_count[head0], 5'd0} + {2'd0, msg_count[head0], 3'd0}) < {2'd0, pace_count};
+        new0_entry <= msg_entry[head0];
         new1_msg <= head1;
         new1_last <= msg_count[head1] == 8'd1;
         new1_long <= msg_count[head1] > 8'd16;
@@ -592,12 +641,17 @@ module mtb_scheduler #(
 
     reg [2:0]  pick_prev;
     reg        pass_prev;
-    reg        held_valid;
-    reg [3:0]  held_msg;
-    reg        held_last;
-    reg [10:0] pace_count;
-    reg        parent_urgent;
-    reg        window_on;
+
+    reg        d1_write;
+    reg [2:0]  d1_pick;
+    reg [3:0]  d1_msg;
+    reg        d1_last;
+    reg        d1_group;
+    reg [3:0]  d1_left;
+    reg [3:0]  d1_right;
+    reg [3:0]  d1_row;
+    reg [4:0]  d1_queue;
+    reg [23:0] d1_index;
 
     wire       finishing = s1_in_valid && (s1_in_round == 4'd10);
     wire       slot_open = !s1_in_valid || finishing;
@@ -605,17 +659,64 @@ module mtb_scheduler #(
     wire       group_more = finishing && (slot_kind_now == JOB_GROUP_FIRST);
     wire       resume_ok = resume_valid && (pick_prev != PICK_RESUME);
     wire       new_popped = pick_prev == PICK_NEW;
-    // Group row passed by a leaf
-    // Once the loop is full, a group row of more than three blocks that is
-    // next in stream order is set aside for the leaf behind it. The held row
-    // then takes a slot that finds no leaf, like a parent, instead of delaying
-    // the next leaf by up to 640 cycles and with it the stagger of the chains.
-    // The pick pointer moves past both messages, and the cycle after a pass
-    // picks no new message, because the head registers are two messages late.
-    wire       new_pass = window_on && !new_popped && !pass_prev && !held_valid
-                       && new0_ok && new1_ok && !new0_long && new0_heavy && new1_long;
-    wire       new_due = !new_popped && ((pace_count == 11'd0) || (window_on && new0_ok && (new0_long || new_pass)));
+
+    // Group row held aside
+    // Once the loop is full and the leaves are longer than one chunk, a group
+    // row of up to one chunk that is next in stream order is held aside, so
+    // that it goes to a slot position that is short of filler instead of to
+    // whichever slot ends next. A row with a leaf due right behind it is
+    // passed by that leaf in the same pick, otherwise it is set aside in a
+    // cycle in which no slot is open. The pick pointer moves past it, and the
+    // next cycle picks no new message, because the head registers are then a
+    // message late. Two rows can be held, so that a batch with two shorter
+    // groups can hold a row of each, and the older pickable one goes first.
+    wire       held_room = !held_valid[HELD_ROWS-1];
+    wire       new_pass = window_on && !new_popped && !pass_prev && held_room
+                       && new0_ok && new1_ok && !new0_long && new0_row && new1_long && !slot_behind;
+
+    // A long message is due in the window unless its slot position is short of
+    // filler. While the loop fills, a group row that is not due yet still goes
+    // if it ends before the next message is due, so that the four slots first
+    // become busy with four leaves.
+    wire       new_due = !new_popped && ((window_on && (new0_long || new_pass)) ? !slot_behind
+                                         : ((pace_count == 11'd0) || (!window_on && leaf_long && new0_row && new0_fits)));
     wire       new_ok = (new_popped ? new1_ok : new0_ok) && !pass_prev && (window_on || new_due);
+    wire [HELD_ROWS-1:0] held_oks = held_valid & (~held_unarmed
+                                    | (held_claims & {HELD_ROWS{(ctx_free != {POOL{1'b0}}) && !held_alloc}}));
+    wire       held_ok = held_oks != {HELD_ROWS{1'b0}};
+
+    // Lowest pickable held row, and the first free place
+    reg [HELD_ROWS-1:0] held_sel;
+    reg [3:0]           held_sel_msg;
+    reg                 held_sel_last;
+    reg                 held_sel_unarmed;
+    reg [HELD_ROWS-1:0] held_into;
+
+    always @(*) begin : held_select
+        integer e;
+        held_sel = {HELD_ROWS{1'b0}};
+        held_sel_msg = 4'd0;
+        held_sel_last = 1'b0;
+        held_sel_unarmed = 1'b0;
+        held_into = {HELD_ROWS{1'b0}};
+        for (e = HELD_ROWS - 1; e >= 0; e = e - 1) begin
+            if (held_oks[e]) begin
+                held_sel = {HELD_ROWS{1'b0}};
+                held_sel[e] = 1'b1;
+            end
+            if (!held_valid[e]) begin
+                held_into = {HELD_ROWS{1'b0}};
+                held_into[e] = 1'b1;
+            end
+        end
+        for (e = 0; e < HELD_ROWS; e = e + 1) begin
+            if (held_sel[e]) begin
+                held_sel_msg = held_sel_msg | held_msg[e];
+                held_sel_last = held_sel_last | held_last[e];
+                held_sel_unarmed = held_sel_unarmed | held_unarmed[e];
+            end
+        end
+    end
 
     reg [2:0] pick;
 
@@ -630,12 +731,14 @@ module mtb_scheduler #(
             pick = PICK_PARENT;
         end else if (resume_ok) begin
             pick = PICK_RESUME;
-        end else if (new_ok) begin
+        end else if (new_ok && new_due) begin
             pick = PICK_NEW;
-        end else if (held_valid) begin
+        end else if (held_ok) begin
             pick = PICK_HELD;
         end else if (parent_valid) begin
             pick = PICK_PARENT;
+        end else if (new_ok) begin
+            pick = PICK_NEW;
         end else begin
             pick = PICK_NONE;
         end
@@ -643,6 +746,9 @@ module mtb_scheduler #(
 
     wire park = run && chain_more && !cont_ok;
     wire pick_message = (pick == PICK_CONT) || (pick == PICK_RESUME) || (pick == PICK_NEW) || (pick == PICK_HELD);
+    wire row_set_aside = window_on && leaf_long && !new_popped && !pass_prev && held_room
+                      && new0_ok && !new0_long && new0_row && !slot_open;
+    wire row_hold = ((pick == PICK_NEW) && new_pass) || row_set_aside;
 
     reg [3:0] pick_msg;
     reg [7:0] pick_addr;
@@ -661,9 +767,9 @@ module mtb_scheduler #(
                 pick_last = resume_last;
             end
             PICK_HELD: begin
-                pick_msg = held_msg;
-                pick_addr = {msg_chunk[held_msg], 4'd0};
-                pick_last = held_last;
+                pick_msg = held_sel_msg;
+                pick_addr = {msg_chunk[held_sel_msg], 4'd0};
+                pick_last = held_sel_last;
             end
             default: begin
                 pick_msg = (new_popped || new_pass) ? new1_msg : new0_msg;
@@ -673,16 +779,14 @@ module mtb_scheduler #(
         endcase
     end
 
-    // Chain stagger
+    // Pace of new messages
     // A new message is due ten cycles per block after the longest message
     // started before it, so that four long chains end a quarter of a chain
     // apart. Chains that end together stall, because the buffer cannot hold
-    // the next message of each. Until all four slots have been busy a
-    // message waits until it is due. After that a message of more than one
-    // chunk is always due, so a chain that ends hands its slot straight to
-    // the next leaf and the stagger is kept, and parents fill only the slots
-    // that find no leaf in the buffer. A shorter message never waits either,
-    // but a parent takes the slot first while the message would be early.
+    // the next message of each. Until all four slots have been busy a message
+    // waits until it is due. After that a shorter message never waits for a
+    // slot that nothing else takes, but a parent or the held row goes first
+    // while the message would be early.
     wire [10:0] pace_message = {msg_count[d1_msg], 3'd0} + {2'd0, msg_count[d1_msg], 1'b0};
     wire [10:0] pace_left = (pace_count != 11'd0) ? pace_count - 11'd1 : 11'd0;
 
@@ -696,44 +800,70 @@ module mtb_scheduler #(
         end
     end
 
-    // Decision register
-    reg        d1_write;
-    reg [2:0]  d1_pick;
-    reg [3:0]  d1_msg;
-    reg        d1_last;
-    reg        d1_group;
-    reg [3:0]  d1_left;
-    reg [3:0]  d1_right;
-    reg [3:0]  d1_row;
-    reg [4:0]  d1_queue;
-    reg [23:0] d1_index;
+    // Filler per slot position
+    // In the window a slot position runs a long leaf, some filler (parents,
+    // group blocks, rows and short leaves) and its next leaf, so its leaf
+    // starts move by the filler it takes. The positions keep their stagger
+    // only if each takes the same share. We count the filler compressions of
+    // each position, and one whose count is below the mean prefers filler to
+    // the next long leaf. All four counts drop together once each is above
+    // one, and a count stops at 63. A pick is counted two cycles after it is
+    // made, to keep the message length off the counters' input path.
+    reg  [5:0] filler_count [0:3];
+    reg        filler_all;
+    reg        filler_take;
+    reg  [1:0] filler_slot;
+
+    wire [1:0] d1_slot = phase - 2'd1;
+    wire       d1_short = msg_count[d1_msg] <= 8'd16;
+    wire       d1_filler = (d1_pick == PICK_PARENT) || (d1_pick == PICK_GROUP)
+                        || (((d1_pick == PICK_CONT) || (d1_pick == PICK_RESUME) || (d1_pick == PICK_NEW)) && d1_short);
+    wire [7:0] filler_sum = {2'd0, filler_count[0]} + {2'd0, filler_count[1]}
+                          + {2'd0, filler_count[2]} + {2'd0, filler_count[3]};
+
+    always @(posedge clk) begin : filler_update
+        integer i;
+        if (table_clear || !window_on) begin
+            for (i = 0; i < 4; i = i + 1) begin
+                filler_count[i] <= 6'd0;
+            end
+            filler_all <= 1'b0;
+            filler_take <= 1'b0;
+            slot_behind <= 1'b0;
+        end else begin
+            filler_take <= d1_filler;
+            for (i = 0; i < 4; i = i + 1) begin
+                filler_count[i] <= filler_count[i]
+                                 + {5'd0, filler_take && (filler_slot == i[1:0]) && (filler_count[i] != 6'd63)}
+                                 - {5'd0, filler_all};
+            end
+            filler_all <= (filler_count[0] > 6'd1) && (filler_count[1] > 6'd1)
+                       && (filler_count[2] > 6'd1) && (filler_count[3] > 6'd1);
+            slot_behind <= {filler_count[next_slot], 2'd0} < filler_sum;
+        end
+        filler_slot <= d1_slot;
+    end
 
+    // Decision register
     always @(posedge clk) begin
         if (table_clear) begin
             pick_prev <= PICK_NONE;
             pass_prev <= 1'b0;
-            held_valid <= 1'b0;
+            held_alloc <= 1'b0;
             d1_write <= 1'b0;
             d1_pick <= PICK_NONE;
             rd_req <= 1'b0;
             issue_free <= 1'b0;
         end else begin
             pick_prev <= pick;
-            pass_prev <= (pick == PICK_NEW) && new_pass;
-            if ((pick == PICK_NEW) && new_pass) begin
-                held_valid <= 1'b1;
-            end else if (pick == PICK_HELD) begin
-                held_valid <= 1'b0;
-            end
+            pass_prev <= row_hold;
+            held_alloc <= (pick == PICK_HELD) && held_sel_unarmed;
+
             d1_write <= run && slot_open;
             d1_pick <= (pick == PICK_HELD) ? PICK_NEW : pick;
             rd_req <= pick_message;
             issue_free <= pick_message && pick_last;
         end
-        if ((pick == PICK_NEW) && new_pass) begin
-            held_msg <= new0_msg;
-            held_last <= new0_last;
-        end
         rd_addr <= pick_addr;
         issue_free_chunk <= pick_addr[7:4];
         d1_msg <= pick_msg;
@@ -755,13 +885,62 @@ module mtb_scheduler #(
         end
     end
 
+    // Held rows
+    // A row is added behind the last one held. A picked row leaves, and the
+    // rows behind it move up by one. A held row of more than one block has no
+    // context entry. A slot position short of filler claims it, and so does
+    // any position once a pass has found nothing else to do. While the next
+    // message waits for a queue entry, which may wait for a held row's digest,
+    // only the oldest row is claimed, because the parent that frees the queue
+    // entry needs two free entries.
+    always @(posedge clk) begin : held_update
+        integer e;
+        reg [HELD_ROWS-1:0] starve;
+        reg [HELD_ROWS-1:0] below;
+        starve = held_valid & held_unarmed & (held_starve | {HELD_ROWS{run && slot_open && (pick == PICK_NONE)}});
+        below = {HELD_ROWS{1'b0}};
+        for (e = 1; e < HELD_ROWS; e = e + 1) begin
+            below[e] = below[e-1] | held_sel[e-1];
+        end
+        if (table_clear) begin
+            held_valid <= {HELD_ROWS{1'b0}};
+            held_starve <= {HELD_ROWS{1'b0}};
+            held_unarmed <= {HELD_ROWS{1'b0}};
+        end else if (row_hold) begin
+            held_valid <= held_valid | held_into;
+            held_starve <= starve & ~held_into;
+        end else if (pick == PICK_HELD) begin
+            for (e = 0; e < HELD_ROWS; e = e + 1) begin
+                if (below[e] || held_sel[e]) begin
+                    held_valid[e] <= (e < HELD_ROWS - 1) ? held_valid[(e + 1) % HELD_ROWS] : 1'b0;
+                    held_starve[e] <= (e < HELD_ROWS - 1) ? starve[(e + 1) % HELD_ROWS] : 1'b0;
+                    held_msg[e] <= held_msg[(e + 1) % HELD_ROWS];
+                    held_last[e] <= held_last[(e + 1) % HELD_ROWS];
+                    held_unarmed[e] <= held_unarmed[(e + 1) % HELD_ROWS];
+                end else begin
+                    held_starve[e] <= starve[e];
+                end
+            end
+        end else begin
+            held_starve <= starve;
+        end
+        for (e = 0; e < HELD_ROWS; e = e + 1) begin
+            if (row_hold && held_into[e]) begin
+                held_msg[e] <= new0_msg;
+                held_last[e] <= new0_last;
+                held_unarmed[e] <= !new0_last;
+            end
+        end
+    end
+
     // -------------------------------------------------------------------------
     // Issue record, built in the cycle after the decision
     // -------------------------------------------------------------------------
 
     wire [13:0] block_end = {msg_issued[d1_msg], 6'd0};
     wire [13:0] message_t = (block_end < msg_length[d1_msg]) ? block_end : msg_length[d1_msg];
-    wire        message_scratch = msg_entry[d1_msg] == SCRATCH;
+    wire [3:0]  d1_entry = held_alloc ? alloc0 : msg_entry[d1_msg];
+    wire        message_scratch = d1_entry == SCRATCH;
 
     reg        b_valid;
     reg        b_cont;
@@ -817,8 +996,8 @@ module mtb_scheduler #(
                 b_block = 1'b1;
                 b_t = {2'd0, message_t};
                 b_final = d1_last;
-                b_entry = msg_entry[d1_msg];
-                b_r0 = msg_entry[d1_msg];
+                b_entry = d1_entry;
+                b_r0 = d1_entry;
                 b_leaf = !msg_row[d1_msg];
                 b_kind = JOB_CHAIN;
                 b_queue = msg_row[d1_msg] ? 5'd25 + {2'd0, msg_grp[d1_msg]} : 5'd0;
@@ -1031,13 +1210,24 @@ module mtb_scheduler #(
     reg       arm_queue_free;
     reg       arm_chain;
 
+    wire       arm_entry_ok = !arm_chain || ((free_seen != 2'd0) && (!prep_waiting || (armed_count == 5'd0)));
+    wire       arm_fire = run
+                       && !prep_start
+                       && !held_claim
+                       && !held_alloc
+                       && arm_valid
+                       && !arm_fired
+                       && arm_queue_free
+                       && (!arm_leaf || credit_ok)
+                       && arm_entry_ok;
+
     always @(posedge clk) begin
         if (table_clear) begin
             arm_valid <= 1'b0;
             arm_fired <= 1'b0;
             parent_urgent <= 1'b0;
         end else begin
-            arm_valid <= (order_arm != order_tail) && (armed_count + {4'd0, held_valid} < 5'd2);
+            arm_valid <= (order_arm != order_tail) && (armed_count + {4'd0, held_valid[0]} < 5'd2);
             arm_fired <= arm_fire;
             // The next message waits for a queue entry that a parent frees
             parent_urgent <= arm_valid && !arm_queue_free;
@@ -1049,15 +1239,6 @@ module mtb_scheduler #(
         arm_chain <= msg_count[arm_next] != 8'd1;
     end
 
-    wire       arm_entry_ok = !arm_chain || ((free_seen != 2'd0) && (!prep_waiting || (armed_count == 5'd0)));
-    wire       arm_fire = run
-                       && !prep_start
-                       && arm_valid
-                       && !arm_fired
-                       && arm_queue_free
-                       && (!arm_leaf || credit_ok)
-                       && arm_entry_ok;
-
     // -------------------------------------------------------------------------
     // Message table updates
     // -------------------------------------------------------------------------
@@ -1085,11 +1266,15 @@ module mtb_scheduler #(
             order_recv <= 5'd0;
             order_arm <= 5'd0;
             order_pick <= 5'd0;
+            leaf_long <= 1'b0;
         end else begin
             if (msg_start) begin
                 order[order_tail[3:0]] <= new_entry;
                 order_tail <= order_tail + 5'd1;
             end
+            if (msg_start && !msg_group_row && (msg_blocks > 8'd16)) begin
+                leaf_long <= 1'b1;
+            end
             if (blk_written && recv_written == recv_count) begin
                 order_recv <= order_recv + 5'd1;
             end
@@ -1098,6 +1283,8 @@ module mtb_scheduler #(
             end
             if (pick == PICK_NEW) begin
                 order_pick <= order_pick + (new_pass ? 5'd2 : 5'd1);
+            end else if (row_set_aside) begin
+                order_pick <= order_pick + 5'd1;
             end
 
             for (i = 0; i < 16; i = i + 1) begin
@@ -1121,6 +1308,9 @@ module mtb_scheduler #(
                 if (arm_fire && arm_msg == i[3:0]) begin
                     msg_entry[i] <= arm_chain ? alloc0 : SCRATCH;
                 end
+                if (held_alloc && d1_msg == i[3:0]) begin
+                    msg_entry[i] <= alloc0;
+                end
                 if (pick_message && pick_msg == i[3:0]) begin
                     msg_issued[i] <= msg_issued[i] + 8'd1;
                     msg_parked[i] <= 1'b0;
@@ -1183,6 +1373,12 @@ module mtb_scheduler #(
                 if (arm_fire && arm_chain && alloc0 == i[3:0]) begin
                     ctx_free[i] <= 1'b0;
                 end
+                if (held_alloc && alloc0 == i[3:0]) begin
+                    ctx_free[i] <= 1'b0;
+                end
+                if (row_hold && !new0_last && new0_entry == i[3:0]) begin
+                    ctx_free[i] <= 1'b1;
+                end
                 if (issue_load && d3_release1 && ctx_ra1 == i[3:0]) begin
                     ctx_free[i] <= 1'b1;
                 end
diff --git a/tb/caribou_mtb_tb.sv b/tb/caribou_mtb_tb.sv
index f9c660a..7067cfe 100644
--- a/tb/caribou_mtb_tb.sv
+++ b/tb/caribou_mtb_tb.sv
@@ -1084,31 +1084,120 @@ module caribou_mtb_tb;
     end
   endtask
 
-  function automatic bit rate_bound_shape(batch_t b);
-    int columns;
-    columns = 0;
-    for (int m = 0; m < b.matrices; m++) begin
-      if (b.log2_height[m] != b.log2_height[0]) return 1'b0;
-      columns += b.columns[m];
+  // Rate bound: the least COMPRESSIONS for a window of CYCLES in a batch fed and drained
+  // without a gap, or -1 for a batch whose leaves fit in one chunk (1,024 bytes). Three
+  // deductions come off 4 floor(CYCLES / 40):
+  //   D_g, stalls on the context pool, one pass per ten group rows with two or more groups
+  //   D_r, a wait for a free chunk after each group row longer than one chunk
+  //   D_s, a wait after each held row when the held rows leave fewer than three spare chunks
+  // The terms are kept in rate_terms for the check line.
+  string rate_terms;
+
+  function automatic longint rate_bound(batch_t b, bit [31:0] cycles);
+    int top;
+    longint group_columns[32];
+    longint leaf_blocks;
+    longint chunks;
+    int groups;
+    int short_groups;
+    int held;
+    longint short_rows;
+    longint long_rows;
+    longint row_blocks;
+    longint deficit;
+    longint spare;
+    longint deduct_groups;
+    longint deduct_long;
+    longint deduct_spare;
+    longint least;
+
+    top = 0;
+    for (int m = 0; m < b.matrices; m++) if (b.log2_height[m] > top) top = b.log2_height[m];
+    leaf_blocks = 0;
+    for (int h = 0; h < 32; h++) group_columns[h] = 0;
+    for (int m = 0; m < b.matrices; m++)
+      if (b.log2_height[m] == top) leaf_blocks += b.columns[m];
+      else group_columns[b.log2_height[m]] += b.columns[m];
+    leaf_blocks = (leaf_blocks + 15) / 16;
+    rate_terms = "";
+    if (leaf_blocks <= 16) return -1;
+
+    // Groups by row length
+    groups = 0;
+    short_groups = 0;
+    short_rows = 0;
+    long_rows = 0;
+    for (int h = 0; h < top; h++) begin
+      if (group_columns[h] == 0) continue;
+      row_blocks = (group_columns[h] + 15) / 16;
+      groups++;
+      if (row_blocks <= 16) begin
+        short_groups++;
+        short_rows += longint'(1) << h;
+      end else begin
+        long_rows += longint'(1) << h;
+      end
     end
-    return columns > 256;
+    chunks = (leaf_blocks + 15) / 16;
+
+    deduct_groups = (groups >= 2) ? (short_rows + long_rows + 9) / 10 : 0;
+
+    // Up to two rows of up to one chunk can be held, of one group or of two
+    held = (short_groups > 0) ? 2 : 0;
+    deficit = 3 * chunks - 15 + held;
+    deduct_long = (deficit > 0) ? 16 * ((deficit + 2) / 3) * long_rows : 0;
+
+    // Chunks left over when a leaf starts: the three chains at a quarter stagger, the
+    // next leaf's first chunk and the held rows
+    spare = 16 - 1 - held;
+    for (int j = 1; j <= 3; j++) spare -= chunks - (j * leaf_blocks / 4) / 16;
+    deduct_spare = 0;
+    if (short_groups > 0 && spare < 3)
+      deduct_spare = 16 * ((3 - spare + 2) / 3) * short_rows;
+
+    least = 4 * (longint'(cycles) / 40) - deduct_groups - deduct_long - deduct_spare;
+    rate_terms = $sformatf("leaf %0d blocks, %0d groups, %0d short rows, %0d long rows",
+                           leaf_blocks, groups, short_rows, long_rows);
+    rate_terms = $sformatf("%s, deficit %0d, spare %0d, D_g %0d D_r %0d D_s %0d", rate_terms,
+                           deficit, spare, deduct_groups, deduct_long, deduct_spare);
+    return (least < 0) ? 0 : least;
   endfunction
 
-  function automatic bit rate_bound_applies();
-    return rate_bound_shape(model.batch) && rate_start_time >= 0 &&
-           row_gap_time < rate_start_time && ready_gap_time < rate_start_time;
+  function automatic bit rate_streams_free();
+    return rate_start_time >= 0 && row_gap_time < rate_start_time &&
+           ready_gap_time < rate_start_time;
   endfunction
 
+  // The shape runs print their figure first and fail on a miss afterwards
+  bit rate_miss_deferred = 1'b0;
+  bit rate_plain = 1'b0;
+  string rate_miss = "";
+  longint rate_bound_last;
+
   task automatic check_rate_bound(bit [31:0] cycles, bit [31:0] compressions);
-    longint bound;
-    if (!rate_bound_applies()) return;
-    bound = 4 * (longint'(cycles) / 40);
+    longint least;
+    string text;
+    rate_bound_last = -1;
+    if (!rate_streams_free()) return;
+    least = rate_bound(model.batch, cycles);
+    if (least < 0) return;
+
+    // With +plain_bound the shapes are held to the bound without deductions, on batches
+    // that reach it, to catch a loss of the filler balance. Other tests of the run keep it.
+    if (rate_plain) begin
+      least = 4 * (longint'(cycles) / 40);
+      rate_terms = {rate_terms, ", held to the plain bound"};
+    end
+    rate_bound_last = least;
     rate_bound_checks++;
-    $display("batch %0s seed 0x%08h: CYCLES %0d COMPRESSIONS %0d, rate bound %0d",
-             batch_text(model.batch), model.batch.seed, cycles, compressions, bound);
-    if (longint'(compressions) < bound)
-      fail($sformatf("batch %0s seed 0x%08h: COMPRESSIONS %0d with CYCLES %0d, bound %0d",
-                     batch_text(model.batch), model.batch.seed, compressions, cycles, bound));
+    $display("batch %0s seed 0x%08h: CYCLES %0d COMPRESSIONS %0d, rate bound %0d (%0s)",
+             batch_text(model.batch), model.batch.seed, cycles, compressions, least, rate_terms);
+    if (longint'(compressions) >= least) return;
+    text = $sformatf("rate bound missed, batch %0s seed 0x%08h: COMPRESSIONS %0d with CYCLES %0d",
+                     batch_text(model.batch), model.batch.seed, compressions, cycles);
+    text = $sformatf("%s, bound %0d", text, least);
+    if (rate_miss_deferred) rate_miss = text;
+    else fail(text);
   endtask
 
   // A slot position starts one compression in 40 cycles at most, and the window lies
@@ -1311,6 +1400,130 @@ module caribou_mtb_tb;
     rate_figure("cycles_per_compression_oneblock");
   endtask
 
+  // Widest-row shapes, named as their figures are. 6_256x8 is eight matrices of 256 columns
+  // at LOG2_HEIGHT 6, and in 6_256x7_4_128 matrix 7 has 128 columns at LOG2_HEIGHT 4.
+  function automatic bit named_shape(string name, output batch_t b);
+    int numbers[5];
+    int count;
+    byte character;
+    string again;
+    numbers = '{0, 0, 0, 0, 0};
+    count = 0;
+    for (int k = 0; k < name.len(); k++) begin
+      character = name[k];
+      if (character < 48 || character > 57) continue;
+      if (k == 0 || name[k - 1] < 48 || name[k - 1] > 57) count++;
+      if (count > 5) return 1'b0;
+      numbers[count - 1] = 10 * numbers[count - 1] + int'(character) - 48;
+    end
+    if (!(count == 3 && numbers[2] == 8) && !(count == 5 && numbers[2] == 7)) return 1'b0;
+    again = $sformatf("%0d_%0dx%0d", numbers[0], numbers[1], numbers[2]);
+    if (count == 5) again = {again, $sformatf("_%0d_%0d", numbers[3], numbers[4])};
+    if (again != name) return 1'b0;
+    b = uniform_batch(8, numbers[0], numbers[1], seed);
+    if (count == 5) begin
+      b.log2_height[7] = numbers[3];
+      b.columns[7] = numbers[4];
+    end
+    return 1'b1;
+  endfunction
+
+  // Any shape, from +tall_log2 and +tall_columns for all eight matrices, +mK and +cK for the
+  // LOG2_HEIGHT and COLUMNS of matrix K, and +matrices
+  function automatic bit plusarg_shape(output batch_t b);
+    int tall_log2;
+    int tall_columns;
+    int matrices;
+    int log2_height;
+    int columns;
+    if (!$value$plusargs("tall_log2=%d", tall_log2)) return 1'b0;
+    if (!$value$plusargs("tall_columns=%d", tall_columns)) tall_columns = 256;
+    b = uniform_batch(8, tall_log2, tall_columns, seed);
+    for (int m = 0; m < 8; m++)
+      if ($value$plusargs($sformatf("m%0d=%%d", m), log2_height)) begin
+        if (!$value$plusargs($sformatf("c%0d=%%d", m), columns)) columns = 256;
+        b.log2_height[m] = log2_height;
+        b.columns[m] = columns;
+      end
+    if ($value$plusargs("matrices=%d", matrices)) b.matrices = matrices;
+    return 1'b1;
+  endfunction
+
+  // Names in +shapes, separated by commas
+  function automatic void shape_names(output string names[$]);
+    string list;
+    int first;
+    names.delete();
+    if (!$value$plusargs("shapes=%s", list)) return;
+    first = 0;
+    for (int k = 0; k <= list.len(); k++)
+      if (k == list.len() || list[k] == ",") begin
+        names.push_back(list.substr(first, k - 1));
+        first = k + 1;
+      end
+  endfunction
+
+  // Each shape prints its figure, and the run fails at its end if any shape missed the
+  // rate bound. With +listed_miss a miss is expected instead, and the run fails when every
+  // shape meets the bound, so that the listing is dropped once the design is fixed.
+  task automatic test_shape();
+    string names[$];
+    string label;
+    string missed;
+    batch_t b;
+    int checks;
+    bit [31:0] cycles;
+    bit [31:0] compressions;
+    bit over;
+
+    shape_names(names);
+    if (names.size() == 0 && plusarg_shape(b)) names.push_back("plusargs");
+    if (names.size() == 0) fail("no +shapes");
+    foreach (names[n])
+      if (names[n] != "plusargs" && !named_shape(names[n], b))
+        fail($sformatf("shape '%s' is not a widest-row shape", names[n]));
+
+    rate_miss_deferred = 1'b1;
+    rate_plain = $test$plusargs("plain_bound");
+    missed = "";
+    foreach (names[n]) begin
+      if (names[n] == "plusargs") void'(plusarg_shape(b));
+      else void'(named_shape(names[n], b));
+      label = names[n];
+      if (names[n] == "plusargs") void'($value$plusargs("shape_name=%s", label));
+      checks = rate_bound_checks;
+      rate_miss = "";
+      run_batch(b);
+      apb_read(REG_CYCLES, cycles);
+      apb_read(REG_COMPRESSIONS, compressions);
+      $display("CYCLES %0d COMPRESSIONS %0d of %0d in the batch", cycles, compressions,
+               model.compressions);
+      if (compressions == 0) fail($sformatf("COMPRESSIONS is 0 for shape %s", names[n]));
+
+      // Five places, so that a ratio just over 10.0 does not print as 10.000
+      $display("FIGURE cycles_per_compression_%s %0.5f", label,
+               window_ratio(cycles, compressions));
+      if (rate_bound_checks != checks + 1)
+        fail($sformatf("shape %s did not meet the conditions of the rate bound", names[n]));
+      // A shape from plusargs is held to its rate bound only
+      over = names[n] != "plusargs" && window_ratio(cycles, compressions) > 10.0;
+      if (over)
+        $display("shape %s: %0.5f cycles per compression, over 10.0", names[n],
+                 window_ratio(cycles, compressions));
+      if (rate_miss != "") $display("shape %s: %s", names[n], rate_miss);
+      if (over || rate_miss != "") missed = {missed, (missed == "") ? "" : ", ", names[n]};
+    end
+    rate_miss_deferred = 1'b0;
+    rate_plain = 1'b0;
+    if (!$test$plusargs("listed_miss")) begin
+      if (missed != "") fail($sformatf("rate missed on shape %s", missed));
+    end else if (missed == "") begin
+      fail("every shape met the rate, so +listed_miss must go");
+    end else begin
+      $display("listed miss: rate missed on shape %s", missed);
+    end
+  endtask
+
   // Seeded shuffle of the shapes over the matrix numbers
   function automatic batch_t shuffled_batch(int matrices, int heights[8], int columns[8],
                                             bit [31:0] data_seed);
@@ -2946,8 +3159,9 @@ module caribou_mtb_tb;
     rate_text = (compressions == 0) ? "-" : $sformatf("%0.3f", rate);
     $display("STRESS batch %0d seed %0d shape %s compressions %0d %s result PASS %s", number,
              batch_seed, shape, total, gaps,
-             $sformatf("cycles %0d window %0d %0d rate %s", cycles_taken, cycles, compressions,
-                       rate_text));
+             $sformatf("cycles %0d window %0d %0d rate %s bound %s", cycles_taken, cycles,
+                       compressions, rate_text,
+                       (rate_bound_last < 0) ? "-" : $sformatf("%0d", rate_bound_last)));
     test_name = "stress";
 
     stress_passed++;
@@ -2969,7 +3183,8 @@ module caribou_mtb_tb;
     draw_only = $test$plusargs("stress_draw");
     for (int n = 0; n < stress_count; n++) stress_run_batch(n, 32'(seed) + 32'(n), draw_only);
     if (draw_only) return;
-    $display("STRESS summary %0d of %0d batches passed", stress_passed, stress_count);
+    $display("STRESS summary %0d of %0d batches passed, %0d under the rate bound", stress_passed,
+             stress_count, rate_bound_checks);
     $display("STRESS worst rate %0.3f (%s), with free streams %0.3f (%s)", stress_worst,
              stress_worst_text, stress_free_worst, stress_free_worst_text);
   endtask
@@ -2979,6 +3194,18 @@ module caribou_mtb_tb;
 
   longint watchdog_ns;
 
+  // Twice 10 ns per compression for each shape, and 100 us more
+  function automatic longint shape_watchdog_ns();
+    string names[$];
+    batch_t b;
+    longint total;
+    shape_names(names);
+    total = 100_000;
+    foreach (names[n]) if (named_shape(names[n], b)) total += 20 * spec_compressions(b);
+    if (names.size() == 0 && plusarg_shape(b)) total += 20 * spec_compressions(b);
+    return total;
+  endfunction
+
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
@@ -3002,8 +3229,11 @@ module caribou_mtb_tb;
     case (test_name)
       "workload", "extremes", "backpressure", "mixed", "kat", "errors": watchdog_ns = 2_000_000;
       "stress": watchdog_ns = 64'd1_000_000_000_000;
+      "shape": watchdog_ns = shape_watchdog_ns();
       default: watchdog_ns = 1_000_000;
     endcase
+    if (test_name != "shape" && ($test$plusargs("shapes=") || $test$plusargs("tall_log2=")))
+      watchdog_ns += shape_watchdog_ns();
 
     $display("test %s seed %0d clk %0d ps pclk offset %0d ps", test_name, seed, clk_period,
              pclk_offset);
@@ -3048,9 +3278,15 @@ module caribou_mtb_tb;
       "start_status": test_start_status();
       "kat": test_kat();
       "stress": test_stress();
+      "shape": test_shape();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
 
+    // Shapes after another test share its run, so that the sign-off bench keeps to its
+    // twelve runs
+    if (test_name != "shape" && ($test$plusargs("shapes=") || $test$plusargs("tall_log2=")))
+      test_shape();
+
     source_halt();
     clk_cycles(50);
     $display("run %s passed", test_name);
diff --git a/tests/unit/periph_packer_tb.sv b/tests/unit/periph_packer_tb.sv
index 6289f1b..68fb264 100644
--- a/tests/unit/periph_packer_tb.sv
+++ b/tests/unit/periph_packer_tb.sv
@@ -40,10 +40,6 @@ module periph_packer_tb;
   wire          pk_rows_done;
 
   wire          alloc_req;
-  wire          alloc_first;
-  wire [3:0]    alloc_owner;
-  wire          writing_valid;
-  wire [3:0]    writing_id;
   wire          alloc_gnt;
   wire [3:0]    alloc_chunk;
   wire          link_we;
@@ -65,8 +61,7 @@ module periph_packer_tb;
 
   mtb_block_buffer buffer (
     .clk(clk), .rst_n(rst_n), .clear(batch_clear),
-    .alloc_req(alloc_req), .alloc_first(alloc_first), .alloc_owner(alloc_owner),
-    .writing_valid(writing_valid), .writing_id(writing_id), .alloc_gnt(alloc_gnt), .alloc_chunk(alloc_chunk),
+    .alloc_req(alloc_req), .alloc_gnt(alloc_gnt), .alloc_chunk(alloc_chunk),
     .link_we(link_we), .link_from(link_from), .link_to(link_to),
     .link_rd_chunk(link_rd_chunk), .link_rd_next(link_rd_next),
     .wr_req(wr_req), .wr_addr(wr_addr), .wr_data(wr_data), .wr_gnt(wr_gnt),
@@ -211,13 +206,17 @@ module periph_packer_tb;
     end
   end
 
-  // Scheduler model: takes message and block events, reads every block back
-  message_t by_id[16];
-  int       id_blocks[16];
-  int       id_written[16];
-  int       id_read[16];
-  int       id_chunk[16];
-  bit       id_open[16];
+  // Scheduler model: takes message and block events, reads every block back.
+  // Messages are kept in a ring by arrival, as a first chunk can start a new
+  // message while an older message of that first chunk is still being read.
+  message_t by_id[32];
+  int       id_blocks[32];
+  int       id_written[32];
+  int       id_read[32];
+  int       id_chunk[32];
+  int       id_first[32];
+  bit       id_open[32];
+  int       writing_id = 0;
   int       message_count = 0;
   int       block_count = 0;
   int       read_order[$];
@@ -312,24 +311,26 @@ module periph_packer_tb;
           fail($sformatf("message %0d: got group_row %0d group %0d index %0d len %0d blocks %0d, expected %0d %0d %0d %0d %0d",
                          message_count, msg_group_row, msg_group, msg_index, msg_len, msg_blocks,
                          msg.group_row, msg.group, msg.index, 4 * msg.words, (msg.words + 15) / 16));
-        if (id_open[msg_id]) fail($sformatf("message id %0d reused while open", msg_id));
-        by_id[msg_id] = msg;
-        id_blocks[msg_id] = (msg.words + 15) / 16;
-        id_written[msg_id] = 0;
-        id_read[msg_id] = 0;
-        id_chunk[msg_id] = msg_id;
-        id_open[msg_id] = 1;
+        writing_id = message_count % 32;
+        if (id_open[writing_id]) fail("more than 32 messages open");
+        by_id[writing_id] = msg;
+        id_blocks[writing_id] = (msg.words + 15) / 16;
+        id_written[writing_id] = 0;
+        id_read[writing_id] = 0;
+        id_chunk[writing_id] = msg_id;
+        id_first[writing_id] = msg_id;
+        id_open[writing_id] = 1;
         message_count++;
       end
     end
 
     if (rst_n && blk_written) begin
-      if (!id_open[blk_msg]) begin
-        fail($sformatf("block of unknown message %0d", blk_msg));
+      if (!id_open[writing_id] || blk_msg != 4'(id_first[writing_id])) begin
+        fail($sformatf("block of message %0d, which is not the one written", blk_msg));
       end else begin
-        id_written[blk_msg]++;
-        if (id_written[blk_msg] > id_blocks[blk_msg]) fail("too many blocks in a message");
-        read_order.push_back(blk_msg);
+        id_written[writing_id]++;
+        if (id_written[writing_id] > id_blocks[writing_id]) fail("too many blocks in a message");
+        read_order.push_back(writing_id);
       end
     end
 
@@ -348,7 +349,7 @@ module periph_packer_tb;
     @(posedge clk);
     batch_clear <= 1'b0;
     repeat (3) @(posedge clk);
-    for (int i = 0; i < 16; i++) id_open[i] = 0;
+    for (int i = 0; i < 32; i++) id_open[i] = 0;
     read_order.delete();
   endtask
 
