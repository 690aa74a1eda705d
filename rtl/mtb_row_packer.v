// Row packer: checks the row stream against the tree order and packs matrix rows
// into 64-byte message blocks. At batch start we sort the matrices into stream
// positions (tallest first, then the shorter groups by ascending level) and size
// every kind of message. Each beat is checked against the expected tag, tlast and
// tkeep, rotated to the current word offset and merged into the block being built,
// and full or final blocks go through a two-entry FIFO into the block buffer.
module mtb_row_packer (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         batch_start,
    input  wire         batch_clear,
    input  wire [3:0]   num_matrices,
    input  wire [39:0]  log2_height,
    input  wire [71:0]  columns,

    input  wire         row_tvalid,
    output reg          row_tready,
    input  wire [255:0] row_tdata,
    input  wire [31:0]  row_tkeep,
    input  wire         row_tlast,
    input  wire [26:0]  row_tuser,

    output reg  [4:0]   cfg_top_level,
    output reg  [6:0]   cfg_group_valid,
    output reg  [34:0]  cfg_group_level,
    output reg          cfg_valid,

    output reg          msg_start,
    output reg  [3:0]   msg_id,
    output reg          msg_group_row,
    output reg  [2:0]   msg_group,
    output reg  [23:0]  msg_index,
    output reg  [13:0]  msg_len,
    output reg  [7:0]   msg_blocks,
    output reg          blk_written,
    output reg  [3:0]   blk_msg,
    output reg          pk_error,
    output reg  [1:0]   pk_error_code,
    output reg          pk_rows_done,

    output wire         alloc_req,
    input  wire         alloc_gnt,
    input  wire [3:0]   alloc_chunk,
    output wire         link_we,
    output wire [3:0]   link_from,
    output wire [3:0]   link_to,
    output wire         wr_req,
    output wire [7:0]   wr_addr,
    output wire [511:0] wr_data,
    input  wire         wr_gnt
);

    localparam [2:0] TALL = 3'd7;

    integer i;
    integer j;

    // Descriptor decode
    // The decode takes one step per cycle, so every step is a short path.
    localparam [4:0] LAST_STEP = 5'd16;

    reg [4:0]  decode_step;
    reg [7:0]  desc_used;
    reg [4:0]  desc_height [0:7];
    reg [8:0]  desc_columns [0:7];
    reg [4:0]  desc_level [0:7];
    reg [23:0] top_mask;

    reg [2:0]  pos_matrix [0:7];
    reg [4:0]  pos_level [0:7];
    reg [4:0]  pos_height [0:7];
    reg [8:0]  pos_columns [0:7];
    reg [7:0]  pos_used;
    reg [7:0]  pos_first;
    reg [7:0]  pos_last;
    reg [2:0]  pos_kind [0:7];

    reg [11:0] kind_words [0:7];
    reg [7:0]  kind_blocks [0:7];
    reg [32:0] step_product;
    reg [32:0] total_beats;

    // Tallest height
    reg [4:0] tallest;

    always @(*) begin
        tallest = 5'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (desc_used[i] && desc_height[i] > tallest) begin
                tallest = desc_height[i];
            end
        end
    end

    // Stream position of each matrix: by level, then matrix number
    reg [2:0] rank [0:7];

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            rank[i] = 3'd0;
            for (j = 0; j < 8; j = j + 1) begin
                if (desc_used[j] && (desc_level[j] < desc_level[i] || (desc_level[j] == desc_level[i] && j < i))) begin
                    rank[i] = rank[i] + 3'd1;
                end
            end
        end
    end

    // Message boundaries of the positions
    reg [7:0] first_of_level;
    reg [7:0] last_of_level;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            first_of_level[i] = (i == 0) || (pos_level[i] != pos_level[(i + 7) % 8]);
            last_of_level[i] = (i == 7) || !pos_used[(i + 1) % 8] || (pos_level[i] != pos_level[(i + 1) % 8]);
        end
    end

    // Group number of each position: shorter groups seen up to it, less one
    wire [7:0] group_starts = pos_first & pos_used;
    reg  [2:0] group_of [0:7];

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            group_of[i] = 3'd7;
            for (j = 1; j <= i; j = j + 1) begin
                if (group_starts[j] && pos_level[j] != 5'd0) begin
                    group_of[i] = group_of[i] + 3'd1;
                end
            end
            if (pos_level[i] == 5'd0) begin
                group_of[i] = TALL;
            end
        end
    end

    // Group levels for the scheduler
    reg [6:0]  group_valid;
    reg [34:0] group_level;

    always @(*) begin
        group_valid = 7'd0;
        group_level = 35'd0;
        for (i = 0; i < 7; i = i + 1) begin
            for (j = 0; j < 8; j = j + 1) begin
                if (group_starts[j] && pos_kind[j] == i[2:0]) begin
                    group_valid[i] = 1'b1;
                    group_level[5*i +: 5] = group_level[5*i +: 5] | pos_level[j];
                end
            end
        end
    end

    // Accumulation over positions, one per step
    wire [2:0]  step_pos = decode_step[2:0] - 3'd7;
    wire        step_add = decode_step >= 5'd7 && decode_step <= 5'd14 && pos_used[step_pos];
    wire [5:0]  step_beats = pos_columns[step_pos][8:3] + {5'd0, pos_columns[step_pos][2:0] != 3'd0};

    always @(posedge clk) begin
        if (!rst_n || batch_clear) begin
            decode_step <= 5'd0;
            cfg_valid <= 1'b0;
            cfg_top_level <= 5'd0;
            cfg_group_valid <= 7'd0;
            cfg_group_level <= 35'd0;
        end else begin
            if (decode_step == 5'd0) begin
                if (batch_start) begin
                    decode_step <= 5'd1;
                    cfg_valid <= 1'b0;
                end
            end else if (decode_step == LAST_STEP) begin
                decode_step <= 5'd0;
                cfg_valid <= 1'b1;
            end else begin
                decode_step <= decode_step + 5'd1;
            end
            if (decode_step == 5'd1) begin
                cfg_top_level <= tallest;
            end
            if (decode_step == 5'd6) begin
                cfg_group_valid <= group_valid;
                cfg_group_level <= group_level;
            end
        end
    end

    always @(posedge clk) begin
        if (batch_start && decode_step == 5'd0) begin
            for (i = 0; i < 8; i = i + 1) begin
                desc_used[i] <= i < num_matrices;
                desc_height[i] <= log2_height[5*i +: 5];
                desc_columns[i] <= columns[9*i +: 9];
            end
        end

        if (decode_step == 5'd2) begin
            for (i = 0; i < 8; i = i + 1) begin
                desc_level[i] <= cfg_top_level - desc_height[i];
            end
            for (i = 0; i < 24; i = i + 1) begin
                top_mask[i] <= i < cfg_top_level;
            end
        end

        if (decode_step == 5'd3) begin
            pos_used <= 8'd0;
            for (i = 0; i < 8; i = i + 1) begin
                pos_matrix[i] <= 3'd0;
                pos_level[i] <= 5'd0;
                pos_height[i] <= 5'd0;
                pos_columns[i] <= 9'd0;
            end
            for (i = 0; i < 8; i = i + 1) begin
                if (desc_used[i]) begin
                    pos_used[rank[i]] <= 1'b1;
                    pos_matrix[rank[i]] <= i[2:0];
                    pos_level[rank[i]] <= desc_level[i];
                    pos_height[rank[i]] <= desc_height[i];
                    pos_columns[rank[i]] <= desc_columns[i];
                end
            end
        end

        if (decode_step == 5'd4) begin
            pos_first <= first_of_level;
            pos_last <= last_of_level;
        end

        if (decode_step == 5'd5) begin
            for (i = 0; i < 8; i = i + 1) begin
                pos_kind[i] <= group_of[i];
            end
        end

        if (decode_step == 5'd6) begin
            total_beats <= 33'd0;
            step_product <= 33'd0;
            for (i = 0; i < 8; i = i + 1) begin
                kind_words[i] <= 12'd0;
            end
        end

        // Beats of a position in one step, added in the next
        if (decode_step >= 5'd7 && decode_step <= 5'd15) begin
            step_product <= step_add ? ({27'd0, step_beats} << pos_height[step_pos]) : 33'd0;
            total_beats <= total_beats + step_product;
        end

        if (step_add) begin
            kind_words[pos_kind[step_pos]] <= kind_words[pos_kind[step_pos]] + {3'd0, pos_columns[step_pos]};
        end

        if (decode_step == LAST_STEP) begin
            for (i = 0; i < 8; i = i + 1) begin
                kind_blocks[i] <= kind_words[i][11:4] + {7'd0, kind_words[i][3:0] != 4'd0};
            end
        end
    end

    // Input buffer

    // Two beat entries: the free entry at the write pointer loads the ports every
    // cycle, so the inputs see no logic but the entry enable, which is registered
    reg [255:0] entry_data [0:1];
    reg [31:0]  entry_keep [0:1];
    reg         entry_last [0:1];
    reg [26:0]  entry_user [0:1];
    reg [1:0]   entry_valid;
    reg         entry_wr;
    reg         entry_rd;

    wire accept = row_tvalid && row_tready;

    always @(posedge clk) begin
        for (i = 0; i < 2; i = i + 1) begin
            if (entry_wr == i[0] && !entry_valid[i]) begin
                entry_data[i] <= row_tdata;
                entry_keep[i] <= row_tkeep;
                entry_last[i] <= row_tlast;
                entry_user[i] <= row_tuser;
            end
        end
    end

    wire [255:0] head_data = entry_data[entry_rd];
    wire [31:0]  head_keep = entry_keep[entry_rd];
    wire         head_last = entry_last[entry_rd];
    wire [26:0]  head_user = entry_user[entry_rd];
    wire         head_valid = entry_valid[entry_rd];

    // Expected stream order

    reg [2:0]  seq_pos;
    reg [23:0] seq_row;
    reg [23:0] group_row [0:6];
    reg [8:0]  words_left;
    reg        row_first;
    reg        rows_received;
    reg [32:0] beats_left;
    reg        accepted;

    wire [2:0]  cur_kind = pos_kind[seq_pos];
    wire        cur_tall = cur_kind == TALL;

    // Row of the current shorter group, read with constant indexes only
    reg  [23:0] cur_group_row;

    always @(*) begin
        cur_group_row = group_row[0];
        for (i = 1; i < 7; i = i + 1) begin
            if (cur_kind == i[2:0]) begin
                cur_group_row = group_row[i];
            end
        end
    end

    wire [23:0] cur_row = cur_tall ? seq_row : cur_group_row;
    wire [26:0] expected_user = {pos_matrix[seq_pos], cur_row};
    wire        row_end = words_left <= 9'd8;
    wire [3:0]  beat_words = row_end ? words_left[3:0] : 4'd8;
    wire        message_start = row_first && pos_first[seq_pos];
    wire        message_end = row_end && pos_last[seq_pos];

    reg [31:0] expected_keep;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            expected_keep[4*i +: 4] = (i < beat_words) ? 4'hF : 4'h0;
        end
    end

    wire tag_error = head_user != expected_user;
    wire length_error = (head_last != row_end) || (head_keep != expected_keep);

    // Positions due after this one: a group of level L is due when the low L
    // bits of the leaf row are all ones
    reg [4:0] trailing_ones;

    always @(*) begin
        trailing_ones = 5'd24;
        for (i = 23; i >= 0; i = i - 1) begin
            if (!seq_row[i]) begin
                trailing_ones = i[4:0];
            end
        end
    end

    reg [7:0] due_later;
    reg [2:0] next_pos;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            due_later[i] = pos_used[i] && (i > seq_pos) && (pos_level[i] <= trailing_ones);
        end
        next_pos = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (due_later[i]) begin
                next_pos = i[2:0];
            end
        end
    end

    wire leaf_done = due_later == 8'd0;
    wire last_leaf = seq_row == top_mask;

    // Block assembly

    reg [511:0] block_acc;
    reg [3:0]   word_offset;
    reg         first_pending;
    reg [2:0]   meta_kind;
    reg [23:0]  meta_index;

    reg [1:0]   fifo_count;

    wire [4:0] fill = {1'b0, word_offset} + {1'b0, beat_words};
    wire       complete = fill[4];
    wire       spill = complete && (fill[3:0] != 4'd0);
    wire [1:0] produced = {1'b0, complete} + {1'b0, message_end && (!complete || spill)};
    wire       room = ({1'b0, fifo_count} + {1'b0, produced}) <= 3'd2;
    wire       running = cfg_valid && !pk_error && !rows_received;
    wire       consume = head_valid && running && room;

    // Beat words rotated to the word offset
    reg [511:0] rotated;
    reg [3:0]   source;

    always @(*) begin
        for (i = 0; i < 16; i = i + 1) begin
            source = i[3:0] - word_offset;
            rotated[32*i +: 32] = source[3] ? 32'd0 : head_data[32*source[2:0] +: 32];
        end
    end

    reg [511:0] full_block;
    reg [511:0] rest_block;

    always @(*) begin
        for (i = 0; i < 16; i = i + 1) begin
            full_block[32*i +: 32] = (i >= word_offset) ? rotated[32*i +: 32] : block_acc[32*i +: 32];
            if (complete) begin
                rest_block[32*i +: 32] = (i < fill[3:0]) ? rotated[32*i +: 32] : 32'd0;
            end else if (i >= word_offset && i < fill[3:0]) begin
                rest_block[32*i +: 32] = rotated[32*i +: 32];
            end else begin
                rest_block[32*i +: 32] = block_acc[32*i +: 32];
            end
        end
    end

    wire [511:0] block_a = complete ? full_block : rest_block;
    wire         block_a_first = message_start || first_pending;
    wire [2:0]   new_kind = message_start ? cur_kind : meta_kind;
    wire [23:0]  new_index = message_start ? cur_row : meta_index;

    // Block FIFO

    reg [511:0] fifo_data [0:1];
    reg         fifo_first [0:1];
    reg [2:0]   fifo_kind [0:1];
    reg [23:0]  fifo_index [0:1];
    reg         fifo_wr;
    reg         fifo_rd;

    wire pop = wr_gnt;

    always @(posedge clk) begin
        if (consume && produced != 2'd0) begin
            fifo_data[fifo_wr] <= block_a;
            fifo_first[fifo_wr] <= block_a_first;
            fifo_kind[fifo_wr] <= new_kind;
            fifo_index[fifo_wr] <= new_index;
        end
        if (consume && produced == 2'd2) begin
            fifo_data[!fifo_wr] <= rest_block;
            fifo_first[!fifo_wr] <= 1'b0;
            fifo_kind[!fifo_wr] <= new_kind;
            fifo_index[!fifo_wr] <= new_index;
        end
    end

    // Control state

    wire [1:0] entries = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
    wire [1:0] entries_next = entries + {1'b0, accept} - {1'b0, consume};
    wire       error_now = consume && (tag_error || length_error);
    wire       flush = batch_clear || batch_start;

    // The beat count lags the handshake by a cycle to keep it off the input path
    wire last_taken = accepted ? (beats_left == 33'd1) : (beats_left == 33'd0);
    wire last_offered = accepted ? (beats_left == 33'd2) : (beats_left == 33'd1);

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            row_tready <= 1'b0;
            entry_valid <= 2'b00;
            entry_wr <= 1'b0;
            entry_rd <= 1'b0;
            seq_pos <= 3'd0;
            words_left <= 9'd0;
            row_first <= 1'b0;
            rows_received <= 1'b0;
            accepted <= 1'b0;
            word_offset <= 4'd0;
            first_pending <= 1'b0;
            fifo_count <= 2'd0;
            fifo_wr <= 1'b0;
            fifo_rd <= 1'b0;
            pk_error <= 1'b0;
            pk_error_code <= 2'd0;
            pk_rows_done <= 1'b0;
        end else begin
            if (accept) begin
                entry_valid[entry_wr] <= 1'b1;
                entry_wr <= !entry_wr;
            end
            if (consume) begin
                entry_valid[entry_rd] <= 1'b0;
                entry_rd <= !entry_rd;
            end

            // Stream set-up at the end of the decode. The wide state is cleared
            // here rather than by the batch pulses, to keep them off its flops.
            if (decode_step == LAST_STEP) begin
                seq_pos <= 3'd0;
                seq_row <= 24'd0;
                block_acc <= 512'd0;
                for (i = 0; i < 7; i = i + 1) begin
                    group_row[i] <= 24'd0;
                end
                words_left <= pos_columns[0];
                row_first <= 1'b1;
                beats_left <= total_beats;
            end else if (accepted) begin
                beats_left <= beats_left - 33'd1;
            end
            accepted <= accept;

            // Ready for the next cycle, from flops and the handshake only
            row_tready <= cfg_valid
                       && !pk_error
                       && !error_now
                       && !rows_received
                       && !last_taken
                       && !(accept && last_offered)
                       && (entries_next <= 2'd1);

            // Beat taken into the block under construction
            if (consume) begin
                if (error_now) begin
                    pk_error <= 1'b1;
                    pk_error_code <= tag_error ? 2'd1 : 2'd2;
                end

                if (row_end) begin
                    row_first <= 1'b1;
                    if (pos_last[seq_pos] && !cur_tall) begin
                        group_row[cur_kind] <= cur_group_row + 24'd1;
                    end
                    if (leaf_done) begin
                        seq_pos <= 3'd0;
                        seq_row <= seq_row + 24'd1;
                        words_left <= pos_columns[0];
                        if (last_leaf) begin
                            rows_received <= 1'b1;
                        end
                    end else begin
                        seq_pos <= next_pos;
                        words_left <= pos_columns[next_pos];
                    end
                end else begin
                    row_first <= 1'b0;
                    words_left <= words_left - 9'd8;
                end

                if (message_end) begin
                    block_acc <= 512'd0;
                    word_offset <= 4'd0;
                end else begin
                    block_acc <= rest_block;
                    word_offset <= fill[3:0];
                end
                first_pending <= block_a_first && (produced == 2'd0);
                meta_kind <= new_kind;
                meta_index <= new_index;
            end

            // FIFO pointers
            fifo_count <= fifo_count + (consume ? produced : 2'd0) - {1'b0, pop};
            if (consume) begin
                fifo_wr <= fifo_wr ^ produced[0];
            end
            if (pop) begin
                fifo_rd <= !fifo_rd;
            end

            pk_rows_done <= rows_received && (fifo_count == 2'd0) && !pk_error;
        end
    end

    // Block buffer writes

    reg [3:0] chunk;
    reg [3:0] chunk_offset;
    reg [3:0] current_message;

    wire       head_first = fifo_first[fifo_rd];
    wire [2:0] head_kind = fifo_kind[fifo_rd];
    wire       need_chunk = head_first || (chunk_offset == 4'd0);
    wire [3:0] write_chunk = need_chunk ? alloc_chunk : chunk;
    wire [3:0] write_offset = head_first ? 4'd0 : chunk_offset;

    assign wr_req = (fifo_count != 2'd0) && cfg_valid && !pk_error && (!need_chunk || alloc_gnt);
    assign wr_addr = {write_chunk, write_offset};
    assign wr_data = fifo_data[fifo_rd];
    assign alloc_req = need_chunk && wr_gnt;
    assign link_we = need_chunk && !head_first && wr_gnt;
    assign link_from = chunk;
    assign link_to = alloc_chunk;

    always @(posedge clk) begin
        if (!rst_n || batch_clear || batch_start) begin
            chunk <= 4'd0;
            chunk_offset <= 4'd0;
            current_message <= 4'd0;
            blk_written <= 1'b0;
            blk_msg <= 4'd0;
            msg_start <= 1'b0;
            msg_id <= 4'd0;
            msg_group_row <= 1'b0;
            msg_group <= 3'd0;
            msg_index <= 24'd0;
            msg_len <= 14'd0;
            msg_blocks <= 8'd0;
        end else begin
            blk_written <= wr_gnt;
            msg_start <= wr_gnt && head_first;
            if (wr_gnt) begin
                chunk <= write_chunk;
                chunk_offset <= write_offset + 4'd1;
                blk_msg <= head_first ? alloc_chunk : current_message;
                if (head_first) begin
                    current_message <= alloc_chunk;
                    msg_id <= alloc_chunk;
                    msg_group_row <= head_kind != TALL;
                    msg_group <= (head_kind == TALL) ? 3'd0 : head_kind;
                    msg_index <= fifo_index[fifo_rd];
                    msg_len <= {kind_words[head_kind], 2'b00};
                    msg_blocks <= kind_blocks[head_kind];
                end
            end
        end
    end

endmodule
