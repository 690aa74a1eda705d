// Caribou-MTB top level: Blake2s-256 Merkle tree builder
module caribou_mtb #(
    parameter CTX_ENTRIES = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,

    input  wire         row_tvalid,
    output wire         row_tready,
    input  wire [255:0] row_tdata,
    input  wire [31:0]  row_tkeep,
    input  wire         row_tlast,
    input  wire [26:0]  row_tuser,

    output wire         dig_tvalid,
    input  wire         dig_tready,
    output wire [255:0] dig_tdata,
    output wire [28:0]  dig_tuser,
    output wire         dig_tlast,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // Resets
    wire core_rst_n;
    wire apb_rst_n;

    mtb_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .rst_out_n (core_rst_n)
    );

    mtb_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .rst_out_n (apb_rst_n)
    );

    // APB registers and crossings
    wire         start_req_p;
    wire         abort_req_p;
    wire [3:0]   num_matrices_p;
    wire [39:0]  log2_height_p;
    wire [71:0]  columns_p;
    wire         start_ack_p;
    wire         core_busy_p;
    wire         core_in_reset_p;
    wire         done_rise_p;
    wire [255:0] root_p;
    wire [31:0]  cycles_p;
    wire [31:0]  compressions_p;
    wire [1:0]   error_code_p;

    wire         start_req;
    wire         abort_req;
    wire [3:0]   num_matrices;
    wire [39:0]  log2_height;
    wire [71:0]  columns;
    wire         start_ack;
    wire         core_busy;
    wire         core_done;
    wire [1:0]   core_error_code;
    wire [255:0] root;
    wire [31:0]  perf_cycles;
    wire [31:0]  perf_compressions;

    mtb_apb_regs u_apb_regs (
        .pclk          (pclk),
        .presetn       (apb_rst_n),
        .psel          (apb_psel),
        .penable       (apb_penable),
        .pwrite        (apb_pwrite),
        .paddr         (apb_paddr),
        .pwdata        (apb_pwdata),
        .prdata        (apb_prdata),
        .pready        (apb_pready),
        .pslverr       (apb_pslverr),
        .start_req     (start_req_p),
        .abort_req     (abort_req_p),
        .num_matrices  (num_matrices_p),
        .log2_height   (log2_height_p),
        .columns       (columns_p),
        .start_ack     (start_ack_p),
        .core_busy     (core_busy_p),
        .core_in_reset (core_in_reset_p),
        .done_rise     (done_rise_p),
        .root          (root_p),
        .cycles        (cycles_p),
        .compressions  (compressions_p),
        .error_code    (error_code_p)
    );

    mtb_cdc u_cdc (
        .pclk              (pclk),
        .presetn           (apb_rst_n),
        .clk               (clk),
        .rst_n             (core_rst_n),
        .start_req_p       (start_req_p),
        .abort_req_p       (abort_req_p),
        .num_matrices_p    (num_matrices_p),
        .log2_height_p     (log2_height_p),
        .columns_p         (columns_p),
        .start_ack_p       (start_ack_p),
        .core_busy_p       (core_busy_p),
        .core_in_reset_p   (core_in_reset_p),
        .done_rise_p       (done_rise_p),
        .root_p            (root_p),
        .cycles_p          (cycles_p),
        .compressions_p    (compressions_p),
        .error_code_p      (error_code_p),
        .start_req         (start_req),
        .abort_req         (abort_req),
        .num_matrices      (num_matrices),
        .log2_height       (log2_height),
        .columns           (columns),
        .start_ack         (start_ack),
        .core_busy         (core_busy),
        .core_done         (core_done),
        .core_error_code   (core_error_code),
        .root              (root),
        .perf_cycles       (perf_cycles),
        .perf_compressions (perf_compressions)
    );

    // Row packer and block buffer
    wire         batch_start;
    wire         batch_clear;
    wire [4:0]   cfg_top_level;
    wire [6:0]   cfg_group_valid;
    wire [34:0]  cfg_group_level;
    wire         cfg_valid;
    wire         msg_start;
    wire [3:0]   msg_id;
    wire         msg_group_row;
    wire [2:0]   msg_group;
    wire [23:0]  msg_index;
    wire [13:0]  msg_len;
    wire [7:0]   msg_blocks;
    wire         blk_written;
    wire [3:0]   blk_msg;
    wire         pk_error;
    wire [1:0]   pk_error_code;
    wire         pk_rows_done;

    wire         alloc_req;
    wire         alloc_gnt;
    wire [3:0]   alloc_chunk;
    wire         link_we;
    wire [3:0]   link_from;
    wire [3:0]   link_to;
    wire [3:0]   link_rd_chunk;
    wire [3:0]   link_rd_next;
    wire         blk_wr_req;
    wire [7:0]   blk_wr_addr;
    wire [511:0] blk_wr_data;
    wire         blk_wr_gnt;
    wire         blk_rd_req;
    wire [7:0]   blk_rd_addr;
    wire [511:0] blk_rd_data;
    wire         free_req;
    wire [3:0]   free_chunk;

    mtb_row_packer u_row_packer (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .batch_start     (batch_start),
        .batch_clear     (batch_clear),
        .num_matrices    (num_matrices),
        .log2_height     (log2_height),
        .columns         (columns),
        .row_tvalid      (row_tvalid),
        .row_tready      (row_tready),
        .row_tdata       (row_tdata),
        .row_tkeep       (row_tkeep),
        .row_tlast       (row_tlast),
        .row_tuser       (row_tuser),
        .cfg_top_level   (cfg_top_level),
        .cfg_group_valid (cfg_group_valid),
        .cfg_group_level (cfg_group_level),
        .cfg_valid       (cfg_valid),
        .msg_start       (msg_start),
        .msg_id          (msg_id),
        .msg_group_row   (msg_group_row),
        .msg_group       (msg_group),
        .msg_index       (msg_index),
        .msg_len         (msg_len),
        .msg_blocks      (msg_blocks),
        .blk_written     (blk_written),
        .blk_msg         (blk_msg),
        .pk_error        (pk_error),
        .pk_error_code   (pk_error_code),
        .pk_rows_done    (pk_rows_done),
        .alloc_req       (alloc_req),
        .alloc_gnt       (alloc_gnt),
        .alloc_chunk     (alloc_chunk),
        .link_we         (link_we),
        .link_from       (link_from),
        .link_to         (link_to),
        .wr_req          (blk_wr_req),
        .wr_addr         (blk_wr_addr),
        .wr_data         (blk_wr_data),
        .wr_gnt          (blk_wr_gnt)
    );

    mtb_block_buffer u_block_buffer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .clear         (batch_clear),
        .alloc_req     (alloc_req),
        .alloc_gnt     (alloc_gnt),
        .alloc_chunk   (alloc_chunk),
        .link_we       (link_we),
        .link_from     (link_from),
        .link_to       (link_to),
        .link_rd_chunk (link_rd_chunk),
        .link_rd_next  (link_rd_next),
        .wr_req        (blk_wr_req),
        .wr_addr       (blk_wr_addr),
        .wr_data       (blk_wr_data),
        .wr_gnt        (blk_wr_gnt),
        .rd_req        (blk_rd_req),
        .rd_addr       (blk_rd_addr),
        .rd_data       (blk_rd_data),
        .free_req      (free_req),
        .free_chunk    (free_chunk)
    );

    // Scheduler
    wire         issue_load;
    wire         issue_cont;
    wire         issue_first;
    wire [1:0]   issue_msg_src;
    wire [15:0]  issue_t;
    wire         issue_final;
    wire [3:0]   issue_entry;
    wire         blk_stage_load;
    wire         s1_in_valid;
    wire [3:0]   s1_in_round;
    wire         done_valid;
    wire [3:0]   done_entry;
    wire [255:0] done_digest;
    wire [3:0]   fin_entry;

    wire [3:0]   ctx_ra0;
    wire [3:0]   ctx_ra1;
    wire [3:0]   ctx_ra2;
    wire [255:0] ctx_rd0;
    wire [255:0] ctx_rd1;
    wire [255:0] ctx_rd2;
    wire [255:0] ctx_rd3;
    wire         ctx_we1;
    wire [3:0]   ctx_wa1;

    wire         lq_wr_valid;
    wire [4:0]   lq_wr_queue;
    wire [2:0]   lq_wr_slot;
    wire [255:0] lq_wr_data;
    wire         lq_fill_req;
    wire [4:0]   lq_fill_queue;
    wire [2:0]   lq_fill_slot;
    wire         lq_fill_gnt;
    wire [255:0] lq_fill_data;
    wire         lq_out_req;
    wire [4:0]   lq_out_queue;
    wire [2:0]   lq_out_slot;
    wire         lq_out_gnt;
    wire [255:0] lq_out_data;

    wire         out_clear;
    wire         out_stop;
    wire         out_push;
    wire [4:0]   out_push_level;
    wire [23:0]  out_push_index;
    wire         out_sent;
    wire [4:0]   out_sent_queue;
    wire [2:0]   out_sent_slot;
    wire [255:0] out_root;
    wire         out_root_accepted;
    wire         out_busy;

    mtb_scheduler #(
        .CTX_ENTRIES (CTX_ENTRIES)
    ) u_scheduler (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .start_req         (start_req),
        .abort_req         (abort_req),
        .start_ack         (start_ack),
        .core_busy         (core_busy),
        .core_done         (core_done),
        .core_error_code   (core_error_code),
        .root              (root),
        .perf_cycles       (perf_cycles),
        .perf_compressions (perf_compressions),
        .batch_start       (batch_start),
        .batch_clear       (batch_clear),
        .cfg_top_level     (cfg_top_level),
        .cfg_group_valid   (cfg_group_valid),
        .cfg_group_level   (cfg_group_level),
        .cfg_valid         (cfg_valid),
        .msg_start         (msg_start),
        .msg_id            (msg_id),
        .msg_group_row     (msg_group_row),
        .msg_group         (msg_group),
        .msg_index         (msg_index),
        .msg_len           (msg_len),
        .msg_blocks        (msg_blocks),
        .blk_written       (blk_written),
        .blk_msg           (blk_msg),
        .pk_error          (pk_error),
        .pk_error_code     (pk_error_code),
        .pk_rows_done      (pk_rows_done),
        .rd_req            (blk_rd_req),
        .rd_addr           (blk_rd_addr),
        .free_req          (free_req),
        .free_chunk        (free_chunk),
        .link_rd_chunk     (link_rd_chunk),
        .link_rd_next      (link_rd_next),
        .issue_load        (issue_load),
        .issue_cont        (issue_cont),
        .issue_first       (issue_first),
        .issue_msg_src     (issue_msg_src),
        .issue_t           (issue_t),
        .issue_final       (issue_final),
        .issue_entry       (issue_entry),
        .blk_stage_load    (blk_stage_load),
        .s1_in_valid       (s1_in_valid),
        .s1_in_round       (s1_in_round),
        .done_valid        (done_valid),
        .done_entry        (done_entry),
        .done_digest       (done_digest),
        .ctx_ra0           (ctx_ra0),
        .ctx_ra1           (ctx_ra1),
        .ctx_ra2           (ctx_ra2),
        .ctx_we1           (ctx_we1),
        .ctx_wa1           (ctx_wa1),
        .lq_wr_valid       (lq_wr_valid),
        .lq_wr_queue       (lq_wr_queue),
        .lq_wr_slot        (lq_wr_slot),
        .lq_wr_data        (lq_wr_data),
        .lq_fill_req       (lq_fill_req),
        .lq_fill_queue     (lq_fill_queue),
        .lq_fill_slot      (lq_fill_slot),
        .lq_fill_gnt       (lq_fill_gnt),
        .out_clear         (out_clear),
        .out_stop          (out_stop),
        .out_push          (out_push),
        .out_push_level    (out_push_level),
        .out_push_index    (out_push_index),
        .out_sent          (out_sent),
        .out_sent_queue    (out_sent_queue),
        .out_sent_slot     (out_sent_slot),
        .out_root          (out_root),
        .out_root_accepted (out_root_accepted),
        .out_busy          (out_busy)
    );

    // Context file and compression loop
    mtb_ctx_file #(
        .CTX_ENTRIES (CTX_ENTRIES)
    ) u_ctx_file (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .we0     (done_valid),
        .wa0     (done_entry),
        .wd0     (done_digest),
        .we1     (ctx_we1),
        .wa1     (ctx_wa1),
        .wd1     (lq_fill_data),
        .ra0     (ctx_ra0),
        .ra1     (ctx_ra1),
        .ra2     (ctx_ra2),
        .ra3     (fin_entry),
        .rd0     (ctx_rd0),
        .rd1     (ctx_rd1),
        .rd2     (ctx_rd2),
        .rd3     (ctx_rd3)
    );

    mtb_compress_loop u_compress_loop (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .issue_load     (issue_load),
        .issue_cont     (issue_cont),
        .issue_first    (issue_first),
        .issue_msg_src  (issue_msg_src),
        .issue_t        (issue_t),
        .issue_final    (issue_final),
        .issue_entry    (issue_entry),
        .ctx_r0_data    (ctx_rd0),
        .ctx_r1_data    (ctx_rd1),
        .ctx_r2_data    (ctx_rd2),
        .blk_stage_load (blk_stage_load),
        .blk_rd_data    (blk_rd_data),
        .fin_entry      (fin_entry),
        .ctx_r3_data    (ctx_rd3),
        .s1_in_valid    (s1_in_valid),
        .s1_in_round    (s1_in_round),
        .done_valid     (done_valid),
        .done_entry     (done_entry),
        .done_digest    (done_digest)
    );

    // Level queues and digest output
    mtb_level_queue u_level_queue (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .wr_valid   (lq_wr_valid),
        .wr_queue   (lq_wr_queue),
        .wr_slot    (lq_wr_slot),
        .wr_data    (lq_wr_data),
        .fill_req   (lq_fill_req),
        .fill_queue (lq_fill_queue),
        .fill_slot  (lq_fill_slot),
        .fill_gnt   (lq_fill_gnt),
        .fill_data  (lq_fill_data),
        .out_req    (lq_out_req),
        .out_queue  (lq_out_queue),
        .out_slot   (lq_out_slot),
        .out_gnt    (lq_out_gnt),
        .out_data   (lq_out_data)
    );

    mtb_digest_out u_digest_out (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .clear         (out_clear),
        .stop          (out_stop),
        .top_level     (cfg_top_level),
        .push          (out_push),
        .push_level    (out_push_level),
        .push_index    (out_push_index),
        .out_req       (lq_out_req),
        .out_queue     (lq_out_queue),
        .out_slot      (lq_out_slot),
        .out_gnt       (lq_out_gnt),
        .out_data      (lq_out_data),
        .sent          (out_sent),
        .sent_queue    (out_sent_queue),
        .sent_slot     (out_sent_slot),
        .dig_tvalid    (dig_tvalid),
        .dig_tready    (dig_tready),
        .dig_tdata     (dig_tdata),
        .dig_tuser     (dig_tuser),
        .dig_tlast     (dig_tlast),
        .root          (out_root),
        .root_accepted (out_root_accepted),
        .busy          (out_busy)
    );

endmodule
