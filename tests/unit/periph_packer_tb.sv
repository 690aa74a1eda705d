// Unit testbench of the row packer with the block buffer
`timescale 1ns / 1ps

module periph_packer_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Packer and buffer
  logic         batch_start = 1'b0;
  logic         batch_clear = 1'b0;
  logic [3:0]   num_matrices = '0;
  logic [39:0]  log2_height = '0;
  logic [71:0]  columns = '0;

  logic         row_tvalid = 1'b0;
  wire          row_tready;
  logic [255:0] row_tdata = '0;
  logic [31:0]  row_tkeep = '0;
  logic         row_tlast = 1'b0;
  logic [26:0]  row_tuser = '0;

  wire [4:0]    cfg_top_level;
  wire [6:0]    cfg_group_valid;
  wire [34:0]   cfg_group_level;
  wire          cfg_valid;
  wire          msg_start;
  wire [3:0]    msg_id;
  wire          msg_group_row;
  wire [2:0]    msg_group;
  wire [23:0]   msg_index;
  wire [13:0]   msg_len;
  wire [7:0]    msg_blocks;
  wire          blk_written;
  wire [3:0]    blk_msg;
  wire          pk_error;
  wire [1:0]    pk_error_code;
  wire          pk_rows_done;

  wire          alloc_req;
  wire          alloc_gnt;
  wire [3:0]    alloc_chunk;
  wire          link_we;
  wire [3:0]    link_from;
  wire [3:0]    link_to;
  wire  [3:0]   link_rd_chunk;
  wire [3:0]    link_rd_next;
  wire          wr_req;
  wire [7:0]    wr_addr;
  wire [511:0]  wr_data;
  wire          wr_gnt;
  logic         rd_req = 1'b0;
  logic [7:0]   rd_addr = '0;
  wire [511:0]  rd_data;
  logic         free_req = 1'b0;
  logic [3:0]   free_chunk = '0;

  mtb_row_packer dut (.*);

  mtb_block_buffer buffer (
    .clk(clk), .rst_n(rst_n), .clear(batch_clear),
    .alloc_req(alloc_req), .alloc_gnt(alloc_gnt), .alloc_chunk(alloc_chunk),
    .link_we(link_we), .link_from(link_from), .link_to(link_to),
    .link_rd_chunk(link_rd_chunk), .link_rd_next(link_rd_next),
    .wr_req(wr_req), .wr_addr(wr_addr), .wr_data(wr_data), .wr_gnt(wr_gnt),
    .rd_req(rd_req), .rd_addr(rd_addr), .rd_data(rd_data),
    .free_req(free_req), .free_chunk(free_chunk)
  );

  int errors = 0;

  task automatic fail(string text);
    $display("FAIL at %0t: %s", $time, text);
    errors++;
    if (errors > 10) $fatal(1, "too many errors");
  endtask

  // Deterministic test data
  function automatic bit [31:0] data_word(bit [31:0] s, int m, int r, int c);
    bit [31:0] x;
    x = (s * 32'h9E3779B9) ^ (32'(m) * 32'h85EBCA6B) ^ (32'(r) * 32'hC2B2AE35) ^ (32'(c) * 32'h27D4EB2F);
    x ^= x >> 16;
    x = x * 32'h7FEB352D;
    x ^= x >> 15;
    x = x * 32'h846CA68B;
    x ^= x >> 16;
    return x;
  endfunction

  // Expected messages and beats
  typedef struct {
    bit          group_row;
    int          group;
    int          index;
    int          words;
    bit [31:0]   data[$];
  } message_t;

  typedef struct {
    bit [255:0] data;
    bit [31:0]  keep;
    bit         last;
    bit [26:0]  user;
  } beat_t;

  message_t expected[$];
  beat_t    beats[$];

  int  batch_count;
  int  batch_height[8];
  int  batch_columns[8];
  bit [31:0] seed;

  task automatic build_batch();
    int top;
    int level[8];
    int group_level[$];
    int group_of[8];

    expected.delete();
    beats.delete();
    top = 0;
    for (int m = 0; m < batch_count; m++) if (batch_height[m] > top) top = batch_height[m];
    for (int m = 0; m < batch_count; m++) begin
      level[m] = top - batch_height[m];
      if (level[m] != 0) begin
        bit found = 0;
        foreach (group_level[g]) if (group_level[g] == level[m]) found = 1;
        if (!found) group_level.push_back(level[m]);
      end
    end
    group_level.sort();
    for (int m = 0; m < batch_count; m++) begin
      group_of[m] = -1;
      foreach (group_level[g]) if (group_level[g] == level[m]) group_of[m] = g;
    end

    for (int r = 0; r < (1 << top); r++) begin
      for (int g = -1; g < group_level.size(); g++) begin
        message_t msg;
        int row;
        if (g >= 0 && ((r + 1) % (1 << group_level[g])) != 0) continue;
        row = (g < 0) ? r : (r >> group_level[g]);
        msg.group_row = g >= 0;
        msg.group = (g < 0) ? 0 : g;
        msg.index = row;
        msg.words = 0;
        for (int m = 0; m < batch_count; m++) begin
          if (group_of[m] != g) continue;
          for (int b = 0; b < (batch_columns[m] + 7) / 8; b++) begin
            beat_t beat;
            int words;
            words = batch_columns[m] - 8 * b;
            if (words > 8) words = 8;
            for (int k = 0; k < 8; k++)
              beat.data[32*k +: 32] = (k < words) ? data_word(seed, m, row, 8 * b + k) : $urandom();
            beat.keep = (words == 8) ? 32'hFFFF_FFFF : (32'h1 << (4 * words)) - 1;
            beat.last = (8 * b + words) == batch_columns[m];
            beat.user = {3'(m), 24'(row)};
            beats.push_back(beat);
          end
          for (int c = 0; c < batch_columns[m]; c++) msg.data.push_back(data_word(seed, m, row, c));
          msg.words += batch_columns[m];
        end
        expected.push_back(msg);
      end
    end
  endtask

  // Row source
  longint cycle = 0;
  longint first_accept = -1;
  longint last_accept = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (row_tvalid && row_tready) begin
      if (first_accept < 0) first_accept <= cycle;
      last_accept <= cycle;
    end
  end

  int gap_percent = 0;
  bit source_on = 0;
  int beat_index = 0;

  always @(posedge clk) begin
    if (row_tvalid && row_tready) begin
      beat_index <= beat_index + 1;
      row_tvalid <= 1'b0;
    end
    if (source_on && (!row_tvalid || row_tready)) begin
      int next;
      next = beat_index + ((row_tvalid && row_tready) ? 1 : 0);
      if (next < beats.size() && $urandom_range(0, 99) >= gap_percent) begin
        row_tvalid <= 1'b1;
        row_tdata <= beats[next].data;
        row_tkeep <= beats[next].keep;
        row_tlast <= beats[next].last;
        row_tuser <= beats[next].user;
      end else begin
        row_tvalid <= 1'b0;
      end
    end
  end

  // Scheduler model: takes message and block events, reads every block back.
  // Messages are kept in a ring by arrival, as a first chunk can start a new
  // message while an older message of that first chunk is still being read.
  message_t by_id[32];
  int       id_blocks[32];
  int       id_written[32];
  int       id_read[32];
  int       id_chunk[32];
  int       id_first[32];
  bit       id_open[32];
  int       writing_id = 0;
  int       message_count = 0;
  int       block_count = 0;
  int       read_order[$];
  int       stall_percent = 0;
  bit       reads_off = 0;
  int       hold_cycles = 0;
  bit       read_pending = 0;
  bit       read_issued = 0;
  int       pending_id;
  int       pending_block;
  int       issued_id;
  int       issued_block;

  assign link_rd_chunk = (read_order.size() != 0) ? 4'(id_chunk[read_order[0]]) : 4'd0;

  always @(posedge clk) begin
    free_req <= 1'b0;
    rd_req <= 1'b0;

    // Check of the block read in the previous cycle
    if (read_pending) begin
      bit [511:0] want;
      for (int k = 0; k < 16; k++) begin
        int w;
        w = 16 * pending_block + k;
        want[32*k +: 32] = (w < by_id[pending_id].words) ? by_id[pending_id].data[w] : 32'd0;
      end
      if (rd_data !== want) begin
        fail($sformatf("message %0d (index %0d) block %0d differs", pending_id,
                       by_id[pending_id].index, pending_block));
        for (int k = 0; k < 16; k++)
          if (rd_data[32*k +: 32] !== want[32*k +: 32])
            $display("  word %0d: %08h, expected %08h", k, rd_data[32*k +: 32], want[32*k +: 32]);
      end
      block_count++;
      read_pending = 0;
    end
    if (read_issued) begin
      read_pending = 1;
      pending_id = issued_id;
      pending_block = issued_block;
      read_issued = 0;
    end

    // Next read, with random stalls
    if (reads_off) begin
    end else if (hold_cycles > 0) begin
      hold_cycles--;
    end else if ($urandom_range(0, 99) < stall_percent) begin
      hold_cycles = $urandom_range(0, 40);
    end else if (read_order.size() > 0) begin
      int id;
      int k;
      int chunk;
      id = read_order.pop_front();
      k = id_read[id];
      chunk = id_chunk[id];
      // A chunk is freed only once its link has been followed, because a freed
      // chunk can be taken and linked again at once
      if (k != 0 && k % 16 == 0) begin
        free_req <= 1'b1;
        free_chunk <= 4'(chunk);
        chunk = int'(link_rd_next);
        id_chunk[id] = chunk;
      end
      rd_req <= 1'b1;
      rd_addr <= {4'(chunk), 4'(k % 16)};
      read_issued = 1;
      issued_id = id;
      issued_block = k;
      id_read[id] = k + 1;
      if (k + 1 == id_blocks[id]) begin
        free_req <= 1'b1;
        free_chunk <= 4'(chunk);
      end
      if (k + 1 == id_blocks[id]) id_open[id] = 0;
    end else if ($urandom_range(0, 3) == 0) begin
      // Idle reads steal the port now and then
      rd_req <= 1'b1;
      rd_addr <= 8'($urandom());
    end

    if (rst_n && msg_start) begin
      message_t msg;
      if (expected.size() == 0) begin
        fail("message beyond the expected ones");
      end else begin
        msg = expected.pop_front();
        if (msg_group_row != msg.group_row || (msg.group_row && msg_group != 3'(msg.group))
            || msg_index != 24'(msg.index) || msg_len != 14'(4 * msg.words)
            || msg_blocks != 8'((msg.words + 15) / 16))
          fail($sformatf("message %0d: got group_row %0d group %0d index %0d len %0d blocks %0d, expected %0d %0d %0d %0d %0d",
                         message_count, msg_group_row, msg_group, msg_index, msg_len, msg_blocks,
                         msg.group_row, msg.group, msg.index, 4 * msg.words, (msg.words + 15) / 16));
        writing_id = message_count % 32;
        if (id_open[writing_id]) fail("more than 32 messages open");
        by_id[writing_id] = msg;
        id_blocks[writing_id] = (msg.words + 15) / 16;
        id_written[writing_id] = 0;
        id_read[writing_id] = 0;
        id_chunk[writing_id] = msg_id;
        id_first[writing_id] = msg_id;
        id_open[writing_id] = 1;
        message_count++;
      end
    end

    if (rst_n && blk_written) begin
      if (!id_open[writing_id] || blk_msg != 4'(id_first[writing_id])) begin
        fail($sformatf("block of message %0d, which is not the one written", blk_msg));
      end else begin
        id_written[writing_id]++;
        if (id_written[writing_id] > id_blocks[writing_id]) fail("too many blocks in a message");
        read_order.push_back(writing_id);
      end
    end

  end

  // row_tready must stay low once every beat is in, and outside a batch
  bit tready_low_ok = 1;

  always @(posedge clk) begin
    if (tready_low_ok && row_tready) fail("row_tready high outside a batch");
  end

  task automatic clear_batch();
    @(posedge clk);
    batch_clear <= 1'b1;
    @(posedge clk);
    batch_clear <= 1'b0;
    repeat (3) @(posedge clk);
    for (int i = 0; i < 32; i++) id_open[i] = 0;
    read_order.delete();
  endtask

  task automatic start_batch();
    for (int m = 0; m < 8; m++) begin
      log2_height[5*m +: 5] <= (m < batch_count) ? 5'(batch_height[m]) : 5'd0;
      columns[9*m +: 9] <= (m < batch_count) ? 9'(batch_columns[m]) : 9'd0;
    end
    num_matrices <= 4'(batch_count);
    build_batch();
    total_blocks = 0;
    foreach (expected[i]) total_blocks += (expected[i].words + 15) / 16;
    beat_index = 0;
    first_accept = -1;
    message_count = 0;
    block_count = 0;
    @(posedge clk);
    batch_start <= 1'b1;
    @(posedge clk);
    batch_start <= 1'b0;
    tready_low_ok = 0;
    source_on = 1;
  endtask

  int total_blocks;

  task automatic run_batch(string name);
    int timeout;
    start_batch();
    timeout = 0;
    while (beat_index < beats.size() && timeout < 2000000) begin
      @(posedge clk);
      timeout++;
    end
    tready_low_ok = 1;
    reads_off = 0;
    while ((!pk_rows_done || read_order.size() != 0 || read_pending || read_issued) && timeout < 2000000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (4) @(posedge clk);
    if (timeout >= 2000000) fail($sformatf("%s: timeout with %0d of %0d beats", name, beat_index, beats.size()));
    if (pk_error) fail($sformatf("%s: error code %0d", name, pk_error_code));
    if (expected.size() != 0) fail($sformatf("%s: %0d messages missing", name, expected.size()));
    if (block_count != total_blocks) fail($sformatf("%s: %0d of %0d blocks read", name, block_count, total_blocks));
    $display("%s: %0d beats in %0d cycles, %0d messages, %0d blocks checked", name, beats.size(),
             last_accept - first_accept + 1, message_count, block_count);
    source_on = 0;
    clear_batch();
  endtask

  // Corrupts one beat and expects the error code
  task automatic run_error(string name, int beat, int kind, int code);
    int timeout;
    start_batch();
    case (kind)
      0: beats[beat].user[23:0] = beats[beat].user[23:0] + 1;
      1: beats[beat].user[26:24] = beats[beat].user[26:24] + 1;
      2: beats[beat].last = !beats[beat].last;
      default: beats[beat].keep = beats[beat].keep >> 4;
    endcase
    timeout = 0;
    while (!pk_error && timeout < 100000) begin
      @(posedge clk);
      timeout++;
    end
    if (!pk_error) fail($sformatf("%s: no error", name));
    else if (pk_error_code != 2'(code)) fail($sformatf("%s: code %0d, expected %0d", name, pk_error_code, code));
    @(posedge clk);
    tready_low_ok = 1;
    repeat (20) @(posedge clk);
    $display("%s: error code %0d after beat %0d of %0d", name, pk_error_code, beat_index, beats.size());
    source_on = 0;
    row_tvalid <= 1'b0;
    clear_batch();
  endtask

  task automatic set_batch(int count, int heights[8], int widths[8]);
    batch_count = count;
    batch_height = heights;
    batch_columns = widths;
    seed = $urandom();
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    set_batch(1, '{4, 0, 0, 0, 0, 0, 0, 0}, '{8, 0, 0, 0, 0, 0, 0, 0});
    run_batch("one beat leaves");

    set_batch(1, '{5, 0, 0, 0, 0, 0, 0, 0}, '{1, 0, 0, 0, 0, 0, 0, 0});
    run_batch("one word leaves");

    gap_percent = 30;
    set_batch(3, '{6, 6, 6, 0, 0, 0, 0, 0}, '{9, 17, 3, 0, 0, 0, 0, 0});
    run_batch("three matrices, odd widths");

    gap_percent = 0;
    set_batch(4, '{7, 5, 7, 4, 0, 0, 0, 0}, '{100, 7, 256, 33, 0, 0, 0, 0});
    run_batch("two groups");

    stall_percent = 5;
    set_batch(8, '{8, 4, 6, 8, 4, 5, 6, 4}, '{13, 8, 24, 1, 40, 255, 16, 64});
    run_batch("eight matrices, four heights");

    reads_off = 1;
    set_batch(1, '{4, 0, 0, 0, 0, 0, 0, 0}, '{256, 0, 0, 0, 0, 0, 0, 0});
    run_batch("full buffer, no reads during the stream");

    stall_percent = 10;
    set_batch(8, '{4, 4, 4, 4, 4, 4, 4, 4}, '{256, 256, 256, 256, 256, 256, 256, 256});
    run_batch("widest rows, slow reader");

    stall_percent = 0;
    gap_percent = 20;
    set_batch(2, '{6, 4, 0, 0, 0, 0, 0, 0}, '{15, 2, 0, 0, 0, 0, 0, 0});
    run_batch("group of two-word rows");

    gap_percent = 0;
    set_batch(2, '{5, 5, 0, 0, 0, 0, 0, 0}, '{20, 12, 0, 0, 0, 0, 0, 0});
    run_error("tag row error", 7, 0, 1);
    run_error("tag matrix error", 12, 1, 1);
    run_error("tlast error", 9, 2, 2);
    run_error("tkeep error", 11, 3, 2);

    set_batch(1, '{4, 0, 0, 0, 0, 0, 0, 0}, '{3, 0, 0, 0, 0, 0, 0, 0});
    run_batch("after errors");

    if (errors == 0) $display("PASS periph_packer_tb");
    else $fatal(1, "FAIL periph_packer_tb: %0d errors", errors);
    $finish;
  end

endmodule
