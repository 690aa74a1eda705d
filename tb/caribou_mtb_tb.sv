// Self-checking top-level testbench of caribou_mtb
`timescale 1ps / 1ps

// Blake2s and Merkle tree reference
typedef struct {
  int matrices;
  int log2_height[8];
  int columns[8];
  bit [31:0] seed;
} batch_t;

class caribou_mtb_reference;

  localparam bit [255:0] IV = {32'h5BE0CD19, 32'h1F83D9AB, 32'h9B05688C, 32'h510E527F,
                               32'hA54FF53A, 32'h3C6EF372, 32'hBB67AE85, 32'h6A09E667};

  // Row r of sigma, one nibble per message index, index 0 in the top nibble
  localparam bit [639:0] SIGMA = {64'h0123456789ABCDEF, 64'hEA489FD61C02B753,
                                  64'hB8C052FDAE367194, 64'h7931DCBE265A40F8,
                                  64'h905724AFE1BC683D, 64'h2C6A0B834D75FE19,
                                  64'hC51FED4A0763928B, 64'hDB7EC13950F4862A,
                                  64'h6FE9B308C2D714A5, 64'hA2847615FB9E3CD0};

  batch_t batch;
  int top;
  bit [7:0] tall;
  int groups;
  int group_level[7];
  bit [7:0] group_members[7];
  int group_at_level[32];
  bit [255:0] node[longint];
  longint compressions;
  bit [31:0] words[2048];

  static function bit [255:0] h0();
    return IV ^ 256'h01010020;
  endfunction

  static function bit [31:0] rotr(bit [31:0] x, int n);
    return (x >> n) | (x << (32 - n));
  endfunction

  // Test data word of column c, row r, matrix m
  static function bit [31:0] data_word(bit [31:0] s, int m, int r, int c);
    bit [31:0] x;
    x = (s * 32'h9E3779B9) ^ (32'(m) * 32'h85EBCA6B) ^ (32'(r) * 32'hC2B2AE35) ^
        (32'(c) * 32'h27D4EB2F);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  static function longint key(int level, longint index);
    return (longint'(level) << 24) | index;
  endfunction

  function bit [255:0] compress(bit [255:0] h, bit [511:0] block, bit [63:0] t, bit last);
    bit [31:0] v[16];
    bit [31:0] m[16];
    bit [31:0] x;
    bit [31:0] y;
    int a;
    int b;
    int c;
    int d;
    int sigma_index;
    bit [255:0] result;

    for (int k = 0; k < 8; k++) begin
      v[k] = h[32*k +: 32];
      v[k+8] = IV[32*k +: 32];
    end
    for (int k = 0; k < 16; k++) m[k] = block[32*k +: 32];
    v[12] = v[12] ^ t[31:0];
    v[13] = v[13] ^ t[63:32];
    if (last) v[14] = ~v[14];

    for (int r = 0; r < 10; r++) begin
      for (int g = 0; g < 8; g++) begin
        // Columns (g < 4), then diagonals
        a = g % 4;
        b = (g < 4) ? 4 + g : 4 + (g + 1) % 4;
        c = (g < 4) ? 8 + g : 8 + (g + 2) % 4;
        d = (g < 4) ? 12 + g : 12 + (g + 3) % 4;
        sigma_index = 639 - 64 * r - 8 * g;
        x = m[SIGMA[sigma_index -: 4]];
        y = m[SIGMA[sigma_index - 4 -: 4]];
        v[a] = v[a] + v[b] + x;
        v[d] = rotr(v[d] ^ v[a], 16);
        v[c] = v[c] + v[d];
        v[b] = rotr(v[b] ^ v[c], 12);
        v[a] = v[a] + v[b] + y;
        v[d] = rotr(v[d] ^ v[a], 8);
        v[c] = v[c] + v[d];
        v[b] = rotr(v[b] ^ v[c], 7);
      end
    end

    for (int k = 0; k < 8; k++) result[32*k +: 32] = h[32*k +: 32] ^ v[k] ^ v[k+8];
    compressions++;
    return result;
  endfunction

  // Hash of words[0..count-1], with the exact length as t on the final block
  function bit [255:0] hash_words(int count);
    bit [255:0] h;
    bit [511:0] block;
    int bytes;
    int blocks;
    int index;
    int counted;

    h = h0();
    bytes = 4 * count;
    blocks = (bytes + 63) / 64;
    for (int n = 0; n < blocks; n++) begin
      block = '0;
      for (int k = 0; k < 16; k++) begin
        index = 16 * n + k;
        if (index < count) block[32*k +: 32] = words[index];
      end
      counted = (n == blocks - 1) ? bytes : 64 * (n + 1);
      h = compress(h, block, 64'(counted), n == blocks - 1);
    end
    return h;
  endfunction

  // Tallest matrices and the shorter groups in ascending level
  static function void shape_of(batch_t b, output int top_level, output bit [7:0] tallest,
                                output int group_count, output int level[7],
                                output bit [7:0] members[7]);
    bit [7:0] found;
    top_level = 0;
    for (int m = 0; m < b.matrices; m++)
      if (b.log2_height[m] > top_level) top_level = b.log2_height[m];
    tallest = '0;
    for (int m = 0; m < b.matrices; m++) if (b.log2_height[m] == top_level) tallest[m] = 1'b1;
    group_count = 0;
    for (int g = 0; g < 7; g++) begin
      level[g] = 0;
      members[g] = '0;
    end
    for (int h = top_level - 1; h >= 4; h--) begin
      found = '0;
      for (int m = 0; m < b.matrices; m++) if (b.log2_height[m] == h) found[m] = 1'b1;
      if (found != 0) begin
        level[group_count] = top_level - h;
        members[group_count] = found;
        group_count++;
      end
    end
  endfunction

  function void setup(batch_t b);
    batch = b;
    shape_of(b, top, tall, groups, group_level, group_members);
    for (int l = 0; l < 32; l++) group_at_level[l] = -1;
    for (int g = 0; g < groups; g++) group_at_level[group_level[g]] = g;
    node.delete();
    compressions = 0;
  endfunction

  function bit [255:0] rows_digest(bit [7:0] members, longint row);
    int count;
    count = 0;
    for (int m = 0; m < 8; m++) begin
      if (members[m]) begin
        for (int c = 0; c < batch.columns[m]; c++) begin
          words[count] = data_word(batch.seed, m, int'(row), c);
          count++;
        end
      end
    end
    return hash_words(count);
  endfunction

  function bit [255:0] parent(int level, longint index);
    bit [255:0] left;
    bit [255:0] right;
    bit [255:0] h;
    int g;

    left = node[key(level - 1, 2 * index)];
    right = node[key(level - 1, 2 * index + 1)];
    g = group_at_level[level];
    if (g < 0) return compress(h0(), {right, left}, 64'd64, 1'b1);
    h = compress(h0(), {right, left}, 64'd64, 1'b0);
    return compress(h, {256'b0, rows_digest(group_members[g], index)}, 64'd96, 1'b1);
  endfunction

  // Fills in node (level, index) and every node below it that is still missing
  function void ensure(int level, longint index);
    longint first;
    longint last;
    for (int l = 0; l <= level; l++) begin
      first = index << (level - l);
      last = ((index + 1) << (level - l)) - 1;
      for (longint j = first; j <= last; j++) begin
        if (!node.exists(key(l, j))) begin
          if (l == 0) node[key(l, j)] = rows_digest(tall, j);
          else node[key(l, j)] = parent(l, j);
        end
      end
    end
  endfunction

  function longint node_count();
    return (longint'(1) << (top + 1)) - 1;
  endfunction

endclass

module caribou_mtb_tb;

  // Register map
  localparam bit [11:0] REG_CTRL = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_NUM_MATRICES = 12'h008;
  localparam bit [11:0] REG_CYCLES = 12'h00C;
  localparam bit [11:0] REG_COMPRESSIONS = 12'h010;
  localparam bit [11:0] REG_MATRIX = 12'h020;
  localparam bit [11:0] REG_ROOT = 12'h040;

  localparam int ST_BUSY = 0;
  localparam int ST_DONE = 1;
  localparam int ST_ERROR = 2;
  localparam int ST_CORE_RESET = 3;
  localparam int ST_LOST = 4;

  localparam int CODE_NONE = 0;
  localparam int CODE_TAG = 1;
  localparam int CODE_LENGTH = 2;
  localparam int CODE_ABORTED = 3;

  localparam int APB_OKAY = 0;
  localparam int APB_SLVERR = 1;
  localparam int APB_RESET = 2;

  localparam longint PCLK_PERIOD = 10000;
  localparam longint PCLK_HOLD = 1000;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;

  logic row_tvalid = 1'b0;
  wire row_tready;
  logic [255:0] row_tdata = '0;
  logic [31:0] row_tkeep = '0;
  logic row_tlast = 1'b0;
  logic [26:0] row_tuser = '0;

  wire dig_tvalid;
  logic dig_tready = 1'b0;
  wire [255:0] dig_tdata;
  wire [28:0] dig_tuser;
  wire dig_tlast;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  caribou_mtb dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .row_tvalid(row_tvalid),
    .row_tready(row_tready),
    .row_tdata(row_tdata),
    .row_tkeep(row_tkeep),
    .row_tlast(row_tlast),
    .row_tuser(row_tuser),
    .dig_tvalid(dig_tvalid),
    .dig_tready(dig_tready),
    .dig_tdata(dig_tdata),
    .dig_tuser(dig_tuser),
    .dig_tlast(dig_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  caribou_mtb_reference model = new();

  // Loop bounds are variables, so that the simulator does not unroll loops of APB accesses
  int matrix_count = 8;
  int word_count = 8;

  // Run settings
  bit verbose = 1'b0;
  string test_name;
  int unsigned seed = 1;
  real period_ns = 1.0;
  longint clk_half;
  longint clk_period;
  longint clk_hold;
  longint pclk_offset;

  bit [31:0] rng_state = 32'h1234_5678;

  function automatic bit [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  task automatic fail(string reason);
    $display("BENCH FAIL %s: %s (at %0t ps)", test_name, reason, $time);
    $fatal(1, "%s", reason);
  endtask

  // Clocks
  task automatic run_clk();
    forever begin
      #(clk_half) clk = 1'b1;
      #(clk_period - clk_half) clk = 1'b0;
    end
  endtask

  task automatic run_pclk();
    #(pclk_offset);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2) pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  endtask

  task automatic clk_cycles(int n);
    repeat (n) @(posedge clk);
    #(clk_hold);
  endtask

  task automatic pclk_cycles(int n);
    repeat (n) @(posedge pclk);
    #(PCLK_HOLD);
  endtask

  // Minimum reset lengths
  function automatic longint core_reset_length();
    longint length;
    length = 64 * clk_period;
    if (length < 4 * PCLK_PERIOD) length = 4 * PCLK_PERIOD;
    return length;
  endfunction

  // ------------------------------------------------------------------
  // Resets

  bit core_in_reset = 1'b1;

  // Outputs are only checked once the first reset of their own domain has reached them
  bit outputs_defined = 1'b0;
  bit apb_outputs_defined = 1'b0;
  longint presetn_release_time = 0;
  int apb_reset_count = 0;

  // Last core reset: its edges, and the pclk edge count where it took effect
  longint core_reset_fall_time = 0;
  longint core_reset_effect_time = 0;
  longint core_reset_effect_edges = 0;
  bit core_reset_effective = 1'b0;

  // pclk edges since time 0
  longint pclk_edges = 0;

  // The core output checks start four clk edges after rst_n falls, once the synchronized
  // reset has reached every flop and its outputs.
  task automatic core_reset_pulse(longint length);
    if (verbose) $display("%0t ps rst_n falls for %0d ps", $time, length);
    rst_n = 1'b0;
    core_reset_fall_time = $time;
    core_reset_effective = 1'b0;
    fork
      begin
        repeat (3) @(posedge clk);
        if (!rst_n) begin
          core_reset_effect_time = $time;
          core_reset_effect_edges = pclk_edges;
          core_reset_effective = 1'b1;
        end
        @(posedge clk);
        if (!rst_n) begin
          core_in_reset = 1'b1;
          outputs_defined = 1'b1;
          ready_must_be_low = 1'b1;
        end
      end
    join_none
    #(length);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_reset_effective = 1'b0;
  endtask

  // The APB output checks start four pclk edges after presetn falls, for the same reason
  task automatic apb_reset_pulse(longint length);
    presetn = 1'b0;
    fork
      begin
        repeat (4) @(posedge pclk);
        if (!presetn) apb_outputs_defined = 1'b1;
      end
    join_none
    #(length);
    presetn_release_time = $time;
    apb_reset_count++;
    presetn = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // APB master

  longint apb_free_at = -1;
  bit [31:0] apb_rdata;
  int apb_result;
  int apb_waits;
  longint apb_started;

  // One process drives APB and checks the response. The simulator copies a task into each
  // caller, so a request must stay small.
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_SLVERR = 1;
  localparam int EXPECT_ANY = 2;

  bit apb_request = 1'b0;
  bit apb_request_write;
  bit [11:0] apb_request_address;
  bit [31:0] apb_request_data;
  int apb_request_max_waits;
  int apb_request_expect;

  task automatic apb_engine();
    string access;
    forever begin
      wait (apb_request);
      if ($time != apb_free_at) begin
        @(posedge pclk);
        #(PCLK_HOLD);
      end
      if (apb_request_write)
        access = $sformatf("write of 0x%08h to 0x%03h", apb_request_data, apb_request_address);
      else
        access = $sformatf("read of 0x%03h", apb_request_address);
      apb_started = $time;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_data;
      apb_waits = 0;
      apb_rdata = '0;
      @(posedge pclk);
      if (!presetn) begin
        apb_result = APB_RESET;
      end else begin
        #(PCLK_HOLD);
        apb_penable = 1'b1;
        forever begin
          @(posedge pclk);
          if (!presetn) begin
            apb_result = APB_RESET;
            break;
          end
          if (apb_pready) begin
            apb_rdata = apb_prdata;
            apb_result = apb_pslverr ? APB_SLVERR : APB_OKAY;
            break;
          end
          apb_waits++;
          if (apb_waits > apb_request_max_waits)
            fail($sformatf("APB %0s not finished after %0d wait cycles", access, apb_waits));
        end
      end
      #(PCLK_HOLD);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_free_at = $time;

      if (verbose)
        $display("%0t ps APB %0s: %0s data 0x%08h after %0d wait cycles", apb_started, access,
                 apb_result_text(apb_result), apb_rdata, apb_waits);

      // Every access but START completes in its first access cycle once the refill is over
      if (apb_request_expect != EXPECT_ANY) begin
        if (apb_result == APB_RESET) fail($sformatf("%0s cut by presetn", access));
        if (apb_waits > ((apb_started < presetn_release_time + 8 * PCLK_PERIOD) ? 8 : 0))
          fail($sformatf("%0s took %0d wait cycles", access, apb_waits));
        if ((apb_result == APB_SLVERR) != (apb_request_expect == EXPECT_SLVERR))
          fail($sformatf("%0s ended with PSLVERR=%0d", access, apb_result == APB_SLVERR));
      end
      apb_request = 1'b0;
    end
  endtask

  task automatic apb_transfer(bit write, bit [11:0] address, bit [31:0] wdata, int max_waits,
                              int expect_result = EXPECT_ANY);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    apb_request_max_waits = max_waits;
    apb_request_expect = expect_result;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 0);
    apb_transfer(1'b0, address, 32'h0, 200, expect_error ? EXPECT_SLVERR : EXPECT_OKAY);
    data = apb_rdata;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, input bit expect_error = 0);
    apb_transfer(1'b1, address, data, 200, expect_error ? EXPECT_SLVERR : EXPECT_OKAY);
  endtask

  task automatic read_status(output bit [31:0] status);
    apb_read(REG_STATUS, status);
  endtask

  function automatic string status_text(bit [31:0] status);
    return $sformatf("STATUS=0x%03h (busy %0d done %0d error %0d core_reset %0d lost %0d code %0d)",
                     status, status[ST_BUSY], status[ST_DONE], status[ST_ERROR],
                     status[ST_CORE_RESET], status[ST_LOST], status[9:8]);
  endfunction

  // START may wait for the core acknowledge
  int start_waits;
  longint rate_start_time = -1;

  task automatic start_write(output int result);
    bit idle;
    idle = ready_must_be_low;
    ready_must_be_low = 1'b0;
    apb_transfer(1'b1, REG_CTRL, 32'h1, 400);
    result = apb_result;
    start_waits = apb_waits;
    if (result != APB_OKAY) ready_must_be_low = idle;

    // The core cannot see the request before the pclk edge that ends the setup cycle.
    // A START cut by presetn may still have started its batch.
    if (result != APB_SLVERR) rate_start_time = apb_started - PCLK_HOLD + PCLK_PERIOD;
  endtask

  task automatic start_expect(int expected);
    int result;
    start_write(result);
    if (result != expected)
      fail($sformatf("START ended with %s, expected %s", apb_result_text(result),
                     apb_result_text(expected)));
    if (result == APB_OKAY && clk_period <= 1000 && start_waits > 10)
      fail($sformatf("START took %0d wait cycles", start_waits));
  endtask

  function automatic string apb_result_text(int result);
    case (result)
      APB_OKAY: return "OKAY";
      APB_SLVERR: return "PSLVERR";
      default: return "presetn";
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Row stream source

  localparam int FAULT_NONE = 0;
  localparam int FAULT_TAG_ROW = 1;
  localparam int FAULT_TAG_MATRIX = 2;
  localparam int FAULT_TLAST_EARLY = 3;
  localparam int FAULT_TLAST_LATE = 4;
  localparam int FAULT_KEEP_LAST = 5;
  localparam int FAULT_KEEP_MIDDLE = 6;

  batch_t source_batch;
  bit source_stop = 1'b0;
  bit source_active = 1'b0;
  bit source_finished = 1'b0;
  bit source_at_once = 1'b0;
  int source_gap_percent = 0;
  longint source_row_limit = 0;
  longint source_rows_sent = 0;
  int source_fault = FAULT_NONE;
  int source_fault_matrix = 0;
  longint source_fault_row = 0;

  // Pause point of the source, ahead of one beat of one packet
  int source_pause_matrix = -1;
  longint source_pause_row = 0;
  int source_pause_beat = 0;
  bit source_paused = 1'b0;

  // Beat of the packet on the stream, and whether it carries the fault
  int source_position = 0;
  bit source_beat_faulty = 1'b0;
  int beats_after_fault = -1;

  // row_tready must be 0 while this is set (outside a batch and after its rows)
  bit ready_must_be_low = 1'b1;

  task automatic source_beat(bit [255:0] data, bit [31:0] keep, bit last, bit [26:0] user);
    while (source_gap_percent > 0 && rand_range(0, 99) < source_gap_percent) begin
      row_tvalid = 1'b0;
      row_tdata = {8{rand32()}};
      @(posedge clk);
      #(clk_hold);
      if (source_stop) return;
    end
    row_tvalid = 1'b1;
    row_tdata = data;
    row_tkeep = keep;
    row_tlast = last;
    row_tuser = user;
    forever begin
      @(posedge clk);
      if (source_stop) return;
      if (row_tready) break;
    end
    #(clk_hold);
  endtask

  task automatic source_packet(int m, longint row);
    int columns;
    int beats;
    int words;
    bit [255:0] data;
    bit [31:0] keep;
    bit last;
    bit [26:0] user;
    bit faulty;
    bit [59:0] rule;

    columns = source_batch.columns[m];
    beats = (columns + 7) / 8;
    faulty = source_fault != FAULT_NONE && m == source_fault_matrix && row == source_fault_row;
    for (int b = 0; b < beats; b++) begin
      words = (b == beats - 1) ? columns - 8 * b : 8;

      // Bytes outside tkeep carry noise
      for (int k = 0; k < word_count; k++) begin
        if (k < words)
          data[32*k +: 32] = caribou_mtb_reference::data_word(source_batch.seed, m, int'(row),
                                                              8 * b + k);
        else
          data[32*k +: 32] = rand32();
      end
      keep = (words == 8) ? 32'hFFFF_FFFF : (32'h1 << (4 * words)) - 1;
      last = b == beats - 1;
      user = {3'(m), 24'(row)};
      rule = {keep, last, user};

      if (faulty) begin
        case (source_fault)
          FAULT_TAG_ROW: if (b == 0) user[23:0] = 24'(row + 1);
          FAULT_TAG_MATRIX: if (b == beats / 2) user[26:24] = 3'(m + 1);
          FAULT_TLAST_EARLY: if (b == beats - 2) last = 1'b1;
          FAULT_TLAST_LATE: if (b == beats - 1) last = 1'b0;
          FAULT_KEEP_LAST: if (b == beats - 1) keep = (words == 1) ? 32'hFF : keep >> 4;
          FAULT_KEEP_MIDDLE: if (b == 0) keep = 32'h0FFF_FFFF;
          default: ;
        endcase
      end

      if (m == source_pause_matrix && row == source_pause_row && b == source_pause_beat) begin
        row_tvalid = 1'b0;
        source_paused = 1'b1;
        while (source_paused && !source_stop) begin
          @(posedge clk);
          #(clk_hold);
        end
        if (source_stop) return;
      end

      source_position = b;
      source_beat_faulty = {keep, last, user} != rule;
      source_beat(data, keep, last, user);
      source_beat_faulty = 1'b0;
      if (source_stop) return;
    end

    // A late tlast comes one beat after the packet should have ended
    if (faulty && source_fault == FAULT_TLAST_LATE) begin
      source_position = beats;
      source_beat(256'h0, 32'hF, 1'b1, {3'(m), 24'(row)});
      if (source_stop) return;
    end
  endtask

  task automatic source_run();
    int top;
    bit [7:0] tall;
    int groups;
    int level[7];
    bit [7:0] members[7];
    longint rows;

    caribou_mtb_reference::shape_of(source_batch, top, tall, groups, level, members);
    rows = longint'(1) << top;
    if (source_row_limit > 0 && source_row_limit < rows) rows = source_row_limit;
    source_active = 1'b1;
    source_finished = 1'b0;
    source_rows_sent = 0;
    if (source_at_once) begin
      source_at_once = 1'b0;
    end else begin
      @(posedge clk);
      #(clk_hold);
    end

    for (longint r = 0; r < rows && !source_stop; r++) begin
      for (int m = 0; m < matrix_count && !source_stop; m++)
        if (tall[m]) source_packet(m, r);
      for (int g = 0; g < groups && !source_stop; g++) begin
        if (((r + 1) & ((longint'(1) << level[g]) - 1)) == 0) begin
          for (int m = 0; m < matrix_count && !source_stop; m++)
            if (members[g][m]) source_packet(m, r >> level[g]);
        end
      end
      if (!source_stop) source_rows_sent = r + 1;
    end

    row_tvalid = 1'b0;
    if (!source_stop) begin
      source_finished = 1'b1;
      if (source_row_limit == 0) ready_must_be_low = 1'b1;
    end
    source_active = 1'b0;
  endtask

  task automatic source_start(batch_t b);
    source_halt();
    source_batch = b;
    fork
      source_run();
    join_none
    #0;
  endtask

  // Restart point of the stream: drops tvalid in the middle of a packet if need be
  task automatic source_halt();
    if (source_active) begin
      source_stop = 1'b1;
      wait (!source_active);
    end
    source_stop = 1'b0;
    row_tvalid = 1'b0;
    source_fault = FAULT_NONE;
    source_row_limit = 0;
    source_pause_matrix = -1;
    source_paused = 1'b0;
    source_position = 0;
    beats_after_fault = -1;
  endtask

  // Row stream checks (own source and row_tready)
  bit row_pending = 1'b0;
  bit [255:0] row_pending_data;
  bit [31:0] row_pending_keep;
  bit row_pending_last;
  bit [26:0] row_pending_user;
  longint row_beats = 0;

  task automatic row_monitor();
    forever begin
      @(posedge clk);
      if (!outputs_defined) continue;
      if (core_in_reset && row_tready) fail("row_tready is 1 while the core is in reset");
      if (ready_must_be_low && row_tready) fail("row_tready is 1 outside a batch");
      if (row_pending && row_tvalid && !source_stop) begin
        if (row_tdata != row_pending_data || row_tkeep != row_pending_keep ||
            row_tlast != row_pending_last || row_tuser != row_pending_user)
          fail("row stream beat changed while row_tready was 0");
      end
      row_pending = row_tvalid && !row_tready;
      row_pending_data = row_tdata;
      row_pending_keep = row_tkeep;
      row_pending_last = row_tlast;
      row_pending_user = row_tuser;
      if (row_tvalid && row_tready) begin
        row_beats++;
        if (beats_after_fault >= 0) beats_after_fault++;
        if (beats_after_fault > 4) fail("more than 4 row beats accepted after a faulty beat");
        if (source_beat_faulty) beats_after_fault = 0;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Digest sink

  localparam int SINK_IDLE = 0;
  localparam int SINK_FULL = 1;
  localparam int SINK_PARTIAL = 2;

  int sink_mode = SINK_IDLE;
  bit sink_seen[longint];
  longint sink_count = 0;
  bit sink_root_seen = 1'b0;
  int ready_mode = 0;
  int ready_low_left = 0;
  int ready_gap_percent = 0;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD_LOW = 2;

  task automatic sink_expect(int mode);
    sink_seen.delete();
    sink_count = 0;
    sink_root_seen = 1'b0;
    sink_mode = mode;
  endtask

  task automatic sink_digest(bit [28:0] user, bit [255:0] data, bit last);
    int level;
    longint index;
    longint key;
    bit is_root;

    level = int'(user[28:24]);
    index = longint'(user[23:0]);
    if (sink_mode == SINK_IDLE)
      fail($sformatf("digest (%0d, %0d) with no batch running", level, index));
    if (level > model.top || index >= (longint'(1) << (model.top - level)))
      fail($sformatf("digest (%0d, %0d) is outside the tree of top level %0d", level, index,
                     model.top));
    key = caribou_mtb_reference::key(level, index);
    if (sink_seen.exists(key)) fail($sformatf("digest (%0d, %0d) seen twice", level, index));
    if (sink_root_seen) fail($sformatf("digest (%0d, %0d) after the root", level, index));
    model.ensure(level, index);
    if (data != model.node[key])
      fail($sformatf("digest (%0d, %0d) is %064h, expected %064h", level, index, data,
                     model.node[key]));
    is_root = level == model.top;
    if (last != is_root)
      fail($sformatf("digest (%0d, %0d) has dig_tlast %0d", level, index, last));
    sink_seen[key] = 1'b1;
    sink_count++;
    if (is_root) sink_root_seen = 1'b1;
  endtask

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_HELD_LOW: return 1'b0;
      default: begin
        if (ready_low_left > 0) begin
          ready_low_left--;
          return 1'b0;
        end
        if (rand_range(0, 99) < ready_gap_percent) begin
          ready_low_left = rand_range(0, 24);
          return 1'b0;
        end
        return 1'b1;
      end
    endcase
  endfunction

  task automatic sink_run();
    bit pending;
    bit [255:0] pending_data;
    bit [28:0] pending_user;
    bit pending_last;

    pending = 1'b0;
    forever begin
      @(posedge clk);
      if (!outputs_defined) begin
        #(clk_hold);
        dig_tready = next_ready();
        continue;
      end
      if (core_in_reset && dig_tvalid) fail("dig_tvalid is 1 while the core is in reset");
      if (!rst_n) pending = 1'b0;
      if (pending) begin
        if (!dig_tvalid) fail("dig_tvalid fell while dig_tready was 0");
        if (dig_tdata != pending_data || dig_tuser != pending_user || dig_tlast != pending_last)
          fail("digest beat changed while dig_tready was 0");
      end
      pending = dig_tvalid && !dig_tready;
      pending_data = dig_tdata;
      pending_user = dig_tuser;
      pending_last = dig_tlast;
      if (dig_tvalid && dig_tready) sink_digest(dig_tuser, dig_tdata, dig_tlast);
      #(clk_hold);
      dig_tready = next_ready();
    end
  endtask

  // APB-side reset check
  task automatic pready_monitor();
    int low_edges;
    int after_release;
    low_edges = 0;
    after_release = 99;
    forever begin
      @(posedge pclk);
      pclk_edges++;
      if (!presetn) begin
        low_edges++;
        after_release = 0;
      end else begin
        low_edges = 0;
        if (after_release < 99) after_release++;
      end
      if (low_edges >= 4 && apb_pready) fail("apb_pready is 1 while presetn is low");
      if (after_release >= 1 && after_release <= 3 && apb_pready)
        fail($sformatf("apb_pready is 1 in pclk cycle %0d after presetn", after_release));
    end
  endtask

  // Outputs come straight from flops, so they change only at their clock edge
  task automatic clk_output_monitor();
    bit [287:0] settled;
    forever begin
      @(posedge clk);
      if (outputs_defined && {row_tready, dig_tvalid, dig_tlast, dig_tuser, dig_tdata} != settled)
        fail("a clk-domain output changed between clock edges");
      #1;
      settled = {row_tready, dig_tvalid, dig_tlast, dig_tuser, dig_tdata};
    end
  endtask

  task automatic pclk_output_monitor();
    bit [33:0] settled;
    forever begin
      @(posedge pclk);
      if (apb_outputs_defined && {apb_pready, apb_pslverr, apb_prdata} != settled)
        fail("an APB output changed between clock edges");
      #1;
      settled = {apb_pready, apb_pslverr, apb_prdata};
    end
  endtask

  // ------------------------------------------------------------------
  // Batch steps

  function automatic bit [31:0] matrix_word(batch_t b, int m);
    return (32'(b.columns[m]) << 16) | 32'(b.log2_height[m]);
  endfunction

  function automatic batch_t make_batch(int matrices, bit [31:0] data_seed);
    batch_t b;
    b.matrices = matrices;
    b.seed = data_seed;
    for (int m = 0; m < matrix_count; m++) begin
      b.log2_height[m] = 0;
      b.columns[m] = 0;
    end
    return b;
  endfunction

  function automatic string batch_text(batch_t b);
    string text;
    text = "";
    for (int m = 0; m < b.matrices; m++)
      text = {text, (m == 0) ? "" : ",", $sformatf("%0d:%0d", b.log2_height[m], b.columns[m])};
    return text;
  endfunction

  task automatic write_descriptors_body(batch_t b);
    bit [31:0] data;
    apb_write(REG_NUM_MATRICES, 32'(b.matrices));
    for (int m = 0; m < matrix_count; m++) apb_write(REG_MATRIX + 12'(4 * m), matrix_word(b, m));
    apb_read(REG_NUM_MATRICES, data);
    if (data != 32'(b.matrices)) fail($sformatf("NUM_MATRICES reads 0x%08h", data));
    for (int m = 0; m < matrix_count; m++) begin
      apb_read(REG_MATRIX + 12'(4 * m), data);
      if (data != matrix_word(b, m))
        fail($sformatf("MATRIX_%0d reads 0x%08h, expected 0x%08h", m, data, matrix_word(b, m)));
    end
  endtask

  // The idle state must be seen in pclk before a START
  task automatic wait_idle_body(longint max_reads);
    bit [31:0] status;
    for (longint n = 0; n < max_reads; n++) begin
      read_status(status);
      if (!status[ST_BUSY] && !status[ST_CORE_RESET]) return;
      pclk_cycles(1);
    end
    fail($sformatf("block not idle, %s", status_text(status)));
  endtask

  longint batch_start_time;

  // Reference, sink and source for one batch, then START
  task automatic launch_batch_body(batch_t b, int mode);
    model.setup(b);
    if (mode == SINK_FULL) model.ensure(model.top, 0);
    sink_expect(mode);
    source_start(b);
    start_expect(APB_OKAY);
    batch_start_time = $time;
  endtask

  // A batch that moves neither stream for 100,000 cycles has hung
  task automatic wait_done(output bit [31:0] status, input longint max_reads);
    longint progress;
    longint progress_time;
    progress = sink_count + row_beats;
    progress_time = $time;
    for (longint n = 0; n < max_reads; n++) begin
      if (sink_count + row_beats != progress) begin
        progress = sink_count + row_beats;
        progress_time = $time;
      end
      if ($time - progress_time > 100000 * clk_period)
        fail($sformatf("batch hung, %s, %0d digests, %0d rows sent", status_text(status),
                       sink_count, source_rows_sent));
      read_status(status);
      if (status[ST_DONE]) begin
        if (status[ST_BUSY]) fail($sformatf("DONE with BUSY, %s", status_text(status)));
        return;
      end
      if (!status[ST_BUSY]) fail($sformatf("BUSY cleared without DONE, %s", status_text(status)));
      pclk_cycles(rand_range(0, 3));
    end
    fail($sformatf("batch not done, %s, %0d digests, %0d rows sent", status_text(status),
                   sink_count, source_rows_sent));
  endtask

  task automatic check_root_registers_body();
    bit [31:0] data;
    bit [255:0] root;
    for (int k = 0; k < word_count; k++) begin
      apb_read(REG_ROOT + 12'(4 * k), data);
      root[32*k +: 32] = data;
    end
    if (root != model.node[caribou_mtb_reference::key(model.top, 0)])
      fail($sformatf("ROOT registers hold %064h, expected %064h", root,
                     model.node[caribou_mtb_reference::key(model.top, 0)]));
  endtask

  // Waits in clk cycles so that a stalled sink still ends the wait
  task automatic wait_root(longint max_cycles);
    for (longint n = 0; n < max_cycles; n++) begin
      if (sink_root_seen) return;
      @(posedge clk);
    end
    fail($sformatf("root not seen on the digest stream, %0d of %0d digests", sink_count,
                   model.node_count()));
  endtask

  // Rate bound of the interface. The monitor keeps the last clk edge at which the row
  // stream had a gap before its last beat, or the digest stream was stalled before the
  // root, so a batch qualifies when both lie before its START.
  longint row_gap_time = 0;
  longint ready_gap_time = 0;
  int rate_bound_checks = 0;

  task automatic rate_gap_monitor();
    forever begin
      @(posedge clk);
      if (!row_tvalid && !source_finished) row_gap_time = $time;
      if (!dig_tready && !sink_root_seen) ready_gap_time = $time;
    end
  endtask

  // Rate bound: the least COMPRESSIONS for a window of CYCLES in a batch fed and drained
  // without a gap. Each term counts the empty passes of the slot positions that the shape
  // allows, events times the passes one event can cost, and P passes take ceil(P / 10) + 3
  // off 4 floor(CYCLES / 40). The terms are kept in rate_terms for the check line.
  string rate_terms;

  function automatic longint arm_passes(longint blocks);
    return (blocks > 1) ? 6 : 3;
  endfunction

  function automatic longint rate_bound(batch_t b, bit [31:0] cycles);
    int top;
    longint group_columns[32];
    longint group_beats[32];
    longint row_blocks[32];
    longint rows[32];
    bit present[32];
    bit held[32];
    bit spread[32];
    bit whole[32];
    longint leaf_blocks;
    longint leaf_beats;
    longint chunks;
    bit long_leaf;
    int groups;
    int waiting;
    int held_chunks;
    longint run_chunks;
    longint held_rows;
    longint spread_rows;
    longint whole_rows;
    longint group_rows;
    longint whole_chunks;
    longint spare;
    longint deficit;
    longint deficit_whole;
    bit one_position;
    longint stalls;
    longint other;
    longint run;
    longint leaf_time;
    longint passes;
    longint deduction;
    longint least;

    top = 0;
    for (int m = 0; m < b.matrices; m++) if (b.log2_height[m] > top) top = b.log2_height[m];
    leaf_blocks = 0;
    leaf_beats = 0;
    for (int h = 0; h < 32; h++) begin
      group_columns[h] = 0;
      group_beats[h] = 0;
    end
    for (int m = 0; m < b.matrices; m++)
      if (b.log2_height[m] == top) begin
        leaf_blocks += b.columns[m];
        leaf_beats += (b.columns[m] + 7) / 8;
      end else begin
        group_columns[b.log2_height[m]] += b.columns[m];
        group_beats[b.log2_height[m]] += (b.columns[m] + 7) / 8;
      end
    leaf_blocks = (leaf_blocks + 15) / 16;
    chunks = (leaf_blocks + 15) / 16;
    long_leaf = leaf_blocks > 16;

    // Group rows held short, spread or run whole
    groups = 0;
    waiting = 0;
    for (int h = 0; h < 32; h++) begin
      present[h] = h < top && group_columns[h] != 0;
      row_blocks[h] = (group_columns[h] + 15) / 16;
      rows[h] = longint'(1) << h;
      held[h] = present[h] && long_leaf && row_blocks[h] <= 16 && (top - h >= 2 || leaf_blocks > 80);
      spread[h] = present[h] && long_leaf && row_blocks[h] > 16 && top - h >= 2;
      whole[h] = present[h] && (!long_leaf || (top - h == 1 && !held[h]));
      groups += present[h];
      waiting += held[h] + spread[h];
    end

    // Two rows can be held, so with three groups waiting the third one's rows run where
    // they come. They are counted whole on top of their own terms.
    if (waiting > 2)
      for (int h = 0; h < 32; h++) whole[h] = whole[h] || held[h] || spread[h];

    held_chunks = 0;
    held_rows = 0;
    spread_rows = 0;
    whole_rows = 0;
    group_rows = 0;
    whole_chunks = chunks;
    run_chunks = chunks;
    for (int h = 0; h < 32; h++) begin
      if (held[h]) begin
        if (held_chunks < 2) held_chunks = 2;
        held_rows += rows[h];
      end
      if (spread[h]) begin
        spread_rows += rows[h];
        if (2 * ((row_blocks[h] + 15) / 16) > held_chunks) held_chunks = 2 * ((row_blocks[h] + 15) / 16);
        if ((row_blocks[h] + 15) / 16 > run_chunks) run_chunks = (row_blocks[h] + 15) / 16;
      end
      if (whole[h]) begin
        whole_rows += rows[h];
        if ((row_blocks[h] + 15) / 16 > whole_chunks) whole_chunks = (row_blocks[h] + 15) / 16;
      end
      if (present[h]) group_rows += rows[h];
    end
    if (run_chunks > whole_chunks) whole_chunks = run_chunks;

    // Chunk waits, each up to 160 passes for every three chunks short and 4 more. The two
    // held rows count with all their chunks, and a position with a spread row's visit
    // instead of a chain. Parked rows are left out, because the waiting position resumes
    // them, which costs 2 passes a visit. Two positions can be a held row apart on either
    // side of the mean, so held rows count up to 6 chunks short. At one height every leaf
    // counts where the spare is under 3 chunks, since nothing bounds the drift of the
    // parents' filler counts there.
    spare = 16 - 1 - held_chunks;
    for (int j = 1; j <= 3; j++) spare -= chunks - (j * leaf_blocks / 4) / 16;
    deficit = 3 * run_chunks - 15 + held_chunks;
    deficit_whole = 3 * whole_chunks - 15 + held_chunks;
    passes = 0;
    if (long_leaf && groups == 0 && spare < 3)
      passes += (160 * ((3 * chunks - 15 + 2) / 3) + 4) * (longint'(1) << top);
    if (held_rows != 0 && spare < 6) passes += (160 * ((6 - spare + 2) / 3) + 4) * held_rows;
    if (deficit > 0) passes += 4 * (160 * ((deficit + 2) / 3) + 4) * spread_rows;
    passes += 8 * spread_rows;
    if (deficit_whole > 0) passes += (160 * ((deficit_whole + 2) / 3) + 4) * whole_rows;

    // One height with long leaves keeps its stagger, so only the chunk waits count there
    if (!long_leaf || groups != 0) begin
      // Queue-0 stalls and the preparations above level 1
      stalls = (longint'(1) << (top - 1)) - 4;
      if (stalls < 0) stalls = 0;
      one_position = !held[top - 1] && (!present[top - 1] || row_blocks[top - 1] <= leaf_blocks);
      passes += (one_position ? 11 : 28) * stalls;
      passes += (one_position ? 4 : 12) * ((longint'(1) << (top - 1)) - 1);

      // Pool entries and row queues
      passes += 20 * group_rows;
      for (int h = 0; h < top - 1; h++)
        if (present[h] && rows[h] > 8) passes += 12 * (rows[h] - 8);

      // Held or spread rows that a stall's preparations reach before they have run
      for (int h = 0; h < top - 1; h++) begin
        if (!held[h] && !spread[h]) continue;
        other = 0;
        for (int g = 0; g < top; g++)
          if (g != h && (held[g] || spread[g]) && row_blocks[g] > other) other = row_blocks[g];
        run = 40 * (row_blocks[h] + other) + 34;
        passes += 3 * ((run + 3) / 4) * rows[h];
      end
      if (held[top - 1]) begin
        other = 0;
        for (int g = 0; g < top - 1; g++)
          if (held[g] && row_blocks[g] > other) other = row_blocks[g];
        run = 40 * (row_blocks[top - 1] + other) + 34;
        passes += 3 * ((run + 3) / 4) * stalls;
      end

      // Short leaves, where the loop can catch up with the row stream of one beat a cycle
      if (!long_leaf) begin
        leaf_time = (11 * leaf_beats + 80 + 39) / 40;
        for (int h = 0; h < top; h++)
          if (present[h])
            passes += (3 * ((11 * group_beats[h] + 80 + 39) / 40) + 6 * leaf_time) * rows[h];
      end

      // Arming after each new-message pick
      passes += arm_passes(leaf_blocks) * (longint'(1) << top) + 18 * spread_rows;
      passes += held_rows + spread_rows;
      for (int h = 0; h < top; h++)
        if (present[h]) passes += arm_passes(row_blocks[h]) * rows[h];
    end

    deduction = (passes != 0) ? (passes + 9) / 10 + 3 : 0;
    least = 4 * (longint'(cycles) / 40) - deduction;
    rate_terms = $sformatf("leaf %0d blocks, held %0d spread %0d whole %0d rows, spare %0d",
                           leaf_blocks, held_rows, spread_rows, whole_rows, spare);
    rate_terms = $sformatf("%s, k %0d %0d, passes %0d, D %0d", rate_terms, deficit,
                           deficit_whole, passes, deduction);
    return (least < 0) ? 0 : least;
  endfunction

  function automatic bit rate_streams_free();
    return rate_start_time >= 0 && row_gap_time < rate_start_time &&
           ready_gap_time < rate_start_time;
  endfunction

  // The shape runs print their figure first and fail on a miss afterwards
  bit rate_miss_deferred = 1'b0;
  bit rate_plain = 1'b0;
  string rate_miss = "";
  longint rate_bound_last;

  task automatic check_rate_bound(bit [31:0] cycles, bit [31:0] compressions);
    longint least;
    string text;
    rate_bound_last = -1;
    if (!rate_streams_free()) return;
    least = rate_bound(model.batch, cycles);

    // With +plain_bound the shapes are held to the bound without deductions, on batches
    // that reach it, to catch a loss of the filler balance. Other tests of the run keep it.
    if (rate_plain) begin
      least = 4 * (longint'(cycles) / 40);
      rate_terms = {rate_terms, ", held to the plain bound"};
    end
    rate_bound_last = least;
    rate_bound_checks++;
    $display("batch %0s seed 0x%08h: CYCLES %0d COMPRESSIONS %0d, rate bound %0d (%0s)",
             batch_text(model.batch), model.batch.seed, cycles, compressions, least, rate_terms);
    if (longint'(compressions) >= least) return;
    text = $sformatf("rate bound missed, batch %0s seed 0x%08h: COMPRESSIONS %0d with CYCLES %0d",
                     batch_text(model.batch), model.batch.seed, compressions, cycles);
    text = $sformatf("%s, bound %0d", text, least);
    if (rate_miss_deferred) rate_miss = text;
    else fail(text);
  endtask

  // A slot position starts one compression in 40 cycles at most, and the window lies
  // within the batch
  task automatic check_window(longint batch_cycles);
    bit [31:0] cycles;
    bit [31:0] compressions;
    apb_read(REG_CYCLES, cycles);
    apb_read(REG_COMPRESSIONS, compressions);
    check_rate_bound(cycles, compressions);
    if (cycles == 0 && compressions == 0) return;
    if (64'(compressions) > 4 * ((64'(cycles) + 39) / 40) || 64'(cycles) > batch_cycles ||
        64'(compressions) > model.compressions)
      fail($sformatf("CYCLES %0d, COMPRESSIONS %0d for a batch of %0d cycles, %0d compressions",
                     cycles, compressions, batch_cycles, model.compressions));
  endtask

  task automatic finish_batch_body(longint max_reads);
    bit [31:0] status;
    wait_done(status, max_reads);
    if (status[ST_ERROR] || status[9:8] != 2'(CODE_NONE) || status[ST_LOST])
      fail($sformatf("batch %s ended with %s", batch_text(model.batch), status_text(status)));
    wait_root(20000);
    if (sink_count != model.node_count())
      fail($sformatf("%0d digests seen, expected %0d", sink_count, model.node_count()));
    if (!source_finished) fail("done before every row was accepted");
    check_root_registers_body();
    check_window(($time - batch_start_time) / clk_period);
    $display("batch %0s seed 0x%08h: %0d digests, %0d compressions, %0.1f us",
             batch_text(model.batch), model.batch.seed, sink_count, model.compressions,
             real'($time - batch_start_time) / 1.0e6);
    sink_expect(SINK_IDLE);
    ready_must_be_low = 1'b1;
  endtask

  task automatic run_batch_body(batch_t b);
    write_descriptors_body(b);
    wait_idle_body(200);
    launch_batch_body(b, SINK_FULL);
    finish_batch_body(100000);
  endtask

  // A batch that ends with ERROR. The rest of its stream stays on the port, where
  // row_tready must keep it, until the next batch restarts the source.
  longint seen_at_done;
  bit mid_row_expected = 1'b0;

  task automatic finish_error_batch(int code);
    bit [31:0] status;
    wait_done(status, 100000);
    if (!status[ST_ERROR] || status[9:8] != 2'(code))
      fail($sformatf("expected error code %0d, %s", code, status_text(status)));
    if (status[ST_LOST]) fail($sformatf("LOST after an error, %s", status_text(status)));
    ready_must_be_low = 1'b1;
    source_paused = 1'b0;
    clk_cycles(300);
    $display("batch %0s ended with error code %0d after %0d digests", batch_text(model.batch),
             code, sink_count);
    seen_at_done = sink_count;
    sink_expect(SINK_IDLE);
    if (mid_row_expected && !(source_active && row_tvalid && source_position > 0))
      fail($sformatf("the source is not in mid-row after the batch, beat %0d", source_position));
    mid_row_expected = 1'b0;
  endtask

  function automatic real window_ratio(bit [31:0] cycles, bit [31:0] compressions);
    if (compressions == 0) return 1.0e9;
    return real'(cycles) / real'(compressions);
  endfunction

  task automatic rate_figure(string name);
    bit [31:0] cycles;
    bit [31:0] compressions;
    real ratio;
    apb_read(REG_CYCLES, cycles);
    apb_read(REG_COMPRESSIONS, compressions);
    ratio = window_ratio(cycles, compressions);
    $display("CYCLES %0d COMPRESSIONS %0d of %0d in the batch", cycles, compressions,
             model.compressions);
    if (compressions == 0) fail("COMPRESSIONS is 0");
    if (64'(compressions) > model.compressions)
      fail("COMPRESSIONS exceeds the compressions of the batch");
    $display("FIGURE %s %0.3f", name, ratio);
    if (ratio > 10.0) fail($sformatf("%s %0.3f is over 10.0", name, ratio));
  endtask

  // Shared steps also run in one process of their own, which keeps the build short
  localparam int STEP_NONE = 0;
  localparam int STEP_WRITE_DESCRIPTORS = 1;
  localparam int STEP_WAIT_IDLE = 2;
  localparam int STEP_LAUNCH_BATCH = 3;
  localparam int STEP_CHECK_ROOT = 4;
  localparam int STEP_FINISH_BATCH = 5;
  localparam int STEP_RUN_BATCH = 6;
  localparam int STEP_SOURCE_START = 7;
  localparam int STEP_FINISH_ABORTED = 8;

  int step = STEP_NONE;
  batch_t step_batch;
  longint step_count;
  int step_mode;

  task automatic step_server();
    forever begin
      wait (step != STEP_NONE);
      case (step)
        STEP_WRITE_DESCRIPTORS: write_descriptors_body(step_batch);
        STEP_WAIT_IDLE: wait_idle_body(step_count);
        STEP_LAUNCH_BATCH: launch_batch_body(step_batch, step_mode);
        STEP_CHECK_ROOT: check_root_registers_body();
        STEP_FINISH_BATCH: finish_batch_body(step_count);
        STEP_RUN_BATCH: run_batch_body(step_batch);
        STEP_SOURCE_START: source_start(step_batch);
        STEP_FINISH_ABORTED: finish_error_batch(CODE_ABORTED);
        default: fail($sformatf("unknown step %0d", step));
      endcase
      step = STEP_NONE;
    end
  endtask

  task automatic run_step(int which);
    step = which;
    wait (step == STEP_NONE);
  endtask

  task automatic write_descriptors(batch_t b);
    step_batch = b;
    run_step(STEP_WRITE_DESCRIPTORS);
  endtask

  task automatic wait_idle(longint max_reads);
    step_count = max_reads;
    run_step(STEP_WAIT_IDLE);
  endtask

  task automatic launch_batch(batch_t b, int mode);
    step_batch = b;
    step_mode = mode;
    run_step(STEP_LAUNCH_BATCH);
  endtask

  task automatic check_root_registers();
    run_step(STEP_CHECK_ROOT);
  endtask

  task automatic finish_batch(longint max_reads = 100000);
    step_count = max_reads;
    run_step(STEP_FINISH_BATCH);
  endtask

  task automatic run_batch(batch_t b);
    step_batch = b;
    run_step(STEP_RUN_BATCH);
  endtask

  task automatic source_restart(batch_t b);
    step_batch = b;
    run_step(STEP_SOURCE_START);
  endtask

  task automatic finish_aborted_batch();
    run_step(STEP_FINISH_ABORTED);
  endtask

  function automatic batch_t uniform_batch(int matrices, int log2_height, int columns,
                                           bit [31:0] data_seed);
    batch_t b;
    b = make_batch(matrices, data_seed);
    for (int m = 0; m < matrices; m++) begin
      b.log2_height[m] = log2_height;
      b.columns[m] = columns;
    end
    return b;
  endfunction

  // ------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    batch_t b;
    int checks;
    b = uniform_batch(8, 6, 256, seed);
    b.log2_height[7] = 4;
    b.columns[7] = 40;
    run_batch(b);
    rate_figure("cycles_per_compression");

    // Leaves of 64 blocks, fed and drained without a gap, under the rate bound
    checks = rate_bound_checks;
    run_batch(uniform_batch(4, 7, 256, seed + 1));
    if (rate_bound_checks != checks + 1)
      fail($sformatf("batch %0s did not meet the conditions of the rate bound",
                     batch_text(model.batch)));
  endtask

  task automatic test_oneblock();
    batch_t b;
    b = uniform_batch(1, (seed % 2 == 0) ? 8 : 9, 16, seed ^ 32'h0B10_C000);
    run_batch(b);
    rate_figure("cycles_per_compression_oneblock");
  endtask

  // Widest-row shapes, named as their figures are. 6_256x8 is eight matrices of 256 columns
  // at LOG2_HEIGHT 6, and in 6_256x7_4_128 matrix 7 has 128 columns at LOG2_HEIGHT 4.
  function automatic bit named_shape(string name, output batch_t b);
    int numbers[5];
    int count;
    byte character;
    string again;
    numbers = '{0, 0, 0, 0, 0};
    count = 0;
    for (int k = 0; k < name.len(); k++) begin
      character = name[k];
      if (character < 48 || character > 57) continue;
      if (k == 0 || name[k - 1] < 48 || name[k - 1] > 57) count++;
      if (count > 5) return 1'b0;
      numbers[count - 1] = 10 * numbers[count - 1] + int'(character) - 48;
    end
    if (!(count == 3 && numbers[2] == 8) && !(count == 5 && numbers[2] == 7)) return 1'b0;
    again = $sformatf("%0d_%0dx%0d", numbers[0], numbers[1], numbers[2]);
    if (count == 5) again = {again, $sformatf("_%0d_%0d", numbers[3], numbers[4])};
    if (again != name) return 1'b0;
    b = uniform_batch(8, numbers[0], numbers[1], seed);
    if (count == 5) begin
      b.log2_height[7] = numbers[3];
      b.columns[7] = numbers[4];
    end
    return 1'b1;
  endfunction

  // Any shape, from +tall_log2 and +tall_columns for all eight matrices, +mK and +cK for the
  // LOG2_HEIGHT and COLUMNS of matrix K, and +matrices
  function automatic bit plusarg_shape(output batch_t b);
    int tall_log2;
    int tall_columns;
    int matrices;
    int log2_height;
    int columns;
    if (!$value$plusargs("tall_log2=%d", tall_log2)) return 1'b0;
    if (!$value$plusargs("tall_columns=%d", tall_columns)) tall_columns = 256;
    b = uniform_batch(8, tall_log2, tall_columns, seed);
    for (int m = 0; m < 8; m++)
      if ($value$plusargs($sformatf("m%0d=%%d", m), log2_height)) begin
        if (!$value$plusargs($sformatf("c%0d=%%d", m), columns)) columns = 256;
        b.log2_height[m] = log2_height;
        b.columns[m] = columns;
      end
    if ($value$plusargs("matrices=%d", matrices)) b.matrices = matrices;
    return 1'b1;
  endfunction

  // Names in +shapes, separated by commas
  function automatic void shape_names(output string names[$]);
    string list;
    int first;
    names.delete();
    if (!$value$plusargs("shapes=%s", list)) return;
    first = 0;
    for (int k = 0; k <= list.len(); k++)
      if (k == list.len() || list[k] == ",") begin
        names.push_back(list.substr(first, k - 1));
        first = k + 1;
      end
  endfunction

  // Each shape prints its figure, and the run fails at its end if any shape missed the
  // rate bound. With +listed_miss a miss is expected instead, and the run fails when every
  // shape meets the bound, so that the listing is dropped once the design is fixed.
  task automatic test_shape();
    string names[$];
    string label;
    string missed;
    batch_t b;
    int checks;
    bit [31:0] cycles;
    bit [31:0] compressions;
    bit over;

    shape_names(names);
    if (plusarg_shape(b)) names.push_back("plusargs");
    if (names.size() == 0) fail("no +shapes");
    foreach (names[n])
      if (names[n] != "plusargs" && !named_shape(names[n], b))
        fail($sformatf("shape '%s' is not a widest-row shape", names[n]));

    rate_miss_deferred = 1'b1;
    rate_plain = $test$plusargs("plain_bound");
    missed = "";
    foreach (names[n]) begin
      if (names[n] == "plusargs") void'(plusarg_shape(b));
      else void'(named_shape(names[n], b));
      label = names[n];
      if (names[n] == "plusargs") void'($value$plusargs("shape_name=%s", label));
      checks = rate_bound_checks;
      rate_miss = "";
      run_batch(b);
      apb_read(REG_CYCLES, cycles);
      apb_read(REG_COMPRESSIONS, compressions);
      $display("CYCLES %0d COMPRESSIONS %0d of %0d in the batch", cycles, compressions,
               model.compressions);
      if (compressions == 0) fail($sformatf("COMPRESSIONS is 0 for shape %s", names[n]));

      // Five places, so that a ratio just over 10.0 does not print as 10.000
      $display("FIGURE cycles_per_compression_%s %0.5f", label,
               window_ratio(cycles, compressions));
      if (rate_bound_checks != checks + 1)
        fail($sformatf("shape %s did not meet the conditions of the rate bound", names[n]));
      // A shape from plusargs is held to its rate bound only
      over = names[n] != "plusargs" && window_ratio(cycles, compressions) > 10.0;
      if (over)
        $display("shape %s: %0.5f cycles per compression, over 10.0", names[n],
                 window_ratio(cycles, compressions));
      if (rate_miss != "") $display("shape %s: %s", names[n], rate_miss);
      if (over || rate_miss != "") missed = {missed, (missed == "") ? "" : ", ", names[n]};
    end
    rate_miss_deferred = 1'b0;
    rate_plain = 1'b0;
    if (!$test$plusargs("listed_miss")) begin
      if (missed != "") fail($sformatf("rate missed on shape %s", missed));
    end else if (missed == "") begin
      fail("every shape met the rate, so +listed_miss must go");
    end else begin
      $display("listed miss: rate missed on shape %s", missed);
    end
  endtask

  // Seeded shuffle of the shapes over the matrix numbers
  function automatic batch_t shuffled_batch(int matrices, int heights[8], int columns[8],
                                            bit [31:0] data_seed);
    batch_t b;
    int order[8];
    int pick;
    int swap;
    b = make_batch(matrices, data_seed);
    for (int m = 0; m < matrix_count; m++) order[m] = m;
    for (int m = matrices - 1; m > 0; m--) begin
      pick = rand_range(0, m);
      swap = order[m];
      order[m] = order[pick];
      order[pick] = swap;
    end
    for (int m = 0; m < matrices; m++) begin
      b.log2_height[m] = heights[order[m]];
      b.columns[m] = columns[order[m]];
    end
    return b;
  endfunction

  task automatic test_mixed();
    int heights[8];
    int columns[8];
    heights = '{8, 8, 7, 7, 6, 5, 4, 4};
    columns = '{255, 1, 12, 100, 9, 33, 256, 7};
    run_batch(shuffled_batch(8, heights, columns, seed));
    heights = '{6, 5, 6, 4, 5, 4, 6, 4};
    columns = '{17, 3, 1, 200, 255, 1, 30, 65};
    run_batch(shuffled_batch(8, heights, columns, seed + 1));

    // Seven groups, one at every level from 1 to T - 4
    heights = '{10, 9, 8, 7, 6, 5, 4, 10};
    for (int m = 0; m < matrix_count; m++) columns[m] = rand_range(1, 24);
    run_batch(shuffled_batch(8, heights, columns, seed + 2));

    // Long group rows injected at the narrow top of the tree
    heights = '{8, 4, 4, 4, 4, 4, 4, 4};
    columns = '{1, 256, 256, 256, 256, 256, 256, 255};
    run_batch(shuffled_batch(8, heights, columns, seed + 3));
  endtask

  // Random shape within a bound on the work of the batch
  function automatic batch_t random_batch(bit [31:0] data_seed);
    batch_t b;
    b = make_batch(rand_range(1, 8), data_seed);
    for (int m = 0; m < b.matrices; m++) begin
      b.log2_height[m] = rand_range(4, 7);
      b.columns[m] = (rand_range(0, 3) == 0) ? rand_range(1, 256) : rand_range(1, 20);
    end
    return b;
  endfunction

  task automatic test_extremes();
    batch_t b;
    longint expected;

    run_batch(uniform_batch(1, 4, 1, seed));
    run_batch(uniform_batch(8, 4, 256, seed + 1));

    // Deepest complete tree that the run can afford, 14 levels
    run_batch(uniform_batch(1, 13, 1, seed + 4));

    // Tallest tree: a few hundred rows, then ABORT
    b = uniform_batch(1, 24, 1, seed + 2);
    write_descriptors(b);
    wait_idle(200);
    model.setup(b);
    sink_expect(SINK_PARTIAL);
    source_row_limit = 300;
    source_batch = b;
    fork
      source_run();
    join_none
    start_expect(APB_OKAY);
    expected = 0;
    for (int l = 0; l <= 8; l++) expected += 300 >> l;
    for (int n = 0; n < 40000 && sink_count < expected; n++) @(posedge clk);
    if (sink_count != expected)
      fail($sformatf("%0d digests of the first 300 rows, expected %0d", sink_count, expected));
    if (!sink_seen.exists(caribou_mtb_reference::key(8, 0))) fail("node (8, 0) not seen");
    apb_write(REG_CTRL, 32'h2);
    finish_error_batch(CODE_ABORTED);
    run_batch(uniform_batch(2, 5, 9, seed + 3));
  endtask

  // The digest stream is held off until the row stream has stood still for a long time
  task automatic stall_batch(batch_t b, longint after_digests);
    longint beats;
    longint still;

    write_descriptors(b);
    wait_idle(200);
    if (after_digests == 0) ready_mode = READY_HELD_LOW;
    launch_batch(b, SINK_FULL);
    for (int n = 0; n < 100000 && sink_count < after_digests; n++) @(posedge clk);
    ready_mode = READY_HELD_LOW;
    beats = row_beats;
    still = 0;
    for (int n = 0; n < 100000 && still < 5000; n++) begin
      @(posedge clk);
      if (row_beats != beats || !row_tvalid) begin
        beats = row_beats;
        still = 0;
      end else begin
        still++;
      end
    end
    if (still < 5000)
      fail(source_finished ? "every row was accepted with the digest stream stopped" :
                             "the row stream never stood still");
    $display("row stream stopped after %0d of %0d rows", source_rows_sent, 1 << model.top);
    ready_mode = READY_ALWAYS;
    finish_batch();
  endtask

  task automatic test_backpressure();
    batch_t b;
    longint beats;
    source_gap_percent = 30;
    ready_mode = READY_RANDOM;
    ready_gap_percent = 8;

    b = make_batch(3, seed);
    b.log2_height = '{5, 5, 4, 0, 0, 0, 0, 0};
    b.columns = '{24, 5, 13, 0, 0, 0, 0, 0};
    run_batch(b);

    b = uniform_batch(1, 6, 3, seed + 1);
    run_batch(b);

    ready_gap_percent = 20;
    b = uniform_batch(3, 4, 256, seed + 2);
    run_batch(b);

    source_gap_percent = 60;
    ready_gap_percent = 3;
    b = make_batch(4, seed + 3);
    b.log2_height = '{4, 6, 5, 6, 0, 0, 0, 0};
    b.columns = '{8, 16, 64, 1, 0, 0, 0, 0};
    run_batch(b);

    // A long stop of the digest stream must stop the row stream, and nothing is lost
    source_gap_percent = 0;
    ready_mode = READY_ALWAYS;
    b = uniform_batch(2, 8, 16, seed + 4);
    write_descriptors(b);
    wait_idle(200);
    launch_batch(b, SINK_FULL);
    for (int n = 0; n < 100000 && sink_count < 40; n++) @(posedge clk);
    ready_mode = READY_HELD_LOW;
    clk_cycles(20000);
    beats = row_beats;
    clk_cycles(2000);
    if (row_beats != beats)
      fail($sformatf("%0d row beats accepted with the digest stream stopped", row_beats - beats));
    if (source_finished) fail("every row was accepted with the digest stream stopped");
    ready_mode = READY_RANDOM;
    finish_batch();

    // One-block rows of a tallest matrix and one of half its height
    source_gap_percent = 0;
    ready_mode = READY_ALWAYS;
    b = make_batch(2, seed + 5);
    b.log2_height = '{6, 5, 0, 0, 0, 0, 0, 0};
    b.columns = '{16, 16, 0, 0, 0, 0, 0, 0};
    stall_batch(b, 0);
    b.seed = seed + 6;
    b.log2_height = '{9, 8, 0, 0, 0, 0, 0, 0};
    stall_batch(b, 0);
    b.seed = seed + 7;
    stall_batch(b, 100);

    for (int n = 0; n < 4; n++) begin
      source_gap_percent = rand_range(0, 70);
      ready_gap_percent = rand_range(1, 30);
      run_batch(random_batch(seed + 32'(10 + n)));
    end

    source_gap_percent = 0;
    ready_mode = READY_ALWAYS;
  endtask

  function automatic batch_t error_shape(bit [31:0] data_seed);
    batch_t b;
    b = make_batch(3, data_seed);
    b.log2_height = '{5, 5, 4, 0, 0, 0, 0, 0};
    b.columns = '{20, 8, 9, 0, 0, 0, 0, 0};
    return b;
  endfunction

  task automatic fault_batch(int fault, int m, longint row, int code);
    batch_t b;
    b = error_shape(seed + 32'(fault));
    write_descriptors(b);
    wait_idle(200);
    model.setup(b);
    sink_expect(SINK_PARTIAL);
    source_halt();
    source_fault = fault;
    source_fault_matrix = m;
    source_fault_row = row;
    source_batch = b;
    fork
      source_run();
    join_none
    start_expect(APB_OKAY);
    finish_error_batch(code);
    run_batch(error_shape(seed + 100 + 32'(fault)));
  endtask

  // A faulty first beat right after a batch that ended with DONE, so that the error is
  // found a few cycles after START. The 13-beat first row leaves the source in mid-row.
  task automatic first_beat_fault(int fault, int code);
    batch_t b;
    bit [31:0] status;

    run_batch(error_shape(seed + 40 + 32'(fault)));
    b = error_shape(seed + 50 + 32'(fault));
    b.columns[0] = 100;
    write_descriptors(b);
    wait_idle(200);
    read_status(status);
    if (!status[ST_DONE] || status[ST_BUSY] || status[ST_ERROR])
      fail($sformatf("before the faulty batch %s", status_text(status)));
    model.setup(b);
    sink_expect(SINK_PARTIAL);
    source_start(b);
    source_fault = fault;
    source_fault_matrix = 0;
    source_fault_row = 0;
    start_expect(APB_OKAY);
    mid_row_expected = 1'b1;
    finish_error_batch(code);
    run_batch(error_shape(seed + 60 + 32'(fault)));
  endtask

  task automatic descriptor_error(batch_t b, string what);
    bit [31:0] previous;
    bit [31:0] current;
    write_descriptors(b);
    read_status(previous);
    start_expect(APB_SLVERR);
    read_status(current);
    if (current[ST_BUSY]) fail($sformatf("%s: START with bad descriptors set BUSY", what));
    if (current != previous)
      fail($sformatf("%s: STATUS changed from 0x%03h to 0x%03h", what, previous, current));
    clk_cycles(200);
    read_status(current);
    if (current != previous)
      fail($sformatf("%s: STATUS changed from 0x%03h to 0x%03h", what, previous, current));
  endtask

  task automatic test_errors();
    batch_t b;
    bit [31:0] data;
    bit [31:0] status;
    bit [11:0] unmapped[6];

    // Stream faults
    fault_batch(FAULT_TAG_ROW, 0, 6, CODE_TAG);
    fault_batch(FAULT_TAG_MATRIX, 0, 9, CODE_TAG);
    fault_batch(FAULT_TLAST_EARLY, 0, 5, CODE_LENGTH);
    fault_batch(FAULT_TLAST_LATE, 1, 7, CODE_LENGTH);
    fault_batch(FAULT_KEEP_LAST, 2, 3, CODE_LENGTH);
    fault_batch(FAULT_KEEP_MIDDLE, 0, 11, CODE_LENGTH);
    first_beat_fault(FAULT_TAG_ROW, CODE_TAG);
    first_beat_fault(FAULT_KEEP_MIDDLE, CODE_LENGTH);

    // Descriptors
    b = error_shape(seed);
    b.matrices = 0;
    descriptor_error(b, "NUM_MATRICES 0");
    b.matrices = 9;
    b.log2_height[3] = 4;
    b.columns[3] = 1;
    descriptor_error(b, "NUM_MATRICES 9");
    b = error_shape(seed);
    b.log2_height[1] = 3;
    descriptor_error(b, "LOG2_HEIGHT 3");
    b = error_shape(seed);
    b.log2_height[2] = 25;
    descriptor_error(b, "LOG2_HEIGHT 25");
    b = error_shape(seed);
    b.columns[0] = 0;
    descriptor_error(b, "COLUMNS 0");
    b = error_shape(seed);
    b.columns[2] = 257;
    descriptor_error(b, "COLUMNS 257");

    // Unused matrices are not checked
    b = error_shape(seed + 7);
    write_descriptors(b);
    apb_write(REG_MATRIX + 12'h1C, 32'h0000_0019);
    apb_write(REG_MATRIX + 12'h14, 32'h0101_0003);
    wait_idle(200);
    launch_batch(b, SINK_FULL);

    // Accesses while busy
    apb_write(REG_NUM_MATRICES, 32'h2, 1'b1);
    apb_write(REG_MATRIX + 12'h4, 32'h0010_0006, 1'b1);
    apb_read(REG_NUM_MATRICES, data);
    if (data[3:0] != 4'd3) fail($sformatf("NUM_MATRICES changed while busy to 0x%08h", data));
    apb_read(REG_MATRIX + 12'h4, data);
    if (data != matrix_word(b, 1)) fail($sformatf("MATRIX_1 changed while busy to 0x%08h", data));
    start_expect(APB_SLVERR);
    apb_write(REG_CTRL, 32'h3, 1'b1);
    read_status(status);
    if (!status[ST_BUSY])
      fail($sformatf("rejected writes ended the batch, %s", status_text(status)));
    finish_batch();

    // Read-only, write-only and unmapped registers
    apb_read(REG_CTRL, data);
    if (data != 0) fail($sformatf("CTRL reads 0x%08h", data));
    read_status(status);
    apb_write(REG_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(REG_CYCLES, 32'h0, 1'b1);
    apb_write(REG_COMPRESSIONS, 32'h0, 1'b1);
    for (int k = 0; k < word_count; k++) apb_write(REG_ROOT + 12'(4 * k), 32'h0, 1'b1);
    check_root_registers();
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h060, 12'h400, 12'hFFC};
    foreach (unmapped[k]) begin
      apb_read(unmapped[k], data, 1'b1);
      if (data != 0) fail($sformatf("unmapped 0x%03h reads 0x%08h", unmapped[k], data));
      apb_write(unmapped[k], 32'hFFFF_FFFF, 1'b1);
    end

    // ABORT while idle and START with ABORT do nothing
    apb_write(REG_CTRL, 32'h2);
    apb_write(REG_CTRL, 32'h3, 1'b1);
    read_status(data);
    if (data != status)
      fail($sformatf("idle writes changed STATUS from 0x%03h to 0x%03h", status, data));
    clk_cycles(100);
    read_status(data);
    if (data != status)
      fail($sformatf("idle writes changed STATUS from 0x%03h to 0x%03h", status, data));

    run_batch(error_shape(seed + 9));
  endtask

  task automatic test_abort();
    batch_t b;
    bit [31:0] status;
    longint count;

    // In the middle of the stream
    b = uniform_batch(2, 6, 40, seed);
    write_descriptors(b);
    wait_idle(200);
    launch_batch(b, SINK_PARTIAL);
    for (int n = 0; n < 100000 && sink_count < 20; n++) @(posedge clk);
    if (sink_count < 20) fail("no digests before the abort");
    apb_write(REG_CTRL, 32'h2);
    finish_error_batch(CODE_ABORTED);
    run_batch(uniform_batch(1, 5, 8, seed + 1));

    // With the digest stream held off
    b = uniform_batch(2, 6, 40, seed + 2);
    write_descriptors(b);
    wait_idle(200);
    launch_batch(b, SINK_PARTIAL);
    for (int n = 0; n < 100000 && sink_count < 10; n++) @(posedge clk);
    ready_mode = READY_HELD_LOW;
    clk_cycles(3000);
    if (!dig_tvalid) fail("no digest presented while dig_tready is held low");
    apb_write(REG_CTRL, 32'h2);
    clk_cycles(2000);

    // The presented beat must stay, and DONE must wait for it
    read_status(status);
    if (status[ST_DONE]) fail($sformatf("DONE before the presented digest was accepted, %s",
                                        status_text(status)));
    if (!dig_tvalid) fail("presented digest withdrawn after ABORT");
    count = sink_count;
    ready_mode = READY_ALWAYS;
    finish_error_batch(CODE_ABORTED);
    if (count + 1 != seen_at_done)
      fail($sformatf("%0d digests left after ABORT with dig_tready low, expected 1",
                     seen_at_done - count));
    run_batch(uniform_batch(3, 5, 11, seed + 3));

    // In mid-row: the source waits inside a 32-beat row, and the rest of the row stays
    // on the port after DONE
    b = uniform_batch(1, 6, 256, seed + 4);
    write_descriptors(b);
    wait_idle(200);
    model.setup(b);
    sink_expect(SINK_PARTIAL);
    source_start(b);
    source_pause_matrix = 0;
    source_pause_row = 12;
    source_pause_beat = 13;
    start_expect(APB_OKAY);
    for (int n = 0; n < 100000 && !source_paused; n++) @(posedge clk);
    if (!source_paused) fail("the source never reached its pause in row 12");
    clk_cycles(50);
    apb_write(REG_CTRL, 32'h2);
    mid_row_expected = 1'b1;
    finish_error_batch(CODE_ABORTED);
    run_batch(uniform_batch(2, 5, 20, seed + 5));
  endtask

  // START while the core is held in reset, from a running batch or from idle with DONE.
  // The running batch is stopped in mid-row, and the rest of the row stays on the port
  // through the reset.
  task automatic start_in_core_reset(bit running);
    batch_t b;
    bit [31:0] status;
    int reads;

    b = uniform_batch(1, 6, 256, seed + (running ? 32'd500 : 32'd600));
    if (running) begin
      write_descriptors(b);
      wait_idle(200);
      model.setup(b);
      sink_expect(SINK_PARTIAL);
      source_start(b);
      source_pause_matrix = 0;
      source_pause_row = 3;
      source_pause_beat = 11;
      start_expect(APB_OKAY);
      for (int n = 0; n < 100000 && !source_paused; n++) @(posedge clk);
      if (!source_paused) fail("the source never reached its pause in row 3");
      clk_cycles(100);
    end else begin
      source_start(b);
    end
    read_status(status);
    if (status[ST_BUSY] != running || status[ST_DONE] == running || status[ST_LOST])
      fail($sformatf("before the core reset %s", status_text(status)));

    fork
      core_reset_pulse(20 * PCLK_PERIOD);
    join_none
    #0;
    reads = 0;
    do begin
      read_status(status);
      reads++;
    end while (!status[ST_CORE_RESET] && reads < 10);
    if (!status[ST_CORE_RESET]) fail("CORE_RESET not read as 1 during a core reset");
    sink_expect(SINK_IDLE);
    read_status(status);
    if (status[ST_BUSY] || status[ST_DONE] || status[ST_LOST] != running)
      fail($sformatf("core in reset reads %s", status_text(status)));

    // Refused at once, and LOST stays
    apb_write(REG_CTRL, 32'h1, 1'b1);
    read_status(status);
    if (!status[ST_CORE_RESET] || status[ST_BUSY] || status[ST_LOST] != running)
      fail($sformatf("after a START in reset %s", status_text(status)));
    if (rst_n) fail("the core reset ended before the START in reset was checked");

    wait (rst_n);
    source_paused = 1'b0;
    clk_cycles(200);
    if (running && !(source_active && row_tvalid && source_position > 0))
      fail($sformatf("the source is not in mid-row after the core reset, beat %0d",
                     source_position));
    wait_idle(200);
    read_status(status);
    if (status[ST_LOST] != running || status[ST_DONE])
      fail($sformatf("after the core reset %s", status_text(status)));
    run_batch(uniform_batch(2, 5, 12, seed + (running ? 32'd501 : 32'd601)));
    read_status(status);
    if (status[ST_LOST]) fail("LOST set after the batch that followed the core reset");
  endtask

  // ------------------------------------------------------------------
  // Core reset sweeps

  // Results that a core reset must leave as they were
  bit [255:0] held_root;
  bit [31:0] held_cycles;
  bit [31:0] held_compressions;

  task automatic hold_results();
    held_root = model.node[caribou_mtb_reference::key(model.top, 0)];
    apb_read(REG_CYCLES, held_cycles);
    apb_read(REG_COMPRESSIONS, held_compressions);
  endtask

  task automatic check_root_words(bit [255:0] root, string where);
    bit [31:0] data;
    for (int k = 0; k < word_count; k++) begin
      apb_read(REG_ROOT + 12'(4 * k), data);
      if (data != root[32*k +: 32])
        fail($sformatf("%s: ROOT_%0d reads 0x%08h, expected 0x%08h", where, k, data,
                       root[32*k +: 32]));
    end
  endtask

  task automatic check_held_results(string where);
    bit [31:0] cycles;
    bit [31:0] compressions;
    check_root_words(held_root, where);
    apb_read(REG_CYCLES, cycles);
    apb_read(REG_COMPRESSIONS, compressions);
    if (cycles != held_cycles || compressions != held_compressions)
      fail($sformatf("%s: CYCLES %0d, COMPRESSIONS %0d, the last batch left %0d, %0d", where,
                     cycles, compressions, held_cycles, held_compressions));
  endtask

  // The access edge must come 4 or more pclk edges after the core reset took effect, one
  // more than CORE_RESET needs to show it, and before rst_n rises
  task automatic start_in_core_reset_window(string where);
    int result;
    longint edges;
    wait (core_reset_effective);
    if ($time < core_reset_effect_time + PCLK_PERIOD + PCLK_HOLD)
      #(core_reset_effect_time + PCLK_PERIOD + PCLK_HOLD - $time);
    start_write(result);
    edges = pclk_edges - core_reset_effect_edges;
    if (edges < 4 || apb_free_at - PCLK_HOLD >= core_reset_fall_time + core_reset_length())
      fail($sformatf("%s: START in core reset ended at pclk edge %0d of the reset, outside it",
                     where, edges));
    if (result != APB_SLVERR)
      fail($sformatf("%s: START in core reset ended with %s", where, apb_result_text(result)));
  endtask

  longint release_beats;
  longint lost_digests;

  // rst_n at its minimum length. The next batch's first beat is presented in the first clk
  // cycle after the release, and must wait there until its START.
  task automatic sweep_core_reset(batch_t next, string where);
    fork
      begin
        wait (core_in_reset);
        lost_digests = sink_count;
        sink_expect(SINK_IDLE);
        source_halt();
      end
    join_none
    core_reset_pulse(core_reset_length());
    source_at_once = 1'b1;
    source_restart(next);
    release_beats = row_beats;
    @(posedge clk);
    if (!row_tvalid || row_tready)
      fail($sformatf("%s: first clk edge after the release has row_tvalid %0d, row_tready %0d",
                     where, row_tvalid, row_tready));
  endtask

  // A batch that met the reset is lost while BUSY (LOST, results held), or ended with the
  // given code when pclk saw its DONE first
  task automatic check_core_reset_outcome(string where, int code, output string outcome);
    bit [31:0] status;
    wait_idle(400);
    read_status(status);
    if (status[ST_BUSY] || status[ST_DONE] || status[ST_CORE_RESET])
      fail($sformatf("%s: after the reset %s", where, status_text(status)));
    if (status[ST_LOST]) begin
      if (status[ST_ERROR] || status[9:8] != 2'(CODE_NONE))
        fail($sformatf("%s: lost batch reads %s", where, status_text(status)));
      check_held_results(where);
      outcome = "L";
    end else begin
      if (status[9:8] != 2'(code) || status[ST_ERROR] != (code != CODE_NONE))
        fail($sformatf("%s: expected LOST or code %0d, %s", where, code, status_text(status)));
      outcome = (code == CODE_NONE) ? "D" : "A";
    end
  endtask

  // The beat presented at the release is still waiting, and its batch runs whole from there
  task automatic next_after_core_reset(batch_t next, string where);
    if (row_beats != release_beats || !row_tvalid || source_rows_sent != 0 || source_position != 0)
      fail($sformatf("%s: row beat accepted after the release with no batch", where));
    model.setup(next);
    model.ensure(model.top, 0);
    sink_expect(SINK_FULL);
    start_expect(APB_OKAY);
    batch_start_time = $time;
    finish_batch();
    hold_results();
  endtask

  // rst_n falls k clk cycles into an ABORT, counted from the write's setup cycle
  task automatic core_reset_in_abort(int k, batch_t lost, batch_t next, output string outcome);
    string where;
    where = $sformatf("core reset %0d clk cycles into ABORT", k);
    model.setup(lost);
    sink_expect(SINK_PARTIAL);
    source_restart(lost);
    start_expect(APB_OKAY);
    for (int n = 0; n < 20000 && sink_count < 4; n++) @(posedge clk);
    if (sink_count < 4) fail($sformatf("%s: no digests before the ABORT", where));
    pclk_cycles(1);
    apb_free_at = $time;
    fork
      begin
        apb_write(REG_CTRL, 32'h2);
        start_in_core_reset_window(where);
      end
      begin
        @(posedge clk);
        #(clk_hold + k * clk_period);
        sweep_core_reset(next, where);
      end
    join
    check_core_reset_outcome(where, CODE_ABORTED, outcome);
    next_after_core_reset(next, where);
  endtask

  // rst_n falls k clk cycles after the root beat was accepted
  task automatic core_reset_in_capture(int k, batch_t b, batch_t next, output string outcome);
    bit [31:0] status;
    bit done_seen;
    bit tried;
    string where;
    where = $sformatf("core reset %0d clk cycles after the root beat", k);
    model.setup(b);
    model.ensure(model.top, 0);
    sink_expect(SINK_FULL);
    source_restart(b);
    start_expect(APB_OKAY);
    batch_start_time = $time;
    done_seen = 1'b0;
    tried = 1'b0;
    fork
      while (!tried) begin
        if (core_reset_effective) begin
          start_in_core_reset_window(where);
          tried = 1'b1;
        end else begin
          read_status(status);
          if (status[ST_BUSY] && status[ST_DONE])
            fail($sformatf("%s: %s", where, status_text(status)));
          if (status[ST_DONE] && !status[ST_CORE_RESET]) done_seen = 1'b1;
        end
      end
      begin
        wait (sink_root_seen);
        #(clk_hold + k * clk_period);
        sweep_core_reset(next, where);
      end
    join
    if (lost_digests != model.node_count())
      fail($sformatf("%s: %0d digests before the reset, expected %0d", where, lost_digests,
                     model.node_count()));
    check_core_reset_outcome(where, CODE_NONE, outcome);
    if (done_seen && outcome == "L") fail($sformatf("%s: LOST after DONE was read", where));
    if (outcome == "D") begin
      check_root_words(model.node[caribou_mtb_reference::key(model.top, 0)], where);
      check_window(($time - batch_start_time) / clk_period);
    end
    next_after_core_reset(next, where);
  endtask

  // Time from the root beat to DONE and to the last ROOT word read, and from an ABORT's
  // setup cycle to DONE, in a batch that meets no reset
  longint root_to_done;
  longint root_to_words;
  longint abort_to_done;

  task automatic measure_capture(batch_t b);
    bit [31:0] status;
    longint root_time;
    int reads;
    write_descriptors(b);
    wait_idle(200);
    launch_batch(b, SINK_FULL);
    fork
      begin
        wait (sink_root_seen);
        root_time = $time;
      end
    join_none
    reads = 0;
    do begin
      read_status(status);
      reads++;
    end while (!status[ST_DONE] && reads < 2000);
    if (!status[ST_DONE]) fail($sformatf("batch not done, %s", status_text(status)));
    root_to_done = $time - root_time;
    check_root_registers();
    root_to_words = $time - root_time;
    finish_batch();
    hold_results();
  endtask

  task automatic measure_abort(batch_t b);
    bit [31:0] status;
    longint setup_time;
    int reads;
    write_descriptors(b);
    wait_idle(200);
    launch_batch(b, SINK_PARTIAL);
    for (int n = 0; n < 20000 && sink_count < 4; n++) @(posedge clk);
    if (sink_count < 4) fail("no digests before the ABORT");
    pclk_cycles(1);
    apb_free_at = $time;
    setup_time = $time;
    apb_write(REG_CTRL, 32'h2);
    reads = 0;
    do begin
      read_status(status);
      reads++;
    end while (!status[ST_DONE] && reads < 200);
    if (!status[ST_DONE]) fail($sformatf("aborted batch not done, %s", status_text(status)));
    abort_to_done = $time - setup_time;
    finish_aborted_batch();
  endtask

  // Core reset at its minimum length in each clk cycle of an ABORT and of the capture of
  // DONE. Every batch shares one descriptor set, which a core reset leaves in place. Each
  // offset prints a letter: L for a lost batch, A or D for one whose DONE pclk saw first.
  task automatic core_reset_sweeps();
    batch_t b;
    batch_t next;
    string outcome;
    string outcomes;
    int last;

    // Each step runs in a process of its own, which keeps the simulator's build short
    b = uniform_batch(1, 4, 12, seed + 700);
    fork
      measure_abort(b);
    join
    b.seed = seed + 701;
    fork
      measure_capture(b);
    join

    last = int'(abort_to_done / clk_period) + 2;
    outcomes = "";
    for (int k = 0; k <= last; k++) begin
      b.seed = seed + 32'(800 + 2 * k);
      next = b;
      next.seed = b.seed + 1;
      fork
        core_reset_in_abort(k, b, next, outcome);
      join
      outcomes = {outcomes, outcome};
    end
    $display("core reset over ABORT, clk cycles 0 to %0d: %s", last, outcomes);

    last = int'(root_to_done / clk_period) + 2;
    outcomes = "";
    for (int k = 0; k <= last; k++) begin
      b.seed = seed + 32'(1000 + 2 * k);
      next = b;
      next.seed = b.seed + 1;
      fork
        core_reset_in_capture(k, b, next, outcome);
      join
      outcomes = {outcomes, outcome};
    end
    $display("core reset over the capture of DONE, clk cycles 0 to %0d: %s", last, outcomes);
  endtask

  // Core reset in the middle of a batch with back-to-back APB accesses around it
  task automatic test_core_reset();
    batch_t b;
    batch_t next;
    bit [31:0] status;
    bit reset_seen;
    bit lost_seen;
    bit accepted;
    bit reset_done;
    int result;
    longint after_release;
    longint target;

    b = uniform_batch(2, 7, 24, seed);
    next = b;
    next.seed = seed + 1;
    write_descriptors(b);
    wait_idle(200);
    launch_batch(b, SINK_PARTIAL);
    target = longint'(seed) % 40 + 30;
    for (int n = 0; n < 100000 && sink_count < target; n++) @(posedge clk);
    read_status(status);
    if (!status[ST_BUSY] || status[ST_DONE])
      fail($sformatf("batch not running before the core reset, %s", status_text(status)));

    reset_seen = 1'b0;
    lost_seen = 1'b0;
    accepted = 1'b0;
    reset_done = 1'b0;
    after_release = 0;
    fork
      begin
        pclk_cycles(6);
        #(rand_range(0, 9999));
        core_reset_pulse(core_reset_length());
        reset_done = 1'b1;
      end
      begin
        // The sink switches to the next batch once the reset has taken effect
        wait (core_in_reset);
        sink_expect(SINK_IDLE);
        source_halt();
        model.setup(next);
        model.ensure(model.top, 0);
        sink_expect(SINK_FULL);
        source_restart(next);
      end
      begin
        for (int n = 0; n < 400 && !(reset_done && after_release > 6); n++) begin
          if (reset_done) after_release++;
          read_status(status);
          // The APB side acts on the synchronized reset one edge after STATUS shows it
          if (status[ST_CORE_RESET]) begin
            if (reset_seen && status[ST_BUSY])
              fail($sformatf("BUSY still set after CORE_RESET was read, %s", status_text(status)));
            reset_seen = 1'b1;
          end
          if (status[ST_LOST] && !accepted) begin
            if (status[ST_BUSY] || status[ST_DONE])
              fail($sformatf("lost batch reads %s", status_text(status)));
            lost_seen = 1'b1;
          end
          if (accepted && status[ST_LOST]) fail("LOST still set after an accepted START");
          if (!accepted) begin
            start_write(result);
            if (result == APB_OKAY) begin
              if (!reset_done) fail("START accepted while the core was in reset");
              if (!lost_seen) fail("LOST not seen before the new START");
              accepted = 1'b1;
              batch_start_time = $time;
            end
          end
        end
      end
    join

    if (!reset_seen) fail("CORE_RESET never read as 1");
    if (!lost_seen) fail("LOST never read as 1 after the core reset");
    if (!accepted) begin
      wait_idle(200);
      read_status(status);
      if (!status[ST_LOST]) fail($sformatf("LOST cleared before a START, %s", status_text(status)));
      start_expect(APB_OKAY);
      batch_start_time = $time;
    end
    finish_batch();
    read_status(status);
    if (status[ST_LOST]) fail("LOST set after the new batch");

    start_in_core_reset(1'b1);
    start_in_core_reset(1'b0);

    // Core reset alone over the cycles of a START handshake. A START that ends with PSLVERR
    // ran nothing and leaves LOST at 0, one that ends OKAY lost its batch.
    for (int k = 0; k <= 9; k++) begin
      b = uniform_batch(1, 5, 12, seed + 32'(300 + k));
      write_descriptors(b);
      wait_idle(200);
      model.setup(b);
      sink_expect(SINK_PARTIAL);
      source_restart(b);
      fork
        start_write(result);
        begin
          #(PCLK_PERIOD * k + 2 * PCLK_HOLD);
          core_reset_pulse(core_reset_length());
        end
      join
      sink_expect(SINK_IDLE);
      source_halt();
      ready_must_be_low = 1'b1;
      wait_idle(400);
      read_status(status);
      $display("core reset %0d pclk cycles into START: %0s, %s", k, apb_result_text(result),
               status_text(status));
      if (result == APB_SLVERR && status[ST_LOST])
        fail("LOST set after a START that ended with PSLVERR");
      if (result == APB_OKAY && !status[ST_LOST])
        fail("LOST not set after an accepted START lost to a core reset");
      if (result == APB_RESET) fail("START cut by presetn");
      run_batch(uniform_batch(1, 4, 5, seed + 32'(400 + k)));
    end

    core_reset_sweeps();
  endtask

  // ------------------------------------------------------------------
  // APB reset sweeps

  // The first access after presetn starts in the first pclk cycle after the release. It
  // waits while the synchronized reset ends and must complete by the 8th pclk edge.
  task automatic first_access_after_apb_reset(string where, output bit [31:0] status);
    longint edges;
    if ($time != presetn_release_time || !presetn)
      fail($sformatf("%s: first access not started at the presetn release", where));
    edges = pclk_edges;
    apb_free_at = $time;
    apb_transfer(1'b0, REG_STATUS, 32'h0, 20, EXPECT_ANY);
    edges = pclk_edges - edges;
    status = apb_rdata;
    if (apb_result != APB_OKAY)
      fail($sformatf("%s: first STATUS read after presetn ended with %s", where,
                     apb_result_text(apb_result)));
    if (edges > 8)
      fail($sformatf("%s: first STATUS read after presetn completed at pclk edge %0d", where,
                     edges));
    if (status[ST_LOST] || (status[ST_BUSY] && status[ST_DONE]))
      fail($sformatf("%s: first STATUS read after presetn, %s", where, status_text(status)));
  endtask

  // presetn falls k pclk cycles into a START, counted from the write's setup cycle. The
  // core before it is idle with the DONE of the last batch.
  task automatic apb_reset_in_start(int k, batch_t b, output string outcome);
    bit [31:0] status;
    bit [31:0] data;
    bit [255:0] last_root;
    int result;
    longint beats;
    string where;

    where = $sformatf("presetn %0d pclk cycles into START", k);
    last_root = model.node[caribou_mtb_reference::key(model.top, 0)];
    write_descriptors(b);
    wait_idle(200);
    model.setup(b);
    model.ensure(model.top, 0);
    sink_expect(SINK_FULL);
    source_restart(b);
    beats = row_beats;
    ready_must_be_low = 1'b0;
    pclk_cycles(1);
    apb_free_at = $time;
    batch_start_time = $time;
    fork
      begin
        apb_transfer(1'b1, REG_CTRL, 32'h1, 400, EXPECT_ANY);
        result = apb_result;
      end
      begin
        #(k * PCLK_PERIOD + PCLK_HOLD);
        apb_reset_pulse(4 * PCLK_PERIOD);
      end
    join
    first_access_after_apb_reset(where, status);
    if (result == APB_SLVERR) fail($sformatf("%s: START ended with PSLVERR", where));
    if (status[ST_CORE_RESET] || status[ST_ERROR] || status[ST_BUSY] == status[ST_DONE])
      fail($sformatf("%s: after the refill %s", where, status_text(status)));
    if (result == APB_OKAY && !status[ST_BUSY])
      fail($sformatf("%s: START ended OKAY, yet after the refill %s", where, status_text(status)));
    apb_read(REG_NUM_MATRICES, data);
    if (data != 0) fail($sformatf("%s: NUM_MATRICES reads 0x%08h after presetn", where, data));

    if (status[ST_BUSY]) begin
      outcome = (result == APB_OKAY) ? "S" : "s";
      finish_batch();
      return;
    end

    // Nothing started: the last batch's results are captured again, and the master repeats
    // the START
    outcome = "-";
    check_root_words(last_root, where);
    ready_must_be_low = 1'b1;
    clk_cycles(200);
    read_status(status);
    if (status[ST_BUSY] || !status[ST_DONE])
      fail($sformatf("%s: nothing started, yet %s", where, status_text(status)));
    if (row_beats != beats || sink_count != 0)
      fail($sformatf("%s: nothing started, yet %0d row beats and %0d digests moved", where,
                     row_beats - beats, sink_count));
    run_batch(b);
  endtask

  // presetn falls k pclk cycles into an ABORT, counted from the write's setup cycle. An
  // ABORT that ended OKAY must end the batch with code 3, and one cut by the reset is
  // repeated while the batch runs.
  task automatic apb_reset_in_abort(int k, batch_t b, batch_t next, output string outcome);
    bit [31:0] status;
    int result;
    string where;

    where = $sformatf("presetn %0d pclk cycles into ABORT", k);
    write_descriptors(b);
    wait_idle(200);
    launch_batch(b, SINK_PARTIAL);
    for (int n = 0; n < 20000 && sink_count < 4; n++) @(posedge clk);
    if (sink_count < 4) fail($sformatf("%s: no digests before the ABORT", where));
    pclk_cycles(1);
    apb_free_at = $time;
    fork
      begin
        apb_transfer(1'b1, REG_CTRL, 32'h2, 20, EXPECT_ANY);
        result = apb_result;
      end
      begin
        #(k * PCLK_PERIOD + PCLK_HOLD);
        apb_reset_pulse(4 * PCLK_PERIOD);
      end
    join
    first_access_after_apb_reset(where, status);
    if (result == APB_SLVERR) fail($sformatf("%s: ABORT ended with PSLVERR", where));
    if (status[ST_CORE_RESET] || status[ST_BUSY] == status[ST_DONE])
      fail($sformatf("%s: after the refill %s", where, status_text(status)));
    if (status[ST_DONE]) begin
      outcome = "D";
    end else if (result == APB_OKAY) begin
      outcome = "a";
    end else begin
      outcome = "r";
      apb_write(REG_CTRL, 32'h2);
    end
    finish_aborted_batch();
    run_batch(next);
  endtask

  // presetn falls k pclk cycles after the root beat was accepted, while the master reads
  // STATUS until DONE and then the root. A cut access is repeated after the reset.
  task automatic apb_reset_in_capture(int k, batch_t b, output string outcome);
    bit [31:0] status;
    bit [255:0] root;
    bit done_before;
    bit root_before;
    bit released;
    bit cut;
    int target;
    int reads;
    string where;

    where = $sformatf("presetn %0d pclk cycles after the root beat", k);
    write_descriptors(b);
    wait_idle(200);
    launch_batch(b, SINK_FULL);
    root = model.node[caribou_mtb_reference::key(model.top, 0)];
    target = apb_reset_count + 1;
    fork
      begin
        wait (sink_root_seen);
        @(posedge pclk);
        #(2 * PCLK_HOLD + k * PCLK_PERIOD);
        apb_reset_pulse(4 * PCLK_PERIOD);
      end
    join_none

    done_before = 1'b0;
    root_before = 1'b0;
    released = 1'b0;
    reads = 0;
    forever begin
      cut = 1'b0;
      do begin
        apb_transfer(1'b0, REG_STATUS, 32'h0, 20, EXPECT_ANY);
        cut = apb_result == APB_RESET;
        status = apb_rdata;
        if (!cut && (apb_result != APB_OKAY || status[ST_CORE_RESET] || status[ST_LOST] ||
                     status[ST_ERROR] || status[ST_BUSY] == status[ST_DONE]))
          fail($sformatf("%s: STATUS read ended with %s, %s", where,
                         apb_result_text(apb_result), status_text(status)));
        if (!cut && status[ST_DONE] && !released) done_before = 1'b1;
        reads++;
        if (reads > 2000) fail($sformatf("%s: batch not done", where));
      end while (!cut && !status[ST_DONE]);
      for (int w = 0; w < word_count && !cut; w++) begin
        apb_transfer(1'b0, REG_ROOT + 12'(4 * w), 32'h0, 20, EXPECT_ANY);
        cut = apb_result == APB_RESET;
        if (!cut && (apb_result != APB_OKAY || apb_rdata != root[32*w +: 32]))
          fail($sformatf("%s: ROOT_%0d ended with %s, 0x%08h, expected 0x%08h", where, w,
                         apb_result_text(apb_result), apb_rdata, root[32*w +: 32]));
      end
      if (released) begin
        if (cut) fail($sformatf("%s: access cut with presetn high", where));
        break;
      end
      if (!cut) root_before = 1'b1;

      wait (apb_reset_count == target);
      released = 1'b1;
      first_access_after_apb_reset(where, status);
      if (status[ST_CORE_RESET] || status[ST_ERROR] || status[ST_BUSY] == status[ST_DONE])
        fail($sformatf("%s: after the refill %s", where, status_text(status)));
      if (done_before && !status[ST_DONE])
        fail($sformatf("%s: DONE was read before presetn, yet after the refill %s", where,
                       status_text(status)));
    end

    check_window(($time - batch_start_time) / clk_period);
    if (sink_count != model.node_count() || !source_finished)
      fail($sformatf("%s: %0d digests, expected %0d", where, sink_count, model.node_count()));
    sink_expect(SINK_IDLE);
    ready_must_be_low = 1'b1;
    outcome = root_before ? "R" : done_before ? "D" : "B";
  endtask

  // The first access after presetn with the core held in reset
  task automatic apb_reset_in_core_reset();
    bit [31:0] status;
    fork
      core_reset_pulse(30 * PCLK_PERIOD);
    join_none
    pclk_cycles(8);
    #(PCLK_HOLD);
    apb_reset_pulse(4 * PCLK_PERIOD);
    first_access_after_apb_reset("presetn in a core reset", status);
    if (rst_n) fail("presetn in a core reset: rst_n rose before the refill was read");
    if (!status[ST_CORE_RESET] || status[ST_BUSY] || status[ST_DONE])
      fail($sformatf("presetn in a core reset: after the refill %s", status_text(status)));
    wait (rst_n);
    wait_idle(200);
  endtask

  // presetn at its minimum length in each pclk cycle of a START, an ABORT and the capture
  // of DONE and the root. Each offset prints a letter:
  //   START    S ended OKAY, s was cut and the batch ran anyway, - was cut and nothing ran
  //   ABORT    D done by the refill, a ended OKAY and still busy, r was cut and repeated
  //   capture  B busy, D DONE read, R DONE and the root read before presetn
  task automatic apb_reset_sweeps();
    batch_t b;
    string outcome;
    string outcomes;
    int last;
    int handshake;

    // Each step runs in a process of its own, which keeps the simulator's build short
    b = uniform_batch(1, 5, 12, seed + 700);
    fork
      measure_abort(b);
    join
    handshake = start_waits + 2;
    b.seed = seed + 701;
    fork
      measure_capture(b);
    join

    outcomes = "";
    for (int k = 0; k <= handshake + 6; k++) begin
      fork
        apb_reset_in_start(k, uniform_batch(1, 5, 12, seed + 32'(1200 + k)), outcome);
      join
      outcomes = {outcomes, outcome};
    end
    $display("presetn over START, pclk cycles 0 to %0d: %s", handshake + 6, outcomes);

    last = int'(abort_to_done / PCLK_PERIOD);
    outcomes = "";
    for (int k = 0; k <= last; k++) begin
      b = uniform_batch(1, 5, 12, seed + 32'(1300 + 2 * k));
      fork
        apb_reset_in_abort(k, b, uniform_batch(1, 4, 5, seed + 32'(1301 + 2 * k)), outcome);
      join
      outcomes = {outcomes, outcome};
    end
    $display("presetn over ABORT, pclk cycles 0 to %0d: %s", last, outcomes);

    last = int'(root_to_words / PCLK_PERIOD) + 1;
    outcomes = "";
    for (int k = 0; k <= last; k++) begin
      fork
        apb_reset_in_capture(k, uniform_batch(1, 5, 12, seed + 32'(1401 + k)), outcome);
      join
      outcomes = {outcomes, outcome};
    end
    $display("presetn over the capture, pclk cycles 0 to %0d: %s", last, outcomes);
    run_batch(uniform_batch(1, 4, 5, seed + 1500));

    fork
      apb_reset_in_core_reset();
    join
    run_batch(uniform_batch(1, 4, 5, seed + 1501));
  endtask

  // presetn alone while a batch runs, after an odd and an even number of batches
  task automatic apb_reset_in_batch(batch_t b);
    bit [31:0] status;
    bit [31:0] data;

    write_descriptors(b);
    wait_idle(200);
    launch_batch(b, SINK_FULL);
    pclk_cycles(rand_range(5, 40));
    apb_reset_pulse(4 * PCLK_PERIOD);
    first_access_after_apb_reset("presetn in a batch", status);
    $display("first access after presetn: %0d wait cycles, %s", apb_waits, status_text(status));
    if (apb_waits < 2)
      fail($sformatf("access after presetn completed after %0d wait cycles", apb_waits));
    if (!status[ST_BUSY] || status[ST_DONE] || status[ST_ERROR] || status[ST_CORE_RESET])
      fail($sformatf("after presetn the running batch reads %s", status_text(status)));

    // Descriptors are back at 0
    apb_read(REG_NUM_MATRICES, data);
    if (data != 0) fail($sformatf("NUM_MATRICES reads 0x%08h after presetn", data));
    for (int m = 0; m < matrix_count; m++) begin
      apb_read(REG_MATRIX + 12'(4 * m), data);
      if (data != 0) fail($sformatf("MATRIX_%0d reads 0x%08h after presetn", m, data));
    end
    finish_batch();
  endtask

  task automatic test_apb_reset();
    bit [31:0] status;
    run_batch(uniform_batch(1, 5, 30, seed));
    apb_reset_in_batch(uniform_batch(2, 7, 20, seed + 1));
    apb_reset_in_batch(uniform_batch(3, 6, 17, seed + 2));
    run_batch(uniform_batch(1, 4, 5, seed + 3));

    // While idle with DONE, the refill captures the held results again
    pclk_cycles(3);
    apb_reset_pulse(4 * PCLK_PERIOD);
    first_access_after_apb_reset("presetn while idle with DONE", status);
    if (status[ST_BUSY] || !status[ST_DONE] || status[ST_ERROR] || status[ST_CORE_RESET])
      fail($sformatf("idle after presetn reads %s", status_text(status)));
    check_root_registers();

    apb_reset_sweeps();
  endtask

  // Both resets at their minimum lengths, started at time offset from the START write
  task automatic both_resets_at(batch_t b, longint delay);
    bit [31:0] status;
    int result;

    write_descriptors(b);
    wait_idle(200);
    model.setup(b);
    sink_expect(SINK_PARTIAL);
    source_start(b);
    fork
      begin
        start_write(result);
        if (result == APB_SLVERR) fail("START ended with PSLVERR before the resets");
      end
      begin
        #(delay);
        fork
          core_reset_pulse(core_reset_length());
          apb_reset_pulse(4 * PCLK_PERIOD);
        join_none
        wait (core_in_reset);
      end
    join
    $display("both resets %0d ps into the batch: START %0s, %0d digests before", delay,
             apb_result_text(result), sink_count);
    sink_expect(SINK_IDLE);
    source_halt();
    wait (rst_n && presetn);
    apb_free_at = -1;
    wait_idle(400);
    read_status(status);
    if (status[ST_DONE] || status[ST_ERROR] || status[ST_LOST])
      fail($sformatf("after both resets %s", status_text(status)));
    run_batch(uniform_batch(1, 4, 3, b.seed + 1));
  endtask

  task automatic test_both_resets();
    batch_t b;
    int handshake;

    // Random batch phases
    for (int n = 0; n < 6; n++) begin
      b = uniform_batch(2, 6, 20, seed + 32'(10 * n));
      both_resets_at(b, longint'(rand_range(0, 400000)) * 10);
    end

    // Length of a START handshake in pclk cycles
    b = uniform_batch(1, 4, 2, seed + 99);
    write_descriptors(b);
    wait_idle(200);
    launch_batch(b, SINK_FULL);
    handshake = start_waits + 2;
    finish_batch();
    $display("START handshake: %0d pclk cycles", handshake);

    // Sweep the reset over every pclk cycle of the handshake
    for (int k = 0; k <= handshake + 4; k++) begin
      b = uniform_batch(1, 5, 12, seed + 32'(200 + k));
      both_resets_at(b, PCLK_PERIOD * k + 2 * PCLK_HOLD);
    end
  endtask

  task automatic test_start_status();
    batch_t b;
    bit [31:0] status;

    b = uniform_batch(2, 5, 16, seed);
    write_descriptors(b);
    wait_idle(200);
    model.setup(b);
    model.ensure(model.top, 0);
    sink_expect(SINK_FULL);
    source_start(b);
    start_expect(APB_OKAY);
    batch_start_time = $time;
    apb_read(REG_STATUS, status);
    if (!status[ST_BUSY] || status[ST_DONE])
      fail($sformatf("STATUS right after START reads %s", status_text(status)));
    start_expect(APB_SLVERR);
    finish_batch();

    // Nothing more may happen
    clk_cycles(3000);
    read_status(status);
    if (!status[ST_DONE] || status[ST_BUSY])
      fail($sformatf("second START left %s", status_text(status)));
    run_batch(uniform_batch(1, 4, 9, seed + 1));
  endtask

  // Known-answer cases of the reference model
  bit [255:0] kat_words[8192];
  int header_words = 13;

  task automatic kat_case(string name);
    string path;
    batch_t b;
    longint nodes;
    int top;
    int word;
    bit [255:0] digest;

    path = {"tests/cases/kat_", name, ".hex"};
    for (int k = 0; k < 8192; k++) kat_words[k] = {256{1'b1}};
    $readmemh(path, kat_words);
    for (int k = 0; k < header_words; k++)
      if (kat_words[k] == {256{1'b1}}) fail($sformatf("%s has no header", path));

    b = make_batch(int'(kat_words[0]), kat_words[9][31:0]);
    for (int m = 0; m < matrix_count; m++) begin
      b.log2_height[m] = int'(kat_words[1 + m][4:0]);
      b.columns[m] = int'(kat_words[1 + m][24:16]);
    end
    model.setup(b);
    top = int'(kat_words[10]);
    nodes = longint'(kat_words[11]);
    if (top != model.top || nodes != model.node_count())
      fail($sformatf("%s: top level %0d, %0d nodes, reference has %0d", path, top, nodes,
                     model.top));
    if (13 + nodes + 1 > 8192) fail($sformatf("%s is too large for the bench", path));

    // The bench reference must agree before the design is involved
    model.ensure(model.top, 0);
    if (longint'(kat_words[12]) != model.compressions)
      fail($sformatf("%s: %0d compressions, reference has %0d", path, kat_words[12],
                     model.compressions));
    for (int l = 0; l <= top; l++) begin
      for (longint i = 0; i < (longint'(1) << (top - l)); i++) begin
        word = 13 + int'((longint'(1) << (top + 1)) - (longint'(1) << (top + 1 - l)) + i);
        digest = kat_words[word];
        if (digest != model.node[caribou_mtb_reference::key(l, i)])
          fail($sformatf("%s: node (%0d, %0d) is %064h, bench reference has %064h", path, l, i,
                         digest, model.node[caribou_mtb_reference::key(l, i)]));
      end
    end
    if (kat_words[13 + int'(nodes)] != model.node[caribou_mtb_reference::key(top, 0)])
      fail($sformatf("%s: root word", path));
    $display("%s: bench reference agrees on %0d nodes", path, nodes);

    write_descriptors(b);
    wait_idle(200);
    sink_expect(SINK_FULL);
    source_start(b);
    start_expect(APB_OKAY);
    batch_start_time = $time;
    finish_batch();
  endtask

  task automatic test_kat();
    kat_case("tiny");
    kat_case("oneblock");
    kat_case("oddlength");
    kat_case("review");
    kat_case("mixed");
    kat_case("widest");
  endtask

  // ------------------------------------------------------------------
  // Seeded stress (make stress)

  // Batch n of a run is drawn from seed + n alone, so a failing batch can be drawn again
  // by itself. Its timing still follows the batches run before it in the same run.
  localparam int STRESS_TOP = 16;

  int stress_batch = -1;
  int stress_row_gap;
  int stress_row_stop_count;
  longint stress_row_stop_cycles[4];
  int stress_ready_gap;
  int stress_ready_mode;
  int stress_ready_stop_count;
  longint stress_ready_stop_cycles[4];
  longint stress_root_time;
  int stress_passed = 0;
  real stress_worst = 0.0;
  string stress_worst_text = "none";
  real stress_free_worst = 0.0;
  string stress_free_worst_text = "none";

  // Compressions of a batch as the specification counts them
  function automatic longint spec_compressions(batch_t b);
    int top;
    bit [7:0] tall;
    int groups;
    int level[7];
    bit [7:0] members[7];
    longint bytes;
    longint total;

    caribou_mtb_reference::shape_of(b, top, tall, groups, level, members);
    bytes = 0;
    for (int m = 0; m < b.matrices; m++) if (tall[m]) bytes += 4 * b.columns[m];
    total = (longint'(1) << top) * ((bytes + 63) / 64) + (longint'(1) << top) - 1;
    for (int g = 0; g < groups; g++) begin
      bytes = 0;
      for (int m = 0; m < b.matrices; m++) if (members[g][m]) bytes += 4 * b.columns[m];
      total += (longint'(1) << (top - level[g])) * ((bytes + 63) / 64 + 1);
    end
    return total;
  endfunction

  function automatic int stress_columns();
    int pick;
    int edges[6];
    edges = '{1, 8, 16, 17, 255, 256};
    pick = rand_range(0, 99);
    if (pick < 10) return edges[rand_range(0, 5)];
    if (pick < 50) return rand_range(1, 16);
    if (pick < 75) return rand_range(17, 64);
    return rand_range(65, 256);
  endfunction

  // One size class in compressions is drawn first, then shapes until one fits it, so
  // that tall trees come with narrow rows. One batch in ten has eight matrices with the
  // shorter ones on distinct levels, as far as the height allows.
  function automatic batch_t stress_shape(bit [31:0] batch_seed);
    batch_t b;
    longint least;
    longint budget;
    longint cost;
    int top;
    int tallest;
    int offset;
    int count;
    bit spread;
    int pick;

    pick = rand_range(0, 99);
    if (pick < 40) begin
      least = 0;
      budget = 3000;
    end else if (pick < 70) begin
      least = 3000;
      budget = 30000;
    end else if (pick < 90) begin
      least = 30000;
      budget = 300000;
    end else begin
      least = 300000;
      budget = 1000000;
    end

    do begin
      spread = rand_range(0, 9) == 0;
      b = make_batch(spread ? 8 : rand_range(1, 8), batch_seed);
      top = rand_range(4, STRESS_TOP);
      tallest = rand_range(0, b.matrices - 1);
      offset = rand_range(0, 6);
      count = 0;
      for (int m = 0; m < b.matrices; m++) begin
        b.log2_height[m] = top;
        if (m != tallest && top > 4) begin
          if (spread) b.log2_height[m] = top - 1 - (offset + count) % (top - 4);
          else if (rand_range(0, 3) != 0) b.log2_height[m] = top - rand_range(1, top - 4);
          count++;
        end
        b.columns[m] = stress_columns();
      end
      cost = spec_compressions(b);
    end while (cost <= least || cost > budget);
    return b;
  endfunction

  // A quarter of the batches run both streams without a gap
  function automatic void stress_gaps();
    int pick;
    stress_row_gap = 0;
    stress_row_stop_count = 0;
    stress_ready_gap = 0;
    stress_ready_stop_count = 0;
    if (rand_range(0, 99) < 25) return;

    pick = rand_range(0, 99);
    if (pick >= 70) stress_row_gap = rand_range(30, 90);
    else if (pick >= 35) stress_row_gap = rand_range(1, 20);
    if (rand_range(0, 3) == 0) stress_row_stop_count = rand_range(1, 4);
    for (int n = 0; n < stress_row_stop_count; n++)
      stress_row_stop_cycles[n] = longint'(rand_range(200, 20000));

    if (rand_range(0, 99) >= 35) stress_ready_gap = rand_range(1, 40);
    if (rand_range(0, 3) == 0) stress_ready_stop_count = rand_range(1, 4);
    for (int n = 0; n < stress_ready_stop_count; n++)
      stress_ready_stop_cycles[n] = longint'(rand_range(200, 20000));
  endfunction

  // Long stops of the row stream, each at a beat of a leaf row ahead of the source
  task automatic stress_row_stops(int number);
    int tallest;
    longint rows;
    longint spacing;
    int beats;

    tallest = 0;
    while (!model.tall[tallest]) tallest++;
    beats = (source_batch.columns[tallest] + 7) / 8;
    rows = longint'(1) << model.top;
    spacing = rows / (longint'(stress_row_stop_count) + 1);
    for (int n = 0; n < stress_row_stop_count; n++) begin
      source_pause_row = source_rows_sent + 1 + longint'(rand_range(0, int'(spacing)));
      if (source_pause_row >= rows) break;
      source_pause_beat = rand_range(0, beats - 1);
      source_pause_matrix = tallest;
      wait (source_paused || stress_batch != number);
      if (stress_batch != number) break;
      #(stress_row_stop_cycles[n] * clk_period);
      source_paused = 1'b0;
    end
  endtask

  // Long stops of the digest stream
  task automatic stress_ready_stops(int number, longint spacing);
    for (int n = 0; n < stress_ready_stop_count; n++) begin
      #(longint'(rand_range(0, int'(spacing))) * clk_period);
      if (stress_batch != number) break;
      ready_mode = READY_HELD_LOW;
      #(stress_ready_stop_cycles[n] * clk_period);
      ready_mode = stress_ready_mode;
    end
  endtask

  task automatic stress_watchdog(int number, longint limit);
    #(limit * clk_period);
    if (stress_batch == number)
      fail($sformatf("watchdog: not done after %0d cycles, %0d of %0d digests, %0d of %0d rows",
                     limit, sink_count, model.node_count(), source_rows_sent,
                     longint'(1) << model.top));
  endtask

  task automatic stress_root_clock(int number);
    wait (sink_root_seen || stress_batch != number);
    stress_root_time = $time;
  endtask

  // The window ends with the first block of a leaf, so that leaf's later blocks and one
  // parent at every level (two compressions at a group's level) come after it. Three
  // slots carried a job before the first cycle in which all four are busy.
  task automatic stress_window_check(bit [31:0] cycles, bit [31:0] compressions);
    longint bytes;
    longint after;
    if (cycles == 0 && compressions == 0) return;
    if (compressions == 0) fail($sformatf("CYCLES %0d with COMPRESSIONS 0", cycles));
    bytes = 0;
    for (int m = 0; m < model.batch.matrices; m++)
      if (model.tall[m]) bytes += 4 * model.batch.columns[m];
    after = (bytes + 63) / 64 - 1;
    for (int l = 1; l <= model.top; l++) after += (model.group_at_level[l] >= 0) ? 2 : 1;
    if (64'(compressions) + 3 + after > model.compressions)
      fail($sformatf("COMPRESSIONS %0d leaves fewer than %0d of %0d outside the window",
                     compressions, 3 + after, model.compressions));
  endtask

  task automatic stress_run_batch(int number, bit [31:0] batch_seed, bit draw_only);
    batch_t b;
    string shape;
    string gaps;
    longint total;
    longint beats;
    longint nodes;
    longint estimate;
    longint limit;
    longint cycles_taken;
    bit [31:0] cycles;
    bit [31:0] compressions;
    real rate;
    string rate_text;

    rng_state = 32'h9E37_79B9 ^ (batch_seed * 32'h85EB_CA6B);
    if (rng_state == 0) rng_state = 32'h1;
    void'(rand32());
    b = stress_shape(batch_seed);
    stress_gaps();
    shape = batch_text(b);
    gaps = $sformatf("row_gap %0d row_stops %0d ready_gap %0d ready_stops %0d", stress_row_gap,
                     stress_row_stop_count, stress_ready_gap, stress_ready_stop_count);
    total = spec_compressions(b);

    // Watchdog: twice the sum of loop, row and digest times, plus every stop
    beats = 0;
    nodes = 0;
    for (int m = 0; m < b.matrices; m++) begin
      beats += (longint'(1) << b.log2_height[m]) * ((longint'(b.columns[m]) + 7) / 8);
      if ((longint'(2) << b.log2_height[m]) > nodes) nodes = longint'(2) << b.log2_height[m];
    end
    estimate = 10 * total + beats * 100 / (100 - longint'(stress_row_gap)) +
               nodes * (100 + 12 * longint'(stress_ready_gap)) / (100 - longint'(stress_ready_gap));
    limit = 2 * estimate + 50000;
    for (int n = 0; n < stress_row_stop_count; n++) limit += stress_row_stop_cycles[n];
    for (int n = 0; n < stress_ready_stop_count; n++) limit += stress_ready_stop_cycles[n];

    $display("STRESS start batch %0d seed %0d shape %s compressions %0d %s limit %0d", number,
             batch_seed, shape, total, gaps, limit);
    if (draw_only) return;

    // Every failure then names the batch
    test_name = $sformatf("stress batch %0d seed %0d shape %s", number, batch_seed, shape);
    write_descriptors(b);
    wait_idle(200);
    source_gap_percent = stress_row_gap;
    ready_gap_percent = stress_ready_gap;
    stress_ready_mode = (stress_ready_gap > 0) ? READY_RANDOM : READY_ALWAYS;
    ready_mode = stress_ready_mode;
    stress_batch = number;
    stress_root_time = 0;
    launch_batch(b, SINK_FULL);
    if (model.compressions != total)
      fail($sformatf("bench reference counts %0d compressions, the specification %0d",
                     model.compressions, total));
    fork
      stress_watchdog(number, limit);
      stress_root_clock(number);
      stress_row_stops(number);
      stress_ready_stops(number, estimate / (longint'(stress_ready_stop_count) + 1));
    join_none
    finish_batch(limit / 20 + 1000);
    stress_batch = -1;
    cycles_taken = (stress_root_time - batch_start_time) / clk_period;
    source_gap_percent = 0;
    ready_gap_percent = 0;
    ready_mode = READY_ALWAYS;

    apb_read(REG_CYCLES, cycles);
    apb_read(REG_COMPRESSIONS, compressions);
    stress_window_check(cycles, compressions);
    rate = window_ratio(cycles, compressions);
    rate_text = (compressions == 0) ? "-" : $sformatf("%0.3f", rate);
    $display("STRESS batch %0d seed %0d shape %s compressions %0d %s result PASS %s", number,
             batch_seed, shape, total, gaps,
             $sformatf("cycles %0d window %0d %0d rate %s bound %s", cycles_taken, cycles,
                       compressions, rate_text,
                       (rate_bound_last < 0) ? "-" : $sformatf("%0d", rate_bound_last)));
    test_name = "stress";

    stress_passed++;
    if (compressions != 0 && rate > stress_worst) begin
      stress_worst = rate;
      stress_worst_text = $sformatf("seed %0d shape %s %s", batch_seed, shape, gaps);
    end
    if (compressions != 0 && rate > stress_free_worst && stress_row_gap == 0 &&
        stress_row_stop_count == 0 && stress_ready_gap == 0 && stress_ready_stop_count == 0) begin
      stress_free_worst = rate;
      stress_free_worst_text = $sformatf("seed %0d shape %s", batch_seed, shape);
    end
  endtask

  task automatic test_stress();
    int stress_count;
    bit draw_only;
    if (!$value$plusargs("stress_count=%d", stress_count)) stress_count = 20;
    draw_only = $test$plusargs("stress_draw");
    for (int n = 0; n < stress_count; n++) stress_run_batch(n, 32'(seed) + 32'(n), draw_only);
    if (draw_only) return;
    $display("STRESS summary %0d of %0d batches passed, %0d under the rate bound", stress_passed,
             stress_count, rate_bound_checks);
    $display("STRESS worst rate %0.3f (%s), with free streams %0.3f (%s)", stress_worst,
             stress_worst_text, stress_free_worst, stress_free_worst_text);
  endtask

  // ------------------------------------------------------------------
  // Run

  longint watchdog_ns;

  // Twice 10 ns per compression for each shape, and 100 us more
  function automatic longint shape_watchdog_ns();
    string names[$];
    batch_t b;
    longint total;
    shape_names(names);
    total = 100_000;
    foreach (names[n]) if (named_shape(names[n], b)) total += 20 * spec_compressions(b);
    if (plusarg_shape(b)) total += 20 * spec_compressions(b);
    return total;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    verbose = $test$plusargs("verbose");
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (rng_state == 0) rng_state = 32'h1;
    void'(rand32());

    clk_period = longint'(period_ns * 1000.0);
    if (clk_period < 2) clk_period = 2;
    clk_half = clk_period / 2;
    clk_hold = clk_period / 5;
    if (clk_hold < 1) clk_hold = 1;

    // Odd pclk phase, moved by the seed in the reset runs
    pclk_offset = 3700;
    if (test_name == "core_reset" || test_name == "apb_reset" || test_name == "both_resets")
      pclk_offset = 1000 + 2 * longint'(rand_range(0, 4000)) + 1;

    case (test_name)
      "workload", "extremes", "backpressure", "mixed", "kat", "errors": watchdog_ns = 2_000_000;
      "stress": watchdog_ns = 64'd1_000_000_000_000;
      "shape": watchdog_ns = shape_watchdog_ns();
      default: watchdog_ns = 1_000_000;
    endcase
    if (test_name != "shape" && ($test$plusargs("shapes=") || $test$plusargs("tall_log2=")))
      watchdog_ns += shape_watchdog_ns();

    $display("test %s seed %0d clk %0d ps pclk offset %0d ps", test_name, seed, clk_period,
             pclk_offset);
    fork
      run_clk();
      run_pclk();
      row_monitor();
      sink_run();
      rate_gap_monitor();
      pready_monitor();
      apb_engine();
      step_server();
      clk_output_monitor();
      pclk_output_monitor();
      begin
        #(watchdog_ns * 1000);
        fail("watchdog expired");
      end
    join_none

    // Power-on reset of both domains
    rst_n = 1'b0;
    presetn = 1'b0;
    core_in_reset = 1'b0;
    fork
      core_reset_pulse(core_reset_length());
      apb_reset_pulse(4 * PCLK_PERIOD);
    join
    wait_idle(100);

    case (test_name)
      "workload": test_workload();
      "oneblock": test_oneblock();
      "mixed": test_mixed();
      "extremes": test_extremes();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "abort": test_abort();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "start_status": test_start_status();
      "kat": test_kat();
      "stress": test_stress();
      "shape": test_shape();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    // Shapes after another test share its run, so that the sign-off bench keeps to its
    // twelve runs
    if (test_name != "shape" && ($test$plusargs("shapes=") || $test$plusargs("tall_log2=")))
      test_shape();

    source_halt();
    clk_cycles(50);
    $display("run %s passed", test_name);
    $display("BENCH PASS");
    $finish;
  end

endmodule
