// Scheduler of the compression loop. Every cycle we decide what enters the
// loop four cycles later in the slot now entering stage 1: the slot's own next
// block or group block, a prepared parent, a parked chain or the next new
// message. Messages, slots, context entries, level-queue entries and output
// credits are tracked in tables here, and every resource a job needs is taken
// before the job is issued, so a finished slot always has somewhere to go.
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

    reg [4:0] ready_level;
    reg       any_ready;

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
        next_index <= level_next[ready_level];
        next_group <= level_group_at[ready_level];
        next_g <= level_group[ready_level];
    end

    wire        prep_idle = !prep_busy && !parent_valid;
    wire        prep_entries = free_seen >= 2'd2;
    wire        prep_start = run && prep_idle && !row_wait && next_ready && credit_ok && prep_entries;

    // A ready parent short of entries holds back new chains, which would
    // otherwise take every entry that the loop returns.
    wire prep_waiting = run && prep_idle && next_ready && !prep_entries;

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
    reg [2:0] slot_kind_now;
    reg       slot_last_now;
    reg [3:0] slot_msg_now;

    always @(posedge clk) begin
        slot_kind_now <= slot_kind[next_slot];
        slot_last_now <= slot_last[next_slot];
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

    always @(posedge clk) begin
        if (table_clear) begin
            resume_valid <= 1'b0;
        end else begin
            resume_valid <= |resumable;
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
    reg       new0_heavy;
    reg       new1_ok;
    reg [3:0] new1_msg;
    reg       new1_last;
    reg       new1_long;

    always @(posedge clk) begin
        if (table_clear) begin
            new0_ok <= 1'b0;
            new1_ok <= 1'b0;
        end else begin
            new0_ok <= (armed_count != 5'd0) && (msg_written[head0] != 8'd0);
            new1_ok <= (armed_count >= 5'd2) && (msg_written[head1] != 8'd0);
        end
        new0_msg <= head0;
        new0_last <= msg_count[head0] == 8'd1;
        new0_long <= msg_count[head0] > 8'd16;
        new0_heavy <= msg_count[head0] > 8'd3;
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
    reg        held_valid;
    reg [3:0]  held_msg;
    reg        held_last;
    reg [10:0] pace_count;
    reg        parent_urgent;
    reg        window_on;

    wire       finishing = s1_in_valid && (s1_in_round == 4'd10);
    wire       slot_open = !s1_in_valid || finishing;
    wire       chain_more = finishing && (slot_kind_now == JOB_CHAIN) && !slot_last_now;
    wire       group_more = finishing && (slot_kind_now == JOB_GROUP_FIRST);
    wire       resume_ok = resume_valid && (pick_prev != PICK_RESUME);
    wire       new_popped = pick_prev == PICK_NEW;
    // Group row passed by a leaf
    // Once the loop is full, a group row of more than three blocks that is
    // next in stream order is set aside for the leaf behind it. The held row
    // then takes a slot that finds no leaf, like a parent, instead of delaying
    // the next leaf by up to 640 cycles and with it the stagger of the chains.
    // The pick pointer moves past both messages, and the cycle after a pass
    // picks no new message, because the head registers are two messages late.
    wire       new_pass = window_on && !new_popped && !pass_prev && !held_valid
                       && new0_ok && new1_ok && !new0_long && new0_heavy && new1_long;
    wire       new_due = !new_popped && ((pace_count == 11'd0) || (window_on && new0_ok && (new0_long || new_pass)));
    wire       new_ok = (new_popped ? new1_ok : new0_ok) && !pass_prev && (window_on || new_due);

    reg [2:0] pick;

    always @(*) begin
        if (!run || !slot_open) begin
            pick = PICK_NONE;
        end else if (group_more) begin
            pick = PICK_GROUP;
        end else if (chain_more && cont_ok) begin
            pick = PICK_CONT;
        end else if (parent_valid && (!new_due || parent_urgent)) begin
            pick = PICK_PARENT;
        end else if (resume_ok) begin
            pick = PICK_RESUME;
        end else if (new_ok) begin
            pick = PICK_NEW;
        end else if (held_valid) begin
            pick = PICK_HELD;
        end else if (parent_valid) begin
            pick = PICK_PARENT;
        end else begin
            pick = PICK_NONE;
        end
    end

    wire park = run && chain_more && !cont_ok;
    wire pick_message = (pick == PICK_CONT) || (pick == PICK_RESUME) || (pick == PICK_NEW) || (pick == PICK_HELD);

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
                pick_msg = held_msg;
                pick_addr = {msg_chunk[held_msg], 4'd0};
                pick_last = held_last;
            end
            default: begin
                pick_msg = (new_popped || new_pass) ? new1_msg : new0_msg;
                pick_addr = {msg_chunk[pick_msg], 4'd0};
                pick_last = (new_popped || new_pass) ? new1_last : new0_last;
            end
        endcase
    end

    // Chain stagger
    // A new message is due ten cycles per block after the longest message
    // started before it, so that four long chains end a quarter of a chain
    // apart. Chains that end together stall, because the buffer cannot hold
    // the next message of each. Until all four slots have been busy a
    // message waits until it is due. After that a message of more than one
    // chunk is always due, so a chain that ends hands its slot straight to
    // the next leaf and the stagger is kept, and parents fill only the slots
    // that find no leaf in the buffer. A shorter message never waits either,
    // but a parent takes the slot first while the message would be early.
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

    // Decision register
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

    always @(posedge clk) begin
        if (table_clear) begin
            pick_prev <= PICK_NONE;
            pass_prev <= 1'b0;
            held_valid <= 1'b0;
            d1_write <= 1'b0;
            d1_pick <= PICK_NONE;
            rd_req <= 1'b0;
            issue_free <= 1'b0;
        end else begin
            pick_prev <= pick;
            pass_prev <= (pick == PICK_NEW) && new_pass;
            if ((pick == PICK_NEW) && new_pass) begin
                held_valid <= 1'b1;
            end else if (pick == PICK_HELD) begin
                held_valid <= 1'b0;
            end
            d1_write <= run && slot_open;
            d1_pick <= (pick == PICK_HELD) ? PICK_NEW : pick;
            rd_req <= pick_message;
            issue_free <= pick_message && pick_last;
        end
        if ((pick == PICK_NEW) && new_pass) begin
            held_msg <= new0_msg;
            held_last <= new0_last;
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

    // -------------------------------------------------------------------------
    // Issue record, built in the cycle after the decision
    // -------------------------------------------------------------------------

    wire [13:0] block_end = {msg_issued[d1_msg], 6'd0};
    wire [13:0] message_t = (block_end < msg_length[d1_msg]) ? block_end : msg_length[d1_msg];
    wire        message_scratch = msg_entry[d1_msg] == SCRATCH;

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
                b_entry = msg_entry[d1_msg];
                b_r0 = msg_entry[d1_msg];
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
    assign lq_wr_data = done_digest;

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

    always @(posedge clk) begin
        if (table_clear) begin
            arm_valid <= 1'b0;
            arm_fired <= 1'b0;
            parent_urgent <= 1'b0;
        end else begin
            arm_valid <= (order_arm != order_tail) && (armed_count + {4'd0, held_valid} < 5'd2);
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

    wire       arm_entry_ok = !arm_chain || ((free_seen != 2'd0) && (!prep_waiting || (armed_count == 5'd0)));
    wire       arm_fire = run
                       && !prep_start
                       && arm_valid
                       && !arm_fired
                       && arm_queue_free
                       && (!arm_leaf || credit_ok)
                       && arm_entry_ok;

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
        end else begin
            if (msg_start) begin
                order[order_tail[3:0]] <= new_entry;
                order_tail <= order_tail + 5'd1;
            end
            if (blk_written && recv_written == recv_count) begin
                order_recv <= order_recv + 5'd1;
            end
            if (arm_fire) begin
                order_arm <= order_arm + 5'd1;
            end
            if (pick == PICK_NEW) begin
                order_pick <= order_pick + (new_pass ? 5'd2 : 5'd1);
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
