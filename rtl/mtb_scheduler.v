// Scheduler of the compression loop. Every cycle we decide what enters the
// loop four cycles later in the slot now entering stage 1: the slot's own next
// block or group block, a prepared parent, a parked chain, a new message or the
// group row held aside. Long leaves keep their stagger because each slot
// position takes an equal share of the parents and rows. Messages, slots,
// context entries, level-queue entries and output credits are tracked in tables
// here, and every resource a job needs is taken before the job is issued, so a
// finished slot always has somewhere to go.
module mtb_scheduler #(
    parameter CTX_ENTRIES = 8
) (
    input  wire         clk,
    input  wire         rst_n,

    // Batch control
    input  wire         start_req,
    input  wire         abort_req,
    output reg          start_ack,
    output reg          core_busy,
    output reg          core_done,
    output reg  [1:0]   core_error_code,
    output wire [255:0] root,
    output reg  [31:0]  perf_cycles,
    output reg  [31:0]  perf_compressions,

    // Row packer
    output reg          batch_start,
    output reg          batch_clear,
    input  wire [4:0]   cfg_top_level,
    input  wire [6:0]   cfg_group_valid,
    input  wire [34:0]  cfg_group_level,
    input  wire         cfg_valid,
    input  wire         msg_start,
    input  wire [3:0]   msg_id,
    input  wire         msg_group_row,
    input  wire [2:0]   msg_group,
    input  wire [23:0]  msg_index,
    input  wire [13:0]  msg_len,
    input  wire [7:0]   msg_blocks,
    input  wire         blk_written,
    input  wire [3:0]   blk_msg,
    input  wire         pk_error,
    input  wire [1:0]   pk_error_code,
    input  wire         pk_rows_done,

    // Block buffer
    output reg          rd_req,
    output reg  [7:0]   rd_addr,
    output wire         free_req,
    output wire [3:0]   free_chunk,
    output wire [3:0]   link_rd_chunk,
    input  wire [3:0]   link_rd_next,

    // Compression loop
    output reg          issue_load,
    output reg          issue_cont,
    output reg          issue_first,
    output reg  [1:0]   issue_msg_src,
    output reg  [15:0]  issue_t,
    output reg          issue_final,
    output reg  [3:0]   issue_entry,
    output reg          blk_stage_load,
    input  wire         s1_in_valid,
    input  wire [3:0]   s1_in_round,
    input  wire         done_valid,
    input  wire [3:0]   done_entry,
    input  wire [255:0] done_digest,

    // Context file
    output reg  [3:0]   ctx_ra0,
    output reg  [3:0]   ctx_ra1,
    output reg  [3:0]   ctx_ra2,
    output reg          ctx_we1,
    output reg  [3:0]   ctx_wa1,

    // Level queues
    output wire         lq_wr_valid,
    output wire [4:0]   lq_wr_queue,
    output wire [2:0]   lq_wr_slot,
    output wire [255:0] lq_wr_data,
    output wire         lq_fill_req,
    output wire [4:0]   lq_fill_queue,
    output wire [2:0]   lq_fill_slot,
    input  wire         lq_fill_gnt,

    // Digest output
    output wire         out_clear,
    output wire         out_stop,
    output wire         out_push,
    output wire [4:0]   out_push_level,
    output wire [23:0]  out_push_index,
    input  wire         out_sent,
    input  wire [4:0]   out_sent_queue,
    input  wire [2:0]   out_sent_slot,
    input  wire [255:0] out_root,
    input  wire         out_root_accepted,
    input  wire         out_busy
);

    // The last context entry is a scratch entry that no job owns. Jobs whose
    // result is never read back from the context file (one-block messages and
    // plain parents) finish into it, so they hold no entry of their own.
    localparam integer POOL = CTX_ENTRIES - 1;
    localparam [3:0] SCRATCH = CTX_ENTRIES - 1;

    localparam integer CREDITS = 16;
    localparam [5:0] DRAIN_CYCLES = 6'd48;

    localparam [1:0] BATCH_IDLE = 2'd0;
    localparam [1:0] BATCH_RUN = 2'd1;
    localparam [1:0] BATCH_DRAIN = 2'd2;
    localparam [1:0] BATCH_END = 2'd3;

    localparam [2:0] JOB_NONE = 3'd0;
    localparam [2:0] JOB_CHAIN = 3'd1;
    localparam [2:0] JOB_PARENT = 3'd2;
    localparam [2:0] JOB_GROUP_FIRST = 3'd3;
    localparam [2:0] JOB_GROUP_SECOND = 3'd4;

    localparam [2:0] PICK_NONE = 3'd0;
    localparam [2:0] PICK_CONT = 3'd1;
    localparam [2:0] PICK_GROUP = 3'd2;
    localparam [2:0] PICK_PARENT = 3'd3;
    localparam [2:0] PICK_RESUME = 3'd4;
    localparam [2:0] PICK_NEW = 3'd5;
    localparam [2:0] PICK_HELD = 3'd6;

    // -------------------------------------------------------------------------
    // Batch state
    // -------------------------------------------------------------------------

    reg [1:0] batch_state;
    reg [5:0] drain_count;
    reg       root_seen;

    wire run = (batch_state == BATCH_RUN) && cfg_valid;
    wire accept_start = (batch_state == BATCH_IDLE) && start_req && !start_ack;
    wire drained = (batch_state == BATCH_DRAIN) && (drain_count == DRAIN_CYCLES) && !out_busy;

    assign out_stop = batch_state != BATCH_RUN;
    assign out_clear = batch_clear;

    // The output register keeps the root after the last beat
    assign root = out_root;

    always @(posedge clk) begin
        if (!rst_n) begin
            batch_state <= BATCH_IDLE;
            drain_count <= 6'd0;
            root_seen <= 1'b0;
            start_ack <= 1'b0;
            core_busy <= 1'b0;
            core_done <= 1'b0;
            batch_start <= 1'b0;
            batch_clear <= 1'b0;
        end else begin
            batch_start <= accept_start;
            batch_clear <= drained;
            root_seen <= out_root_accepted && (batch_state == BATCH_RUN);

            if (!start_req) begin
                start_ack <= 1'b0;
            end

            case (batch_state)
                BATCH_IDLE: begin
                    if (accept_start) begin
                        start_ack <= 1'b1;
                        core_busy <= 1'b1;
                        core_done <= 1'b0;
                        batch_state <= BATCH_RUN;
                    end
                end
                BATCH_RUN: begin
                    drain_count <= 6'd0;
                    if (root_seen) begin
                        batch_state <= BATCH_DRAIN;
                    end else if (pk_error) begin
                        batch_state <= BATCH_DRAIN;
                    end else if (abort_req) begin
                        batch_state <= BATCH_DRAIN;
                    end
                end
                BATCH_DRAIN: begin
                    if (drain_count != DRAIN_CYCLES) begin
                        drain_count <= drain_count + 6'd1;
                    end
                    if (drained) begin
                        batch_state <= BATCH_END;
                    end
                end
                default: begin
                    if (!start_req && !start_ack) begin
                        core_done <= 1'b1;
                        core_busy <= 1'b0;
                        batch_state <= BATCH_IDLE;
                    end
                end
            endcase
        end
    end

    // Result of the batch
    // The error code, the counters and the root in the digest output are not reset,
    // because pclk may capture them on a done that it sees only after a core reset
    // has followed it. They change only in a batch.
    always @(posedge clk) begin
        if (rst_n) begin
            if (accept_start) begin
                core_error_code <= 2'd0;
            end else if (batch_state == BATCH_RUN && !root_seen && pk_error) begin
                core_error_code <= pk_error_code;
            end else if (batch_state == BATCH_RUN && !root_seen && abort_req) begin
                core_error_code <= 2'd3;
            end
        end
    end

    wire table_clear = !rst_n || batch_clear;

    // Slot position now entering stage 1
    reg [1:0] phase;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Tables
    // -------------------------------------------------------------------------

    // Messages, by table entry (not by message id)
    reg [15:0] msg_valid;
    reg [15:0] msg_row;
    reg [15:0] msg_link;
    reg [15:0] msg_parked;
    reg [15:0] msg_ready;
    reg [2:0]  msg_grp [0:15];
    reg [23:0] msg_idx [0:15];
    reg [13:0] msg_length [0:15];
    reg [7:0]  msg_count [0:15];
    reg [7:0]  msg_written [0:15];
    reg [7:0]  msg_issued [0:15];
    reg [3:0]  msg_chunk [0:15];
    reg [3:0]  msg_offset [0:15];
    reg [3:0]  msg_entry [0:15];

    // Stream order of the messages: announced, receiving blocks, armed, picked
    reg [3:0] order [0:15];
    reg [4:0] order_tail;
    reg [4:0] order_recv;
    reg [4:0] order_arm;
    reg [4:0] order_pick;

    // Slots, by phase
    reg [2:0]  slot_kind [0:3];
    reg [3:0]  slot_msg [0:3];
    reg [3:0]  slot_entry [0:3];
    reg [3:0]  slot_row [0:3];
    reg [4:0]  slot_queue [0:3];
    reg [23:0] slot_index [0:3];
    reg [3:0]  slot_last;
    reg [3:0]  slot_node;
    reg [3:0]  slot_release;

    // Context entries of the pool
    reg [POOL - 1:0] ctx_free;

    // Level-queue entries, bit 8 * queue + slot
    reg [255:0] lq_written;
    reg [255:0] lq_unsent;
    reg [255:0] lq_unread;

    reg [4:0] credit_count;

    // Group rows held aside, and the share of filler per slot position
    localparam HELD_ROWS = 2;
    reg [HELD_ROWS-1:0] held_valid;
    reg [3:0]           held_msg [0:HELD_ROWS-1];
    reg [HELD_ROWS-1:0] held_last;
    reg [HELD_ROWS-1:0] held_long;
    reg [HELD_ROWS-1:0] held_unarmed;
    reg [HELD_ROWS-1:0] held_starve;
    reg                 held_alloc;
    reg        slot_behind;
    reg        parent_urgent;

    // Pace of new messages, and the rate window
    reg [10:0] pace_count;
    reg        window_on;
    reg        leaf_long;
    reg        leaf_over80;

    // Parents
    reg [23:0] level_next [1:24];
    reg [24:1] level_ready;
    reg [24:1] level_group_at;
    reg [2:0]  level_group [1:24];

    // -------------------------------------------------------------------------
    // Free context entries
    // -------------------------------------------------------------------------

    reg [3:0] alloc0;
    reg [3:0] alloc1;
    reg [1:0] free_seen;

    always @(*) begin : find_free
        integer i;
        alloc0 = 4'd0;
        alloc1 = 4'd0;
        free_seen = 2'd0;
        for (i = 0; i < POOL; i = i + 1) begin
            if (ctx_free[i]) begin
                if (free_seen == 2'd0) begin
                    alloc0 = i[3:0];
                end else if (free_seen == 2'd1) begin
                    alloc1 = i[3:0];
                end
                if (free_seen != 2'd2) begin
                    free_seen = free_seen + 2'd1;
                end
            end
        end
    end

    wire credit_ok = credit_count != CREDITS[4:0];

    // -------------------------------------------------------------------------
    // Parent preparation
    // -------------------------------------------------------------------------

    reg        prep_busy;
    reg        parent_valid;
    reg        prep_step;
    reg [4:0]  prep_level;
    reg [23:0] prep_index;
    reg        prep_group;
    reg [2:0]  prep_g;
    reg [3:0]  prep_left;
    reg [3:0]  prep_right;
    reg        row_wait;

    reg [4:0]  ready_level;
    reg        any_ready;
    reg [23:0] ready_index;
    reg        ready_group;
    reg [2:0]  ready_g;

    always @(*) begin : find_ready
        integer level;
        ready_level = 5'd1;
        any_ready = 1'b0;
        for (level = 24; level >= 1; level = level - 1) begin
            if (level_ready[level]) begin
                ready_level = level[4:0];
                any_ready = 1'b1;
            end
        end
    end

    // State of the ready level, an AND-OR select over the 24 levels
    always @(*) begin : select_ready
        integer level;
        ready_index = 24'd0;
        ready_group = 1'b0;
        ready_g = 3'd0;
        for (level = 1; level <= 24; level = level + 1) begin
            if (ready_level == level[4:0]) begin
                ready_index = ready_index | level_next[level];
                ready_group = ready_group | level_group_at[level];
                ready_g = ready_g | level_group[level];
            end
        end
    end

    // The lowest ready level is registered. A preparation keeps the engine
    // busy for at least three cycles, so the register is fresh again by the
    // time the next one can start.
    reg        next_ready;
    reg [4:0]  next_level;
    reg [23:0] next_index;
    reg        next_group;
    reg [2:0]  next_g;

    always @(posedge clk) begin
        if (table_clear) begin
            next_ready <= 1'b0;
        end else begin
            next_ready <= any_ready;
        end
        next_level <= ready_level;
        next_index <= ready_index;
        next_group <= ready_group;
        next_g <= ready_g;
    end

    wire        prep_idle = !prep_busy && !parent_valid;
    wire        prep_entries = free_seen >= 2'd2;

    // A held row gives its context entry back and takes one again when a slot
    // position claims it. Preparation and arming stand aside in the cycle of a
    // claim and in the next, so the entry found free at the pick is still free
    // when it is taken a cycle later. A held row longer than a chunk is also
    // claimed at the end of a leaf, where it goes ahead of the next leaf.
    wire                 long_claim;
    wire [HELD_ROWS-1:0] held_claims = held_valid & held_unarmed
                                     & ({HELD_ROWS{slot_behind}} | held_starve | {{(HELD_ROWS-1){1'b0}}, parent_urgent}
                                        | (held_long & {HELD_ROWS{long_claim}}));
    wire        held_claim = held_claims != {HELD_ROWS{1'b0}};
    wire        prep_start = run && prep_idle && !row_wait && next_ready && credit_ok && prep_entries
                          && !held_claim && !held_alloc;

    // A ready parent short of entries holds back new chains, which would
    // otherwise take every entry that the loop returns.
    wire prep_waiting = run && prep_idle && next_ready && !prep_entries;

    // Groups whose rows join the tree at level 1
    reg [6:0] group_level1;

    always @(posedge clk) begin : level1_groups
        integer g;
        for (g = 0; g < 7; g = g + 1) begin
            group_level1[g] <= !table_clear && cfg_group_valid[g] && (cfg_group_level[5 * g +: 5] == 5'd1);
        end
    end

    // Per-level readiness, one cycle ahead, and the group injected there
    genvar lv;
    generate
        for (lv = 1; lv <= 24; lv = lv + 1) begin : level_state
            wire [4:0] left_queue = lv - 1;
            wire [4:0] own_queue = lv;
            wire [4:0] row_queue = 5'd25 + {2'd0, level_group[lv]};
            wire [2:0] index = level_next[lv][2:0];
            wire [7:0] left_bit = {left_queue, index[1:0], 1'b0};
            wire [7:0] right_bit = {left_queue, index[1:0], 1'b1};
            wire [7:0] own_bit = {own_queue, index[2:0]};
            wire [7:0] row_bit = {row_queue, index[2:0]};
            wire [6:0] group_match;

            genvar g;
            for (g = 0; g < 7; g = g + 1) begin : match
                assign group_match[g] = cfg_group_valid[g] && (cfg_group_level[5 * g +: 5] == lv);
            end

            always @(posedge clk) begin
                level_ready[lv] <= lq_written[left_bit] && lq_unread[left_bit]
                                && lq_written[right_bit] && lq_unread[right_bit]
                                && !lq_unsent[own_bit] && !lq_unread[own_bit]
                                && (!level_group_at[lv] || (lq_written[row_bit] && lq_unread[row_bit]));
                level_group_at[lv] <= |group_match;
                level_group[lv][2] <= |group_match[6:4];
                level_group[lv][1] <= group_match[2] || group_match[3] || group_match[6];
                level_group[lv][0] <= group_match[1] || group_match[3] || group_match[5];
            end
        end
    endgenerate

    // Refill of children and row digest into the context file
    // A group parent's row digest goes into the entry of its right child once
    // the first compression has read that child, so a group parent never holds
    // more than two entries. The row refill waits for the issue of the first
    // compression and goes ahead of any preparation, and it ends long before the
    // second compression is issued 40 cycles later. No preparation starts
    // between the pick and the refill, so the row registers hold one parent.
    reg        row_fill;
    reg [2:0]  row_g;
    reg [2:0]  row_slot;
    reg [3:0]  row_entry;

    wire       fill_request = row_fill || prep_busy;
    wire [4:0] fill_queue = row_fill ? 5'd25 + {2'd0, row_g} : prep_level - 5'd1;
    wire [2:0] fill_slot = row_fill ? row_slot : {prep_index[1:0], prep_step};
    wire [3:0] fill_entry = row_fill ? row_entry : (prep_step ? prep_right : prep_left);
    wire       fill_take = fill_request && lq_fill_gnt;
    wire       prep_take = fill_take && !row_fill;

    assign lq_fill_req = fill_request;
    assign lq_fill_queue = fill_queue;
    assign lq_fill_slot = fill_slot;

    always @(posedge clk) begin
        if (table_clear) begin
            ctx_we1 <= 1'b0;
            ctx_wa1 <= 4'd0;
        end else begin
            ctx_we1 <= fill_take;
            ctx_wa1 <= fill_entry;
        end
    end

    // -------------------------------------------------------------------------
    // Candidates for the decision, one cycle ahead
    // -------------------------------------------------------------------------

    // Next block of the chain in the slot that decides next cycle
    wire [1:0] next_slot = phase + 2'd1;
    wire [3:0] next_msg = slot_msg[next_slot];

    // The slot record is copied a cycle early. The copy misses only a record
    // written at the same edge, and the slot then holds a job in its first
    // round or no job, so it is not finishing and the copy is not used.
    //
    // A leaf end is told by the slot's own leaf bit. The message table would
    // not do, because a chain's entry is free from the pick of its last block
    // and may hold a later message by the time the chain ends.
    reg [2:0] slot_kind_now;
    reg       slot_last_now;
    reg       slot_leaf_now;
    reg [3:0] slot_msg_now;

    always @(posedge clk) begin
        slot_kind_now <= slot_kind[next_slot];
        slot_last_now <= slot_last[next_slot];
        slot_leaf_now <= !table_clear && (slot_kind[next_slot] == JOB_CHAIN) && slot_node[next_slot];
        slot_msg_now <= next_msg;
    end

    reg       cont_ok;
    reg [7:0] cont_addr;
    reg       cont_last;

    always @(posedge clk) begin
        cont_ok <= (slot_kind[next_slot] == JOB_CHAIN) && !slot_last[next_slot] && msg_ready[next_msg];
        cont_addr <= {msg_chunk[next_msg], msg_offset[next_msg]};
        cont_last <= (msg_issued[next_msg] + 8'd1) == msg_count[next_msg];
    end

    // Blocks of a group row that each slot position has run in the row's
    // current visit, up to 63. The visit has run its quarter of the row once
    // four times the count reaches the row's length (112 blocks at most). The
    // flag is registered a cycle ahead for the position that decides next,
    // whose count cannot change in that cycle. Rows of a level-1 group never
    // finish a quarter, so they run whole.
    reg  [5:0] row_visit [0:3];
    reg        row_quarter_done;

    wire [7:0] next_count = msg_count[next_msg];

    always @(posedge clk) begin
        if (table_clear) begin
            row_quarter_done <= 1'b0;
        end else begin
            row_quarter_done <= msg_row[next_msg] && !group_level1[msg_grp[next_msg]] && (next_count > 8'd16)
                             && ({row_visit[next_slot], 2'd0} >= next_count);
        end
    end

    // Parked chain whose next block is in the buffer
    wire [15:0] resumable = msg_valid & msg_parked & msg_ready;

    reg [3:0] resume_pick;

    always @(*) begin : find_resume
        integer i;
        resume_pick = 4'd0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (resumable[i]) begin
                resume_pick = i[3:0];
            end
        end
    end

    reg       resume_valid;
    reg [3:0] resume_msg;
    reg [7:0] resume_addr;
    reg       resume_last;
    reg       resume_row;

    always @(posedge clk) begin
        if (table_clear) begin
            resume_valid <= 1'b0;
            resume_row <= 1'b0;
        end else begin
            resume_valid <= |resumable;
            resume_row <= (|resumable) && msg_row[resume_pick];
        end
        resume_msg <= resume_pick;
        resume_addr <= {msg_chunk[resume_pick], msg_offset[resume_pick]};
        resume_last <= (msg_issued[resume_pick] + 8'd1) == msg_count[resume_pick];
    end

    // First two armed messages in stream order
    // Both are kept so that a pick in one cycle leaves the second ready for
    // the next, when the pick pointer has moved but the flags have not.
    wire [4:0] armed_count = order_arm - order_pick;
    wire [3:0] head0 = order[order_pick[3:0]];
    wire [3:0] head1 = order[order_pick[3:0] + 4'd1];

    reg       new0_ok;
    reg [3:0] new0_msg;
    reg       new0_last;
    reg       new0_long;
    reg       new0_row;
    reg       new0_level1;
    reg       new0_fits;
    reg [3:0] new0_entry;
    reg       new1_ok;
    reg [3:0] new1_msg;
    reg       new1_last;
    reg       new1_long;
    reg       new1_row;

    always @(posedge clk) begin
        if (table_clear) begin
            new0_ok <= 1'b0;
            new0_level1 <= 1'b0;
            new1_ok <= 1'b0;
            new1_row <= 1'b0;
        end else begin
            new0_ok <= (armed_count != 5'd0) && (msg_written[head0] != 8'd0);
            new0_level1 <= (armed_count != 5'd0) && group_level1[msg_grp[head0]];
            new1_ok <= (armed_count >= 5'd2) && (msg_written[head1] != 8'd0);
            new1_row <= (armed_count >= 5'd2) && msg_row[head1];
        end
        new0_msg <= head0;
        new0_last <= msg_count[head0] == 8'd1;
        new0_long <= msg_count[head0] > 8'd16;
        new0_row <= msg_row[head0];
        new0_fits <= ({msg_count[head0], 5'd0} + {2'd0, msg_count[head0], 3'd0}) < {2'd0, pace_count};
        new0_entry <= msg_entry[head0];
        new1_msg <= head1;
        new1_last <= msg_count[head1] == 8'd1;
        new1_long <= msg_count[head1] > 8'd16;
    end

    // Chain at a chunk boundary whose next chunk is linked
    reg [15:0] linkable;
    reg [3:0]  link_pick;

    always @(*) begin : find_link
        integer i;
        link_pick = 4'd0;
        for (i = 0; i < 16; i = i + 1) begin
            linkable[i] = msg_valid[i] && msg_link[i] && (msg_written[i] != msg_issued[i]);
        end
        for (i = 15; i >= 0; i = i - 1) begin
            if (linkable[i]) begin
                link_pick = i[3:0];
            end
        end
    end

    reg       link_valid;
    reg [3:0] link_msg;
    reg [3:0] link_chunk;
    reg       link_fired;
    reg       link_free_pending;
    reg [3:0] link_free_chunk;
    reg       issue_free;
    reg [3:0] issue_free_chunk;

    wire link_fire = link_valid && !link_fired && !link_free_pending;

    assign link_rd_chunk = link_chunk;

    always @(posedge clk) begin
        if (table_clear) begin
            link_valid <= 1'b0;
            link_fired <= 1'b0;
            link_free_pending <= 1'b0;
        end else begin
            link_valid <= |linkable;
            link_fired <= link_fire;
            if (link_fire) begin
                link_free_pending <= 1'b1;
            end else if (!issue_free) begin
                link_free_pending <= 1'b0;
            end
        end
        link_msg <= link_pick;
        link_chunk <= msg_chunk[link_pick];
        if (link_fire) begin
            link_free_chunk <= link_chunk;
        end
    end

    // A chunk is freed once its last block has been read: at the issue of a
    // message's last block, or when a chain moves on to its next chunk.
    assign free_req = issue_free || link_free_pending;
    assign free_chunk = issue_free ? issue_free_chunk : link_free_chunk;

    // -------------------------------------------------------------------------
    // Decision
    // -------------------------------------------------------------------------

    reg [2:0]  pick_prev;
    reg        pass_prev;

    reg        d1_write;
    reg [2:0]  d1_pick;
    reg [3:0]  d1_msg;
    reg        d1_last;
    reg        d1_group;
    reg [3:0]  d1_left;
    reg [3:0]  d1_right;
    reg [3:0]  d1_row;
    reg [4:0]  d1_queue;
    reg [23:0] d1_index;

    wire       finishing = s1_in_valid && (s1_in_round == 4'd10);
    wire       slot_open = !s1_in_valid || finishing;
    wire       chain_more = finishing && (slot_kind_now == JOB_CHAIN) && !slot_last_now;
    wire       group_more = finishing && (slot_kind_now == JOB_GROUP_FIRST);
    wire       resume_any = resume_valid && (pick_prev != PICK_RESUME);
    wire       new_popped = pick_prev == PICK_NEW;

    // Group row held aside
    // Once the loop is full and the leaves are longer than one chunk, a group
    // row that is next in stream order is held aside, so that it goes to a
    // slot position that is short of filler instead of to whichever slot ends
    // next. A row with a long leaf due right behind it is passed by that leaf
    // in the same pick, otherwise it is set aside in a cycle in which no slot
    // is open. The pick pointer moves past it, and the next cycle picks no new
    // message, because the head registers are then a message late. Two rows
    // can be held, so that a batch with two shorter groups can hold a row of
    // each, and the older pickable one goes first.
    //
    // Rows of a level-1 group longer than a chunk are never held, and shorter
    // ones only with leaves over 80 blocks. While such a row is held its
    // parent cannot go, and the leaf digests under that parent stay in queue
    // 0. With shorter leaves the queue fills before the row goes, and the
    // next leaf stalls for a queue-0 entry.
    wire       held_room = !held_valid[HELD_ROWS-1];
    wire       row_holdable = new0_row && (!new0_long || (leaf_long && !new0_level1))
                           && (!new0_level1 || leaf_over80);
    wire       new_pass = window_on && !new_popped && !pass_prev && held_room
                       && new0_ok && new1_ok && row_holdable && new1_long && !new1_row && !slot_behind;

    // A long message is due in the window unless its slot position is short of
    // filler. While the loop fills, a group row that is not due yet still goes
    // if it ends before the next message is due, so that the four slots first
    // become busy with four leaves.
    wire       new_due = !new_popped && ((window_on && (new0_long || new_pass)) ? !slot_behind
                                         : ((pace_count == 11'd0) || (!window_on && leaf_long && new0_row && new0_fits)));
    wire       new_ok = (new_popped ? new1_ok : new0_ok) && !pass_prev && (window_on || new_due);
    wire [HELD_ROWS-1:0] held_oks = held_valid & (~held_unarmed
                                    | (held_claims & {HELD_ROWS{(ctx_free != {POOL{1'b0}}) && !held_alloc}}));
    wire       held_ok = held_oks != {HELD_ROWS{1'b0}};

    // Lowest pickable held row, and the first free place
    reg [HELD_ROWS-1:0] held_sel;
    reg [3:0]           held_sel_msg;
    reg                 held_sel_last;
    reg                 held_sel_long;
    reg                 held_sel_unarmed;
    reg [HELD_ROWS-1:0] held_into;

    always @(*) begin : held_select
        integer e;
        held_sel = {HELD_ROWS{1'b0}};
        held_sel_msg = 4'd0;
        held_sel_last = 1'b0;
        held_sel_long = 1'b0;
        held_sel_unarmed = 1'b0;
        held_into = {HELD_ROWS{1'b0}};
        for (e = HELD_ROWS - 1; e >= 0; e = e - 1) begin
            if (held_oks[e]) begin
                held_sel = {HELD_ROWS{1'b0}};
                held_sel[e] = 1'b1;
            end
            if (!held_valid[e]) begin
                held_into = {HELD_ROWS{1'b0}};
                held_into[e] = 1'b1;
            end
        end
        for (e = 0; e < HELD_ROWS; e = e + 1) begin
            if (held_sel[e]) begin
                held_sel_msg = held_sel_msg | held_msg[e];
                held_sel_last = held_sel_last | held_last[e];
                held_sel_long = held_sel_long | held_long[e];
                held_sel_unarmed = held_sel_unarmed | held_unarmed[e];
            end
        end
    end

    // Group rows longer than a chunk
    // With long leaves such a row of a group at level 2 or more is held like a
    // short one. It goes at the end of a leaf, ahead of the next leaf, and
    // runs a quarter of its blocks in that visit. It then parks with its
    // context entry as soon as a long leaf is due, and resumes only at a leaf
    // end or while no new message is ready. Its slot position thus moves by a
    // quarter row instead of a whole one.
    wire       spread_on = window_on && leaf_long;
    wire       leaf_end = finishing && (slot_kind_now == JOB_CHAIN) && slot_last_now && slot_leaf_now;
    wire       row_yield = spread_on && chain_more && cont_ok && row_quarter_done
                        && new_ok && new_due && !new_popped && new0_long && !new0_row;
    wire       resume_first = spread_on && leaf_end && resume_any && resume_row;
    wire       held_first = spread_on && leaf_end && held_ok && held_sel_long;
    wire       resume_ok = resume_any && !(spread_on && resume_row && new_ok);

    assign long_claim = spread_on && leaf_end;

    // In the window a prepared parent also goes ahead of a due leaf while the
    // next parent is ready, which frees the one preparation engine for it.
    reg [2:0] pick;

    always @(*) begin
        if (!run || !slot_open) begin
            pick = PICK_NONE;
        end else if (group_more) begin
            pick = PICK_GROUP;
        end else if (chain_more && cont_ok && !row_yield) begin
            pick = PICK_CONT;
        end else if (resume_first) begin
            pick = PICK_RESUME;
        end else if (held_first) begin
            pick = PICK_HELD;
        end else if (parent_valid && (!new_due || parent_urgent || (window_on && next_ready))) begin
            pick = PICK_PARENT;
        end else if (resume_ok) begin
            pick = PICK_RESUME;
        end else if (new_ok && new_due) begin
            pick = PICK_NEW;
        end else if (held_ok) begin
            pick = PICK_HELD;
        end else if (parent_valid) begin
            pick = PICK_PARENT;
        end else if (new_ok) begin
            pick = PICK_NEW;
        end else begin
            pick = PICK_NONE;
        end
    end

    wire park = run && chain_more && (!cont_ok || row_yield);
    wire pick_message = (pick == PICK_CONT) || (pick == PICK_RESUME) || (pick == PICK_NEW) || (pick == PICK_HELD);
    wire row_set_aside = window_on && leaf_long && !new_popped && !pass_prev && held_room
                      && new0_ok && row_holdable && !slot_open;
    wire row_hold = ((pick == PICK_NEW) && new_pass) || row_set_aside;

    reg [3:0] pick_msg;
    reg [7:0] pick_addr;
    reg       pick_last;

    always @(*) begin
        case (pick)
            PICK_CONT: begin
                pick_msg = slot_msg_now;
                pick_addr = cont_addr;
                pick_last = cont_last;
            end
            PICK_RESUME: begin
                pick_msg = resume_msg;
                pick_addr = resume_addr;
                pick_last = resume_last;
            end
            PICK_HELD: begin
                pick_msg = held_sel_msg;
                pick_addr = {msg_chunk[held_sel_msg], 4'd0};
                pick_last = held_sel_last;
            end
            default: begin
                pick_msg = (new_popped || new_pass) ? new1_msg : new0_msg;
                pick_addr = {msg_chunk[pick_msg], 4'd0};
                pick_last = (new_popped || new_pass) ? new1_last : new0_last;
            end
        endcase
    end

    wire pick_row = msg_row[pick_msg];

    always @(posedge clk) begin : visit_update
        integer i;
        if (table_clear) begin
            for (i = 0; i < 4; i = i + 1) begin
                row_visit[i] <= 6'd0;
            end
        end else if (pick_message && pick_row && (pick == PICK_CONT)) begin
            row_visit[phase] <= row_visit[phase] + {5'd0, row_visit[phase] != 6'd63};
        end else if (pick_message && pick_row) begin
            row_visit[phase] <= 6'd1;
        end else if (slot_open) begin
            row_visit[phase] <= 6'd0;
        end
    end

    // Pace of new messages
    // A new message is due ten cycles per block after the longest message
    // started before it, so that four long chains end a quarter of a chain
    // apart. Chains that end together stall, because the buffer cannot hold
    // the next message of each. Until all four slots have been busy a message
    // waits until it is due. After that a shorter message never waits for a
    // slot that nothing else takes, but a parent or the held row goes first
    // while the message would be early.
    wire [10:0] pace_message = {msg_count[d1_msg], 3'd0} + {2'd0, msg_count[d1_msg], 1'b0};
    wire [10:0] pace_left = (pace_count != 11'd0) ? pace_count - 11'd1 : 11'd0;

    always @(posedge clk) begin
        if (table_clear) begin
            pace_count <= 11'd0;
        end else if ((d1_pick == PICK_NEW) && (pace_message > pace_left)) begin
            pace_count <= pace_message;
        end else begin
            pace_count <= pace_left;
        end
    end

    // Filler per slot position
    // In the window a slot position runs a long leaf, some filler (parents,
    // group blocks, rows and short leaves) and its next leaf, so its leaf
    // starts move by the filler it takes. The positions keep their stagger
    // only if each takes the same share. We count the filler compressions of
    // each position, and one whose count is below the mean prefers filler to
    // the next long leaf. All four counts drop together once each is above
    // one, and a count stops at 63. A pick is counted two cycles after it is
    // made, to keep the message length off the counters' input path.
    reg  [5:0] filler_count [0:3];
    reg        filler_all;
    reg        filler_take;
    reg  [1:0] filler_slot;

    wire [1:0] d1_slot = phase - 2'd1;
    wire       d1_short = msg_count[d1_msg] <= 8'd16;
    wire       d1_filler = (d1_pick == PICK_PARENT) || (d1_pick == PICK_GROUP)
                        || (((d1_pick == PICK_CONT) || (d1_pick == PICK_RESUME) || (d1_pick == PICK_NEW)) && d1_short);
    wire [7:0] filler_sum = {2'd0, filler_count[0]} + {2'd0, filler_count[1]}
                          + {2'd0, filler_count[2]} + {2'd0, filler_count[3]};

    always @(posedge clk) begin : filler_update
        integer i;
        if (table_clear || !window_on) begin
            for (i = 0; i < 4; i = i + 1) begin
                filler_count[i] <= 6'd0;
            end
            filler_all <= 1'b0;
            filler_take <= 1'b0;
            slot_behind <= 1'b0;
        end else begin
            filler_take <= d1_filler;
            for (i = 0; i < 4; i = i + 1) begin
                filler_count[i] <= filler_count[i]
                                 + {5'd0, filler_take && (filler_slot == i[1:0]) && (filler_count[i] != 6'd63)}
                                 - {5'd0, filler_all};
            end
            filler_all <= (filler_count[0] > 6'd1) && (filler_count[1] > 6'd1)
                       && (filler_count[2] > 6'd1) && (filler_count[3] > 6'd1);
            slot_behind <= {filler_count[next_slot], 2'd0} < filler_sum;
        end
        filler_slot <= d1_slot;
    end

    // Decision register
    always @(posedge clk) begin
        if (table_clear) begin
            pick_prev <= PICK_NONE;
            pass_prev <= 1'b0;
            held_alloc <= 1'b0;
            d1_write <= 1'b0;
            d1_pick <= PICK_NONE;
            rd_req <= 1'b0;
            issue_free <= 1'b0;
        end else begin
            pick_prev <= pick;
            pass_prev <= row_hold;
            held_alloc <= (pick == PICK_HELD) && held_sel_unarmed;

            d1_write <= run && slot_open;
            d1_pick <= (pick == PICK_HELD) ? PICK_NEW : pick;
            rd_req <= pick_message;
            issue_free <= pick_message && pick_last;
        end
        rd_addr <= pick_addr;
        issue_free_chunk <= pick_addr[7:4];
        d1_msg <= pick_msg;
        d1_last <= pick_last;
        if (pick == PICK_GROUP) begin
            d1_group <= 1'b1;
            d1_left <= slot_entry[phase];
            d1_right <= 4'd0;
            d1_row <= slot_row[phase];
            d1_queue <= slot_queue[phase];
            d1_index <= slot_index[phase];
        end else begin
            d1_group <= prep_group;
            d1_left <= prep_left;
            d1_right <= prep_right;
            d1_row <= prep_right;
            d1_queue <= prep_level;
            d1_index <= prep_index;
        end
    end

    // Held rows
    // A row is added behind the last one held. A picked row leaves, and the
    // rows behind it move up by one. A held row of more than one block has no
    // context entry. A slot position short of filler claims it, and so does
    // any position once a pass has found nothing else to do. While the next
    // message waits for a queue entry, which may wait for a held row's digest,
    // only the oldest row is claimed, because the parent that frees the queue
    // entry needs two free entries.
    always @(posedge clk) begin : held_update
        integer e;
        reg [HELD_ROWS-1:0] starve;
        reg [HELD_ROWS-1:0] below;
        starve = held_valid & held_unarmed & (held_starve | {HELD_ROWS{run && slot_open && (pick == PICK_NONE)}});
        below = {HELD_ROWS{1'b0}};
        for (e = 1; e < HELD_ROWS; e = e + 1) begin
            below[e] = below[e-1] | held_sel[e-1];
        end
        if (table_clear) begin
            held_valid <= {HELD_ROWS{1'b0}};
            held_starve <= {HELD_ROWS{1'b0}};
            held_unarmed <= {HELD_ROWS{1'b0}};
            held_long <= {HELD_ROWS{1'b0}};
        end else if (row_hold) begin
            held_valid <= held_valid | held_into;
            held_starve <= starve & ~held_into;
        end else if (pick == PICK_HELD) begin
            for (e = 0; e < HELD_ROWS; e = e + 1) begin
                if (below[e] || held_sel[e]) begin
                    held_valid[e] <= (e < HELD_ROWS - 1) ? held_valid[(e + 1) % HELD_ROWS] : 1'b0;
                    held_starve[e] <= (e < HELD_ROWS - 1) ? starve[(e + 1) % HELD_ROWS] : 1'b0;
                    held_msg[e] <= held_msg[(e + 1) % HELD_ROWS];
                    held_last[e] <= held_last[(e + 1) % HELD_ROWS];
                    held_long[e] <= held_long[(e + 1) % HELD_ROWS];
                    held_unarmed[e] <= held_unarmed[(e + 1) % HELD_ROWS];
                end else begin
                    held_starve[e] <= starve[e];
                end
            end
        end else begin
            held_starve <= starve;
        end
        for (e = 0; e < HELD_ROWS; e = e + 1) begin
            if (!table_clear && row_hold && held_into[e]) begin
                held_msg[e] <= new0_msg;
                held_last[e] <= new0_last;
                held_long[e] <= new0_long;
                held_unarmed[e] <= !new0_last;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Issue record, built in the cycle after the decision
    // -------------------------------------------------------------------------

    wire [13:0] block_end = {msg_issued[d1_msg], 6'd0};
    wire [13:0] message_t = (block_end < msg_length[d1_msg]) ? block_end : msg_length[d1_msg];
    wire [3:0]  d1_entry = held_alloc ? alloc0 : msg_entry[d1_msg];
    wire        message_scratch = d1_entry == SCRATCH;

    reg        b_valid;
    reg        b_cont;
    reg        b_first;
    reg [1:0]  b_src;
    reg        b_block;
    reg [15:0] b_t;
    reg        b_final;
    reg [3:0]  b_entry;
    reg [3:0]  b_r0;
    reg [3:0]  b_r1;
    reg [3:0]  b_r2;
    reg        b_release1;
    reg        b_release2;
    reg        b_leaf;
    reg [2:0]  b_kind;
    reg [3:0]  b_msg;
    reg [3:0]  b_row;
    reg [4:0]  b_queue;
    reg [23:0] b_index;
    reg        b_last;
    reg        b_node;
    reg        b_release;

    always @(*) begin
        b_valid = 1'b0;
        b_cont = 1'b0;
        b_first = 1'b0;
        b_src = 2'd0;
        b_block = 1'b0;
        b_t = 16'd64;
        b_final = 1'b0;
        b_entry = SCRATCH;
        b_r0 = 4'd0;
        b_r1 = d1_left;
        b_r2 = d1_right;
        b_release1 = 1'b0;
        b_release2 = 1'b0;
        b_leaf = 1'b0;
        b_kind = JOB_NONE;
        b_msg = d1_msg;
        b_row = d1_row;
        b_queue = d1_queue;
        b_index = d1_index;
        b_last = 1'b0;
        b_node = 1'b1;
        b_release = 1'b0;
        case (d1_pick)
            PICK_CONT, PICK_RESUME, PICK_NEW: begin
                b_valid = 1'b1;
                b_cont = d1_pick == PICK_CONT;
                b_first = d1_pick == PICK_NEW;
                b_block = 1'b1;
                b_t = {2'd0, message_t};
                b_final = d1_last;
                b_entry = d1_entry;
                b_r0 = d1_entry;
                b_leaf = !msg_row[d1_msg];
                b_kind = JOB_CHAIN;
                b_queue = msg_row[d1_msg] ? 5'd25 + {2'd0, msg_grp[d1_msg]} : 5'd0;
                b_index = msg_idx[d1_msg];
                b_last = d1_last;
                b_node = !msg_row[d1_msg];
                b_release = d1_last && !message_scratch;
            end
            PICK_PARENT: begin
                b_valid = 1'b1;
                b_first = 1'b1;
                b_src = 2'd1;
                b_final = !d1_group;
                b_entry = d1_group ? d1_left : SCRATCH;
                b_release1 = !d1_group;
                b_release2 = !d1_group;
                b_kind = d1_group ? JOB_GROUP_FIRST : JOB_PARENT;
                b_last = !d1_group;
            end
            PICK_GROUP: begin
                b_valid = 1'b1;
                b_cont = 1'b1;
                b_src = 2'd2;
                b_t = 16'd96;
                b_final = 1'b1;
                b_entry = d1_left;
                b_r1 = d1_row;
                b_release1 = 1'b1;
                b_kind = JOB_GROUP_SECOND;
                b_last = 1'b1;
                b_release = 1'b1;
            end
            default: begin
                b_valid = 1'b0;
            end
        endcase
    end

    // Issue pipeline: block read in the cycle after the decision, staging
    // load in the next, issue register inputs in the third
    reg        d2_write;
    reg        d2_valid;
    reg        d2_cont;
    reg        d2_first;
    reg [1:0]  d2_src;
    reg [15:0] d2_t;
    reg        d2_final;
    reg [3:0]  d2_entry;
    reg [3:0]  d2_r0;
    reg [3:0]  d2_r1;
    reg [3:0]  d2_r2;
    reg        d2_release1;
    reg        d2_release2;
    reg        d2_leaf;
    reg [2:0]  d2_kind;
    reg [3:0]  d2_msg;
    reg [3:0]  d2_row;
    reg [4:0]  d2_queue;
    reg [23:0] d2_index;
    reg        d2_last;
    reg        d2_node;
    reg        d2_release;

    reg        d3_write;
    reg        d3_release1;
    reg        d3_release2;
    reg        d3_leaf;
    reg [2:0]  d3_kind;
    reg [3:0]  d3_msg;
    reg [3:0]  d3_row;
    reg [4:0]  d3_queue;
    reg [23:0] d3_index;
    reg        d3_last;
    reg        d3_node;
    reg        d3_release;

    always @(posedge clk) begin
        if (table_clear) begin
            d2_write <= 1'b0;
            d2_valid <= 1'b0;
            d3_write <= 1'b0;
            issue_load <= 1'b0;
            blk_stage_load <= 1'b0;
        end else begin
            d2_write <= d1_write;
            d2_valid <= b_valid;
            d3_write <= d2_write;
            issue_load <= d2_valid;
            blk_stage_load <= b_valid && b_block;
        end
        d2_cont <= b_cont;
        d2_first <= b_first;
        d2_src <= b_src;
        d2_t <= b_t;
        d2_final <= b_final;
        d2_entry <= b_entry;
        d2_r0 <= b_r0;
        d2_r1 <= b_r1;
        d2_r2 <= b_r2;
        d2_release1 <= b_release1;
        d2_release2 <= b_release2;
        d2_leaf <= b_leaf;
        d2_kind <= b_kind;
        d2_msg <= b_msg;
        d2_row <= b_row;
        d2_queue <= b_queue;
        d2_index <= b_index;
        d2_last <= b_last;
        d2_node <= b_node;
        d2_release <= b_release;

        issue_cont <= d2_cont;
        issue_first <= d2_first;
        issue_msg_src <= d2_src;
        issue_t <= d2_t;
        issue_final <= d2_final;
        issue_entry <= d2_entry;
        ctx_ra0 <= d2_r0;
        ctx_ra1 <= d2_r1;
        ctx_ra2 <= d2_r2;
        d3_release1 <= d2_valid && d2_release1;
        d3_release2 <= d2_valid && d2_release2;
        d3_leaf <= d2_valid && d2_leaf;
        d3_kind <= d2_kind;
        d3_msg <= d2_msg;
        d3_row <= d2_row;
        d3_queue <= d2_queue;
        d3_index <= d2_index;
        d3_last <= d2_last;
        d3_node <= d2_node;
        d3_release <= d2_release;
    end

    // -------------------------------------------------------------------------
    // Slot table and finishing jobs
    // -------------------------------------------------------------------------

    // The record of a slot is replaced when its new job enters stage 1, and
    // the old record moves to the finish register in the same edge, for the
    // done of the old job in that cycle.
    wire [1:0] entering_slot = phase + 2'd1;

    reg        fin_last;
    reg        fin_node;
    reg        fin_release;
    reg [3:0]  fin_entry;
    reg [4:0]  fin_queue;
    reg [23:0] fin_index;

    always @(posedge clk) begin : slot_update
        integer i;
        if (table_clear) begin
            for (i = 0; i < 4; i = i + 1) begin
                slot_kind[i] <= JOB_NONE;
            end
            slot_last <= 4'd0;
            fin_last <= 1'b0;
        end else begin
            fin_last <= slot_last[entering_slot];
            if (d3_write) begin
                slot_kind[entering_slot] <= issue_load ? d3_kind : JOB_NONE;
                slot_last[entering_slot] <= issue_load && d3_last;
            end
        end
        fin_node <= slot_node[entering_slot];
        fin_release <= slot_release[entering_slot];
        fin_entry <= slot_entry[entering_slot];
        fin_queue <= slot_queue[entering_slot];
        fin_index <= slot_index[entering_slot];
        if (d3_write) begin
            slot_msg[entering_slot] <= d3_msg;
            slot_entry[entering_slot] <= issue_entry;
            slot_row[entering_slot] <= d3_row;
            slot_queue[entering_slot] <= d3_queue;
            slot_index[entering_slot] <= d3_index;
            slot_node[entering_slot] <= d3_node;
            slot_release[entering_slot] <= d3_release;
        end
    end

    wire job_done = done_valid && fin_last;

    assign lq_wr_valid = job_done;
    assign lq_wr_queue = fin_queue;
    assign lq_wr_slot = fin_index[2:0];

    // The digest changes in most cycles, but the level queue takes it only on a
    // write. Zero in between keeps its long wires to the four banks still.
    assign lq_wr_data = job_done ? done_digest : 256'b0;

    assign out_push = job_done && fin_node;
    assign out_push_level = fin_queue;
    assign out_push_index = fin_index;

    // -------------------------------------------------------------------------
    // Arming: resources of the next new message in stream order
    // -------------------------------------------------------------------------

    // The candidate is registered, and not armed again in the cycle after an
    // arm, when the register still holds the message just armed. Its queue
    // entry is checked in the same register stage, so the check can be a cycle
    // old. That only holds an arm back: no one else reserves the entry, since
    // parents use other queues and consecutive messages other entries.
    wire [3:0] arm_next = order[order_arm[3:0]];
    wire [4:0] arm_next_queue = msg_row[arm_next] ? 5'd25 + {2'd0, msg_grp[arm_next]} : 5'd0;
    wire [7:0] arm_next_bit = {arm_next_queue, msg_idx[arm_next][2:0]};

    reg       arm_valid;
    reg       arm_fired;
    reg [3:0] arm_msg;
    reg       arm_leaf;
    reg [7:0] arm_bit;
    reg       arm_queue_free;
    reg       arm_chain;

    wire       arm_entry_ok = !arm_chain || ((free_seen != 2'd0) && (!prep_waiting || (armed_count == 5'd0)));
    wire       arm_fire = run
                       && !prep_start
                       && !held_claim
                       && !held_alloc
                       && arm_valid
                       && !arm_fired
                       && arm_queue_free
                       && (!arm_leaf || credit_ok)
                       && arm_entry_ok;

    always @(posedge clk) begin
        if (table_clear) begin
            arm_valid <= 1'b0;
            arm_fired <= 1'b0;
            parent_urgent <= 1'b0;
        end else begin
            arm_valid <= (order_arm != order_tail) && (armed_count + {4'd0, held_valid[0]} < 5'd2);
            arm_fired <= arm_fire;
            // The next message waits for a queue entry that a parent frees
            parent_urgent <= arm_valid && !arm_queue_free;
        end
        arm_msg <= arm_next;
        arm_leaf <= !msg_row[arm_next];
        arm_bit <= arm_next_bit;
        arm_queue_free <= !lq_unsent[arm_next_bit] && !lq_unread[arm_next_bit];
        arm_chain <= msg_count[arm_next] != 8'd1;
    end

    // -------------------------------------------------------------------------
    // Message table updates
    // -------------------------------------------------------------------------

    // Lowest free table entry, one-hot for the table writes
    wire [15:0] entry_free = ~msg_valid;
    wire [15:0] new_onehot = entry_free & (~entry_free + 16'd1);
    wire [3:0]  new_entry = {|(new_onehot & 16'hFF00), |(new_onehot & 16'hF0F0),
                             |(new_onehot & 16'hCCCC), |(new_onehot & 16'hAAAA)};

    // The first block of a message is written in the cycle it is announced
    wire       recv_new = order_recv == order_tail;
    wire [3:0] recv_msg = order[order_recv[3:0]];
    wire [7:0] recv_written = recv_new ? 8'd1 : msg_written[recv_msg] + 8'd1;
    wire [7:0] recv_count = recv_new ? msg_blocks : msg_count[recv_msg];

    always @(posedge clk) begin : message_update
        integer i;
        if (table_clear) begin
            msg_valid <= 16'd0;
            msg_link <= 16'd0;
            msg_parked <= 16'd0;
            msg_ready <= 16'd0;
            order_tail <= 5'd0;
            order_recv <= 5'd0;
            order_arm <= 5'd0;
            order_pick <= 5'd0;
            leaf_long <= 1'b0;
            leaf_over80 <= 1'b0;
        end else begin
            if (msg_start) begin
                order[order_tail[3:0]] <= new_entry;
                order_tail <= order_tail + 5'd1;
            end
            if (msg_start && !msg_group_row && (msg_blocks > 8'd16)) begin
                leaf_long <= 1'b1;
            end
            if (msg_start && !msg_group_row && (msg_blocks > 8'd80)) begin
                leaf_over80 <= 1'b1;
            end
            if (blk_written && recv_written == recv_count) begin
                order_recv <= order_recv + 5'd1;
            end
            if (arm_fire) begin
                order_arm <= order_arm + 5'd1;
            end
            if (pick == PICK_NEW) begin
                order_pick <= order_pick + (new_pass ? 5'd2 : 5'd1);
            end else if (row_set_aside) begin
                order_pick <= order_pick + 5'd1;
            end

            for (i = 0; i < 16; i = i + 1) begin
                if (msg_start && new_onehot[i]) begin
                    msg_valid[i] <= 1'b1;
                    msg_row[i] <= msg_group_row;
                    msg_grp[i] <= msg_group;
                    msg_idx[i] <= msg_index;
                    msg_length[i] <= msg_len;
                    msg_count[i] <= msg_blocks;
                    msg_written[i] <= (blk_written && recv_new) ? 8'd1 : 8'd0;
                    msg_issued[i] <= 8'd0;
                    msg_chunk[i] <= msg_id;
                    msg_offset[i] <= 4'd0;
                    msg_link[i] <= 1'b0;
                    msg_parked[i] <= 1'b0;
                end
                if (blk_written && !recv_new && recv_msg == i[3:0]) begin
                    msg_written[i] <= recv_written;
                end
                if (arm_fire && arm_msg == i[3:0]) begin
                    msg_entry[i] <= arm_chain ? alloc0 : SCRATCH;
                end
                if (held_alloc && d1_msg == i[3:0]) begin
                    msg_entry[i] <= alloc0;
                end
                if (pick_message && pick_msg == i[3:0]) begin
                    msg_issued[i] <= msg_issued[i] + 8'd1;
                    msg_parked[i] <= 1'b0;
                    if (pick_last) begin
                        msg_valid[i] <= 1'b0;
                    end else if (msg_offset[i] == 4'd15) begin
                        msg_link[i] <= 1'b1;
                    end else begin
                        msg_offset[i] <= msg_offset[i] + 4'd1;
                    end
                end
                if (park && slot_msg_now == i[3:0]) begin
                    msg_parked[i] <= 1'b1;
                end
                if (link_fire && link_msg == i[3:0]) begin
                    msg_chunk[i] <= link_rd_next;
                    msg_offset[i] <= 4'd0;
                    msg_link[i] <= 1'b0;
                end
                msg_ready[i] <= msg_valid[i] && !msg_link[i] && (msg_written[i] != msg_issued[i]);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Context entries, level-queue entries, credits, parent indexes
    // -------------------------------------------------------------------------

    wire       reserve = prep_start || arm_fire;
    wire [7:0] reserve_bit = prep_start ? {next_level, next_index[2:0]} : arm_bit;
    wire       reserve_node = prep_start || arm_leaf;
    wire       reserve_read = !(prep_start && next_level == cfg_top_level);
    wire [7:0] fill_bit = {fill_queue, fill_slot};
    wire [7:0] sent_bit = {out_sent_queue, out_sent_slot};
    wire [7:0] write_bit = {fin_queue, fin_index[2:0]};

    always @(posedge clk) begin : resource_update
        integer i;
        integer level;
        if (table_clear) begin
            ctx_free <= {POOL{1'b1}};
            lq_written <= 256'd0;
            lq_unsent <= 256'd0;
            lq_unread <= 256'd0;
            credit_count <= 5'd0;
            prep_busy <= 1'b0;
            parent_valid <= 1'b0;
            prep_step <= 1'b0;
            row_wait <= 1'b0;
            row_fill <= 1'b0;
            for (level = 1; level <= 24; level = level + 1) begin
                level_next[level] <= 24'd0;
            end
        end else begin
            // Context entries
            for (i = 0; i < POOL; i = i + 1) begin
                if (prep_start && (alloc0 == i[3:0] || alloc1 == i[3:0])) begin
                    ctx_free[i] <= 1'b0;
                end
                if (arm_fire && arm_chain && alloc0 == i[3:0]) begin
                    ctx_free[i] <= 1'b0;
                end
                if (held_alloc && alloc0 == i[3:0]) begin
                    ctx_free[i] <= 1'b0;
                end
                if (row_hold && !new0_last && new0_entry == i[3:0]) begin
                    ctx_free[i] <= 1'b1;
                end
                if (issue_load && d3_release1 && ctx_ra1 == i[3:0]) begin
                    ctx_free[i] <= 1'b1;
                end
                if (issue_load && d3_release2 && ctx_ra2 == i[3:0]) begin
                    ctx_free[i] <= 1'b1;
                end
                if (job_done && fin_release && fin_entry == i[3:0]) begin
                    ctx_free[i] <= 1'b1;
                end
            end

            // Level-queue entries
            if (job_done) begin
                lq_written[write_bit] <= 1'b1;
            end
            if (out_sent) begin
                lq_unsent[sent_bit] <= 1'b0;
            end
            if (fill_take) begin
                lq_unread[fill_bit] <= 1'b0;
            end
            if (reserve) begin
                lq_written[reserve_bit] <= 1'b0;
                lq_unsent[reserve_bit] <= reserve_node;
                lq_unread[reserve_bit] <= reserve_read;
            end

            // Output credits
            credit_count <= credit_count + {4'd0, reserve && reserve_node} - {4'd0, out_sent};

            // Parent preparation
            if (prep_start) begin
                level_next[next_level] <= next_index + 24'd1;
                prep_busy <= 1'b1;
                prep_step <= 1'b0;
                prep_level <= next_level;
                prep_index <= next_index;
                prep_group <= next_group;
                prep_g <= next_g;
                prep_left <= alloc0;
                prep_right <= alloc1;
            end else if (prep_take) begin
                if (prep_step) begin
                    prep_busy <= 1'b0;
                    parent_valid <= 1'b1;
                end else begin
                    prep_step <= 1'b1;
                end
            end
            if (pick == PICK_PARENT) begin
                parent_valid <= 1'b0;
            end

            // Row digest of a group parent
            if (pick == PICK_PARENT && prep_group) begin
                row_wait <= 1'b1;
                row_g <= prep_g;
                row_slot <= prep_index[2:0];
                row_entry <= prep_right;
            end else if (fill_take && row_fill) begin
                row_wait <= 1'b0;
            end
            if (issue_load && d3_kind == JOB_GROUP_FIRST) begin
                row_fill <= 1'b1;
            end else if (fill_take && row_fill) begin
                row_fill <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Sustained-rate window
    // -------------------------------------------------------------------------

    // A slot is busy from the cycle its job enters stage 1 until it leaves;
    // compressions are counted in the cycle they enter.
    reg [2:0]  entered_history;
    reg        entered;
    reg        entered_leaf;
    reg [31:0] window_cycles;
    reg [31:0] window_compressions;
    reg [31:0] last_leaf_cycles;
    reg [31:0] last_leaf_compressions;

    wire        all_busy = s1_in_valid && (&entered_history);
    wire        window_now = window_on || all_busy;
    wire [31:0] cycles_now = window_on ? window_cycles + 32'd1 : 32'd1;
    wire [31:0] compressions_now = (window_on ? window_compressions : 32'd0) + {31'd0, entered};

    always @(posedge clk) begin
        if (!rst_n || accept_start) begin
            entered_history <= 3'd0;
            entered <= 1'b0;
            entered_leaf <= 1'b0;
            window_on <= 1'b0;
            window_cycles <= 32'd0;
            window_compressions <= 32'd0;
            last_leaf_cycles <= 32'd0;
            last_leaf_compressions <= 32'd0;
        end else begin
            entered_history <= {entered_history[1:0], s1_in_valid};
            entered <= issue_load;
            entered_leaf <= issue_load && issue_first && d3_leaf;
            if (window_now && run) begin
                window_on <= 1'b1;
                window_cycles <= cycles_now;
                window_compressions <= compressions_now;
                if (entered_leaf) begin
                    last_leaf_cycles <= cycles_now;
                    last_leaf_compressions <= compressions_now;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (accept_start) begin
            perf_cycles <= 32'd0;
            perf_compressions <= 32'd0;
        end else if (drained) begin
            perf_cycles <= last_leaf_cycles;
            perf_compressions <= last_leaf_compressions;
        end
    end

endmodule
