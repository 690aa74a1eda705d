// Blake2s compression loop. Four stage registers form a ring, and each stage
// computes one half-layer of a round (column first halves, column second
// halves, diagonal first halves, diagonal second halves), so four independent
// compressions circulate and each takes ten passes. A slot either returns to
// stage 1 with its message reordered for the next round, or gives way to the
// job in the issue register; in round 10 stage 4 also folds in the chaining
// value and leaves h' in the low half of its state.
module mtb_compress_loop (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         issue_load,
    input  wire         issue_cont,
    input  wire         issue_first,
    input  wire [1:0]   issue_msg_src,
    input  wire [15:0]  issue_t,
    input  wire         issue_final,
    input  wire [3:0]   issue_entry,
    input  wire [255:0] ctx_r0_data,
    input  wire [255:0] ctx_r1_data,
    input  wire [255:0] ctx_r2_data,

    input  wire         blk_stage_load,
    input  wire [511:0] blk_rd_data,

    output wire [3:0]   fin_entry,
    input  wire [255:0] ctx_r3_data,

    output wire         s1_in_valid,
    output wire [3:0]   s1_in_round,

    output wire         done_valid,
    output wire [3:0]   done_entry,
    output wire [255:0] done_digest
);

    localparam [255:0] IV = {
        32'h5BE0CD19, 32'h1F83D9AB, 32'h9B05688C, 32'h510E527F,
        32'hA54FF53A, 32'h3C6EF372, 32'hBB67AE85, 32'h6A09E667
    };

    // Unkeyed, 32-byte digest
    localparam [255:0] H0 = IV ^ 256'h01010020;

    localparam [3:0] LAST_ROUND = 4'd10;

    // Message schedule, one row per round, word 0 in the top nibble
    function [63:0] sigma_row;
        input integer row;
        begin
            case (row)
                0: sigma_row = 64'h0123456789ABCDEF;
                1: sigma_row = 64'hEA489FD61C02B753;
                2: sigma_row = 64'hB8C052FDAE367194;
                3: sigma_row = 64'h7931DCBE265A40F8;
                4: sigma_row = 64'h905724AFE1BC683D;
                5: sigma_row = 64'h2C6A0B834D75FE19;
                6: sigma_row = 64'hC51FED4A0763928B;
                7: sigma_row = 64'hDB7EC13950F4862A;
                8: sigma_row = 64'h6FE9B308C2D714A5;
                default: sigma_row = 64'hA2847615FB9E3CD0;
            endcase
        end
    endfunction

    function [3:0] sigma;
        input integer row;
        input integer column;
        reg [63:0] words;
        begin
            words = sigma_row(row);
            sigma = words[60 - 4 * column +: 4];
        end
    endfunction

    // Message words in the order of round row + 1, from the order of round row
    function [511:0] reorder;
        input [511:0] message;
        input integer row;
        integer target;
        integer source;
        begin
            reorder = message;
            for (target = 0; target < 16; target = target + 1) begin
                for (source = 0; source < 16; source = source + 1) begin
                    if (sigma(row, source) == sigma(row + 1, target)) begin
                        reorder[32 * target +: 32] = message[32 * source +: 32];
                    end
                end
            end
        end
    endfunction

    // Issue register
    reg         ir_valid;
    reg         ir_first;
    reg [3:0]   ir_entry;
    reg [511:0] ir_v;
    reg [511:0] ir_m;
    reg [511:0] bs_block;

    // Stage registers
    reg         s1_valid;
    reg [3:0]   s1_round;
    reg [3:0]   s1_entry;
    reg         s1_first;
    reg [511:0] s1_v;
    reg [511:0] s1_m;

    reg         s2_valid;
    reg [3:0]   s2_round;
    reg [3:0]   s2_entry;
    reg         s2_first;
    reg [511:0] s2_v;
    reg [511:0] s2_m;

    reg         s3_valid;
    reg [3:0]   s3_round;
    reg [3:0]   s3_entry;
    reg         s3_first;
    reg [511:0] s3_v;
    reg [511:0] s3_m;
    reg [255:0] h_fin;

    reg         s4_valid;
    reg [3:0]   s4_round;
    reg [3:0]   s4_entry;
    reg         s4_first;
    reg [511:0] s4_v;
    reg [511:0] s4_m;

    // Stage 1 input selects, one copy per 64 bits
    reg         return_q;
    reg [3:0]   take_h_q;
    reg [11:0]  take_issue_q;

    // Staging register
    always @(posedge clk) begin
        if (blk_stage_load) begin
            bs_block <= blk_rd_data;
        end
    end

    // Issue register load
    reg [511:0] issue_message;

    always @(*) begin
        case (issue_msg_src)
            2'd1: issue_message = {ctx_r2_data, ctx_r1_data};
            2'd2: issue_message = {256'b0, ctx_r1_data};
            default: issue_message = bs_block;
        endcase
    end

    wire [31:0] final_mask = issue_final ? 32'hFFFFFFFF : 32'h0;
    wire [255:0] issue_v_high = {
        IV[255:224], IV[223:192] ^ final_mask, IV[191:160], IV[159:128] ^ {16'b0, issue_t},
        IV[127:0]
    };

    always @(posedge clk) begin
        if (!rst_n) begin
            ir_valid <= 1'b0;
        end else begin
            ir_valid <= issue_load;
        end
    end

    always @(posedge clk) begin
        if (issue_load) begin
            ir_first <= issue_first;
            ir_entry <= issue_entry;
            ir_v[255:0] <= issue_first ? H0 : ctx_r0_data;
            ir_v[511:256] <= issue_v_high;
            ir_m <= issue_message;
        end
    end

    // Stage 1 input selects
    // The select of the re-entry mux is decided here a cycle ahead, from S3,
    // and kept in 16 copies so that no single flop drives the 1,024 mux bits.
    // Synthesis must keep the copies apart rather than merge equal registers.
    wire returning_next = s3_valid && (s3_round != LAST_ROUND);
    wire take_issue_next = issue_load && !returning_next;
    wire take_h_next = take_issue_next && !issue_cont;

    always @(posedge clk) begin
        if (!rst_n) begin
            return_q <= 1'b0;
            take_h_q <= 4'b0;
            take_issue_q <= 12'b0;
        end else begin
            return_q <= returning_next;
            take_h_q <= {4{take_h_next}};
            take_issue_q <= {12{take_issue_next}};
        end
    end

    // Re-entry mux
    // A chained block takes v[0..7] from S4 like a returning slot, because
    // S4 holds the h' of its previous block in that cycle.
    wire [511:0] s1_in_v;
    wire [511:0] s1_in_m;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : low_state_mux
            assign s1_in_v[64 * lane +: 64] = take_h_q[lane] ? ir_v[64 * lane +: 64] : s4_v[64 * lane +: 64];
        end
        for (lane = 4; lane < 8; lane = lane + 1) begin : high_state_mux
            assign s1_in_v[64 * lane +: 64] = take_issue_q[lane - 4] ? ir_v[64 * lane +: 64] : s4_v[64 * lane +: 64];
        end
        for (lane = 0; lane < 8; lane = lane + 1) begin : message_mux
            assign s1_in_m[64 * lane +: 64] = take_issue_q[lane + 4] ? ir_m[64 * lane +: 64] : s4_m[64 * lane +: 64];
        end
    endgenerate

    assign s1_in_valid = return_q || ir_valid;
    assign s1_in_round = return_q ? s4_round + 4'd1 : 4'd1;
    wire [3:0] s1_in_entry = return_q ? s4_entry : ir_entry;
    wire s1_in_first = return_q ? s4_first : ir_first;

    // Half-layers
    wire [511:0] s1_next_v;
    wire [511:0] s2_next_v;
    wire [511:0] s3_next_v;
    wire [511:0] s4_next_v;

    wire [127:0] diagonal_a;
    wire [127:0] diagonal_b;
    wire [127:0] diagonal_c;
    wire [127:0] diagonal_d;

    wire s3_last = (s3_round == LAST_ROUND);
    wire [31:0] last_mask = s3_last ? 32'hFFFFFFFF : 32'h0;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : column_first
            localparam integer A = g;
            localparam integer B = 4 + g;
            localparam integer C = 8 + g;
            localparam integer D = 12 + g;
            wire [31:0] a = s1_in_v[32 * A +: 32];
            wire [31:0] b = s1_in_v[32 * B +: 32];
            wire [31:0] c = s1_in_v[32 * C +: 32];
            wire [31:0] d = s1_in_v[32 * D +: 32];
            wire [31:0] m = s1_in_m[32 * (2 * g) +: 32];
            wire [31:0] a_sum = a + b + m;
            wire [31:0] d_mix = d ^ a_sum;
            wire [31:0] d_new = {d_mix[15:0], d_mix[31:16]};
            wire [31:0] c_sum = c + d_new;
            wire [31:0] b_mix = b ^ c_sum;
            assign s1_next_v[32 * A +: 32] = a_sum;
            assign s1_next_v[32 * B +: 32] = {b_mix[11:0], b_mix[31:12]};
            assign s1_next_v[32 * C +: 32] = c_sum;
            assign s1_next_v[32 * D +: 32] = d_new;
        end

        for (g = 0; g < 4; g = g + 1) begin : column_second
            localparam integer A = g;
            localparam integer B = 4 + g;
            localparam integer C = 8 + g;
            localparam integer D = 12 + g;
            wire [31:0] a = s1_v[32 * A +: 32];
            wire [31:0] b = s1_v[32 * B +: 32];
            wire [31:0] c = s1_v[32 * C +: 32];
            wire [31:0] d = s1_v[32 * D +: 32];
            wire [31:0] m = s1_m[32 * (2 * g + 1) +: 32];
            wire [31:0] a_sum = a + b + m;
            wire [31:0] d_mix = d ^ a_sum;
            wire [31:0] d_new = {d_mix[7:0], d_mix[31:8]};
            wire [31:0] c_sum = c + d_new;
            wire [31:0] b_mix = b ^ c_sum;
            assign s2_next_v[32 * A +: 32] = a_sum;
            assign s2_next_v[32 * B +: 32] = {b_mix[6:0], b_mix[31:7]};
            assign s2_next_v[32 * C +: 32] = c_sum;
            assign s2_next_v[32 * D +: 32] = d_new;
        end

        for (g = 0; g < 4; g = g + 1) begin : diagonal_first
            localparam integer A = g;
            localparam integer B = 4 + (g + 1) % 4;
            localparam integer C = 8 + (g + 2) % 4;
            localparam integer D = 12 + (g + 3) % 4;
            wire [31:0] a = s2_v[32 * A +: 32];
            wire [31:0] b = s2_v[32 * B +: 32];
            wire [31:0] c = s2_v[32 * C +: 32];
            wire [31:0] d = s2_v[32 * D +: 32];
            wire [31:0] m = s2_m[32 * (8 + 2 * g) +: 32];
            wire [31:0] a_sum = a + b + m;
            wire [31:0] d_mix = d ^ a_sum;
            wire [31:0] d_new = {d_mix[15:0], d_mix[31:16]};
            wire [31:0] c_sum = c + d_new;
            wire [31:0] b_mix = b ^ c_sum;
            assign s3_next_v[32 * A +: 32] = a_sum;
            assign s3_next_v[32 * B +: 32] = {b_mix[11:0], b_mix[31:12]};
            assign s3_next_v[32 * C +: 32] = c_sum;
            assign s3_next_v[32 * D +: 32] = d_new;
        end

        for (g = 0; g < 4; g = g + 1) begin : diagonal_second
            localparam integer A = g;
            localparam integer B = 4 + (g + 1) % 4;
            localparam integer C = 8 + (g + 2) % 4;
            localparam integer D = 12 + (g + 3) % 4;
            wire [31:0] a = s3_v[32 * A +: 32];
            wire [31:0] b = s3_v[32 * B +: 32];
            wire [31:0] c = s3_v[32 * C +: 32];
            wire [31:0] d = s3_v[32 * D +: 32];
            wire [31:0] m = s3_m[32 * (9 + 2 * g) +: 32];
            wire [31:0] a_sum = a + b + m;
            wire [31:0] d_mix = d ^ a_sum;
            wire [31:0] d_new = {d_mix[7:0], d_mix[31:8]};
            wire [31:0] c_sum = c + d_new;
            assign diagonal_a[32 * g +: 32] = a_sum;
            assign diagonal_b[32 * g +: 32] = b;
            assign diagonal_c[32 * g +: 32] = c_sum;
            assign diagonal_d[32 * g +: 32] = d_new;
            assign s4_next_v[32 * C +: 32] = c_sum;
            assign s4_next_v[32 * D +: 32] = d_new;
        end

        // Finalization h'[w] = h[w] ^ v[w] ^ v[w + 8] in round 10.
        // Word w of the a row pairs with the c output of diagonal (w + 2) % 4,
        // and word w of the b row with the d output of diagonal (w + 1) % 4.
        // The b term is folded in ahead of the last XOR, rotated left by 7, so
        // that the late c_sum still meets a single XOR as in the other stages.
        for (g = 0; g < 4; g = g + 1) begin : finalize
            localparam integer A_PAIR = (g + 2) % 4;
            localparam integer B_SOURCE = (g + 3) % 4;
            localparam integer B_PAIR = (g + 1) % 4;
            wire [31:0] a_sum = diagonal_a[32 * g +: 32];
            wire [31:0] a_early = h_fin[32 * g +: 32] ^ a_sum;
            wire [31:0] a_final = diagonal_c[32 * A_PAIR +: 32] ^ a_early;
            wire [31:0] b_fold = last_mask & (h_fin[32 * (4 + g) +: 32] ^ diagonal_d[32 * B_PAIR +: 32]);
            wire [31:0] b_early = diagonal_b[32 * B_SOURCE +: 32] ^ {b_fold[24:0], b_fold[31:25]};
            wire [31:0] b_mix = b_early ^ diagonal_c[32 * B_SOURCE +: 32];
            assign s4_next_v[32 * g +: 32] = s3_last ? a_final : a_sum;
            assign s4_next_v[32 * (4 + g) +: 32] = {b_mix[6:0], b_mix[31:7]};
        end
    endgenerate

    // Message order for the next round
    reg [511:0] s4_next_m;

    always @(*) begin
        case (s3_round)
            4'd1: s4_next_m = reorder(s3_m, 0);
            4'd2: s4_next_m = reorder(s3_m, 1);
            4'd3: s4_next_m = reorder(s3_m, 2);
            4'd4: s4_next_m = reorder(s3_m, 3);
            4'd5: s4_next_m = reorder(s3_m, 4);
            4'd6: s4_next_m = reorder(s3_m, 5);
            4'd7: s4_next_m = reorder(s3_m, 6);
            4'd8: s4_next_m = reorder(s3_m, 7);
            4'd9: s4_next_m = reorder(s3_m, 8);
            default: s4_next_m = s3_m;
        endcase
    end

    // Stage tags
    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_round <= 4'd0;
            s2_valid <= 1'b0;
            s2_round <= 4'd0;
            s3_valid <= 1'b0;
            s3_round <= 4'd0;
            s4_valid <= 1'b0;
            s4_round <= 4'd0;
        end else begin
            s1_valid <= s1_in_valid;
            s1_round <= s1_in_round;
            s2_valid <= s1_valid;
            s2_round <= s1_round;
            s3_valid <= s2_valid;
            s3_round <= s2_round;
            s4_valid <= s3_valid;
            s4_round <= s3_round;
        end
    end

    // Stage data
    always @(posedge clk) begin
        s1_entry <= s1_in_entry;
        s1_first <= s1_in_first;
        s1_v <= s1_next_v;
        s1_m <= s1_in_m;
        s2_entry <= s1_entry;
        s2_first <= s1_first;
        s2_v <= s2_next_v;
        s2_m <= s1_m;
        s3_entry <= s2_entry;
        s3_first <= s2_first;
        s3_v <= s3_next_v;
        s3_m <= s2_m;
        h_fin <= s2_first ? H0 : ctx_r3_data;
        s4_entry <= s3_entry;
        s4_first <= s3_first;
        s4_v <= s4_next_v;
        s4_m <= s4_next_m;
    end

    assign fin_entry = s2_entry;

    assign done_valid = s4_valid && (s4_round == LAST_ROUND);
    assign done_entry = s4_entry;
    assign done_digest = s4_v[255:0];

endmodule
