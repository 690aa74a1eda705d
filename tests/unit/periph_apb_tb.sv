// Unit testbench of the APB registers and the clock crossings, with a core stub
`timescale 1ps / 1ps

module periph_apb_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #500 clk = ~clk;

  initial begin
    #3700;
    forever #5000 pclk = ~pclk;
  end

  wire core_rst_n;
  wire apb_rst_n;

  mtb_reset_sync u_core_reset (.clk(clk), .rst_in_n(rst_n), .rst_out_n(core_rst_n));
  mtb_reset_sync u_apb_reset (.clk(pclk), .rst_in_n(presetn), .rst_out_n(apb_rst_n));

  // APB side
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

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
  logic        start_ack;
  logic        core_busy;
  logic        core_done;
  logic [1:0]  core_error_code;
  logic [255:0] root;
  logic [31:0] perf_cycles;
  logic [31:0] perf_compressions;

  mtb_apb_regs u_apb_regs (
    .pclk(pclk), .presetn(apb_rst_n),
    .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr), .pwdata(pwdata),
    .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .start_req(start_req_p), .abort_req(abort_req_p),
    .num_matrices(num_matrices_p), .log2_height(log2_height_p), .columns(columns_p),
    .start_ack(start_ack_p), .core_busy(core_busy_p), .core_in_reset(core_in_reset_p),
    .done_rise(done_rise_p), .root(root_p), .cycles(cycles_p), .compressions(compressions_p),
    .error_code(error_code_p)
  );

  mtb_cdc u_cdc (
    .pclk(pclk), .presetn(apb_rst_n), .clk(clk), .rst_n(core_rst_n),
    .start_req_p(start_req_p), .abort_req_p(abort_req_p),
    .num_matrices_p(num_matrices_p), .log2_height_p(log2_height_p), .columns_p(columns_p),
    .start_ack_p(start_ack_p), .core_busy_p(core_busy_p), 
    .core_in_reset_p(core_in_reset_p), .done_rise_p(done_rise_p), .root_p(root_p),
    .cycles_p(cycles_p), .compressions_p(compressions_p), .error_code_p(error_code_p),
    .start_req(start_req), .abort_req(abort_req),
    .num_matrices(num_matrices), .log2_height(log2_height), .columns(columns),
    .start_ack(start_ack), .core_busy(core_busy), .core_done(core_done),
    .core_error_code(core_error_code), .root(root), .perf_cycles(perf_cycles),
    .perf_compressions(perf_compressions)
  );

  int errors = 0;

  task automatic fail(string text);
    $display("FAIL at %0t: %s", $time, text);
    errors++;
  endtask

  // Core stub: four-phase start, a batch of run_length cycles, abort
  int run_length = 300;
  int batches_started = 0;
  bit [3:0] sampled_count;

  typedef enum {IDLE, RUN, FINISH} core_state_t;
  core_state_t core_state;
  int remaining;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      core_state <= IDLE;
      start_ack <= 1'b0;
      core_busy <= 1'b0;
      core_done <= 1'b0;
      core_error_code <= 2'd0;
      root <= '0;
      perf_cycles <= '0;
      perf_compressions <= '0;
    end else begin
      if (start_ack && !start_req) start_ack <= 1'b0;
      case (core_state)
        IDLE: begin
          if (start_req && !start_ack) begin
            start_ack <= 1'b1;
            core_busy <= 1'b1;
            core_done <= 1'b0;
            core_error_code <= 2'd0;
            sampled_count <= num_matrices;
            remaining <= run_length;
            batches_started <= batches_started + 1;
            core_state <= RUN;
          end
        end
        RUN: begin
          if (abort_req) begin
            core_error_code <= 2'd3;
            core_state <= FINISH;
          end else if (remaining == 0) begin
            core_state <= FINISH;
          end else begin
            remaining <= remaining - 1;
          end
        end
        default: begin
          if (!start_req && !start_ack) begin
            root <= {8{32'hC0DE0000 | 32'(batches_started)}};
            perf_cycles <= 32'(1000 + batches_started);
            perf_compressions <= 32'(100 + batches_started);
            core_busy <= 1'b0;
            core_done <= 1'b1;
            core_state <= IDLE;
          end
        end
      endcase
    end
  end

  // APB master
  bit [31:0] rdata;
  bit        rerror;
  int        waits;

  task automatic transfer(bit write, bit [11:0] address, bit [31:0] data);
    @(posedge pclk);
    #1000;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1000;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready) break;
      waits++;
      if (waits > 1000) begin
        fail("transfer hangs");
        break;
      end
    end
    rdata = prdata;
    rerror = pslverr;
    #1000;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic expect_read(bit [11:0] address, bit [31:0] mask, bit [31:0] value, bit error);
    transfer(1'b0, address, 32'd0);
    if (rerror != error || (rdata & mask) != value)
      fail($sformatf("read 0x%03h: data 0x%08h error %0d, expected 0x%08h (mask 0x%08h) error %0d",
                     address, rdata, rerror, value, mask, error));
  endtask

  task automatic expect_write(bit [11:0] address, bit [31:0] data, bit error);
    transfer(1'b1, address, data);
    if (rerror != error)
      fail($sformatf("write 0x%08h to 0x%03h: error %0d, expected %0d", data, address, rerror, error));
  endtask

  task automatic no_waits(string what);
    if (waits != 0) fail($sformatf("%s took %0d wait cycles", what, waits));
  endtask

  // STATUS fields
  localparam bit [31:0] BUSY = 32'h1;
  localparam bit [31:0] DONE = 32'h2;
  localparam bit [31:0] ERROR = 32'h4;
  localparam bit [31:0] CORE_RESET = 32'h8;
  localparam bit [31:0] LOST = 32'h10;
  localparam bit [31:0] STATUS_MASK = 32'h31F;

  task automatic wait_status(bit [31:0] mask, bit [31:0] value, int limit);
    for (int n = 0; n < limit; n++) begin
      transfer(1'b0, 12'h004, 32'd0);
      if ((rdata & mask) == value) return;
    end
    fail($sformatf("STATUS stays 0x%08h, waiting for 0x%08h under 0x%08h", rdata, value, mask));
  endtask

  task automatic legal_descriptors();
    expect_write(12'h008, 32'd3, 0);
    expect_write(12'h020, {7'd0, 9'd256, 11'd0, 5'd10}, 0);
    expect_write(12'h024, {7'd0, 9'd1, 11'd0, 5'd4}, 0);
    expect_write(12'h028, {7'd0, 9'd40, 11'd0, 5'd24}, 0);
  endtask

  // pready must stay low in the first three cycles after the APB reset
  int since_release = 99;

  always @(posedge pclk) begin
    if (!presetn) since_release <= 0;
    else if (since_release < 99) since_release <= since_release + 1;
    if (since_release < 3 && pready) fail("pready within three cycles of presetn");
  end

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    #200000;
    rst_n = 1'b1;
    presetn = 1'b1;

    // Status after both resets
    wait_status(STATUS_MASK, 32'd0, 20);
    expect_read(12'h004, STATUS_MASK, 32'd0, 0);
    no_waits("STATUS read");

    // Register map
    expect_read(12'h000, 32'hFFFF_FFFF, 32'd0, 0);
    expect_read(12'h014, 32'hFFFF_FFFF, 32'd0, 1);
    expect_read(12'h060, 32'hFFFF_FFFF, 32'd0, 1);
    expect_read(12'hFFC, 32'hFFFF_FFFF, 32'd0, 1);
    expect_write(12'h018, 32'h1, 1);
    expect_write(12'h004, 32'h1, 1);
    expect_write(12'h00C, 32'h1, 1);
    expect_write(12'h010, 32'h1, 1);
    expect_write(12'h05C, 32'h1, 1);
    expect_write(12'h02C, 32'hFFFF_FFFF, 0);
    expect_read(12'h02C, 32'hFFFF_FFFF, 32'h01FF_001F, 0);
    no_waits("MATRIX read");

    // Illegal descriptors
    expect_write(12'h008, 32'd0, 0);
    expect_write(12'h000, 32'h1, 1);
    expect_write(12'h008, 32'd9, 0);
    expect_write(12'h000, 32'h1, 1);
    legal_descriptors();
    expect_write(12'h024, {7'd0, 9'd257, 11'd0, 5'd4}, 0);
    expect_write(12'h000, 32'h1, 1);
    expect_write(12'h024, {7'd0, 9'd0, 11'd0, 5'd4}, 0);
    expect_write(12'h000, 32'h1, 1);
    expect_write(12'h024, {7'd0, 9'd1, 11'd0, 5'd3}, 0);
    expect_write(12'h000, 32'h1, 1);
    expect_write(12'h024, {7'd0, 9'd1, 11'd0, 5'd25}, 0);
    expect_write(12'h000, 32'h1, 1);
    legal_descriptors();
    expect_write(12'h000, 32'h3, 1);
    expect_read(12'h004, STATUS_MASK, 32'd0, 0);
    if (batches_started != 0) fail("a rejected START reached the core");

    // START, then BUSY at once, and writes refused while busy
    expect_write(12'h000, 32'h1, 0);
    if (batches_started != 1) fail("START did not reach the core");
    if (sampled_count != 4'd3) fail("core sampled the wrong descriptor");
    expect_read(12'h004, STATUS_MASK, BUSY, 0);
    no_waits("STATUS read after START");
    expect_write(12'h000, 32'h1, 1);
    expect_write(12'h008, 32'd2, 1);
    expect_write(12'h020, 32'd5, 1);
    expect_read(12'h008, 32'hFFFF_FFFF, 32'd3, 0);
    expect_write(12'h000, 32'h0, 0);

    // Done captures the root and the counters
    wait_status(STATUS_MASK, DONE, 200);
    expect_read(12'h040, 32'hFFFF_FFFF, 32'hC0DE0001, 0);
    expect_read(12'h05C, 32'hFFFF_FFFF, 32'hC0DE0001, 0);
    expect_read(12'h00C, 32'hFFFF_FFFF, 32'd1001, 0);
    expect_read(12'h010, 32'hFFFF_FFFF, 32'd101, 0);
    expect_write(12'h000, 32'h2, 0);
    expect_read(12'h004, STATUS_MASK, DONE, 0);

    // Abort
    run_length = 100000;
    expect_write(12'h000, 32'h1, 0);
    expect_read(12'h004, STATUS_MASK, BUSY, 0);
    expect_write(12'h000, 32'h2, 0);
    wait_status(STATUS_MASK, DONE | ERROR | 32'h300, 200);

    // Core reset in mid-batch: BUSY clears and LOST is set
    expect_write(12'h000, 32'h1, 0);
    rst_n = 1'b0;
    wait_status(STATUS_MASK, CORE_RESET | LOST, 50);
    expect_write(12'h000, 32'h1, 1);
    #(100 * 1000);
    rst_n = 1'b1;
    wait_status(STATUS_MASK, LOST, 50);

    // Core reset while START waits: PSLVERR, BUSY clears and LOST stays 0
    run_length = 300;
    fork
      begin
        @(posedge start_req_p);
        rst_n = 1'b0;
      end
    join_none
    expect_write(12'h000, 32'h1, 1);
    expect_read(12'h004, BUSY, 32'd0, 0);
    #(100 * 1000);
    rst_n = 1'b1;
    wait_status(STATUS_MASK, 32'd0, 50);

    // The next accepted START clears LOST
    expect_write(12'h000, 32'h1, 0);
    expect_read(12'h004, STATUS_MASK, BUSY, 0);
    wait_status(STATUS_MASK, DONE, 200);

    // APB reset alone in mid-batch: BUSY refills from the core, done still captured
    run_length = 3000;
    expect_write(12'h000, 32'h1, 0);
    presetn = 1'b0;
    #(40 * 1000);
    presetn = 1'b1;
    expect_read(12'h004, STATUS_MASK, BUSY, 0);
    if (waits > 8) fail($sformatf("first access after presetn took %0d waits", waits));
    expect_read(12'h008, 32'hFFFF_FFFF, 32'd0, 0);
    expect_write(12'h008, 32'd1, 1);
    wait_status(STATUS_MASK, DONE, 400);
    expect_read(12'h040, 32'hFFFF_FFFF, 32'hC0DE0000 | 32'(batches_started), 0);

    // APB reset after a finished batch: DONE and ROOT come back
    presetn = 1'b0;
    #(40 * 1000);
    presetn = 1'b1;
    expect_read(12'h004, STATUS_MASK, DONE, 0);
    expect_read(12'h040, 32'hFFFF_FFFF, 32'hC0DE0000 | 32'(batches_started), 0);

    // START while the core is in reset
    rst_n = 1'b0;
    wait_status(CORE_RESET, CORE_RESET, 50);
    expect_write(12'h000, 32'h1, 1);
    rst_n = 1'b1;
    wait_status(STATUS_MASK, 32'd0, 50);

    if (errors == 0) $display("PASS periph_apb_tb");
    else $fatal(1, "FAIL periph_apb_tb: %0d errors", errors);
    $finish;
  end

endmodule
