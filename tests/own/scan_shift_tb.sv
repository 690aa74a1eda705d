// Scan shift through every chain of the routed netlist
`timescale 1ns/1ps

module scan_shift_tb;

    // Chain lengths from the layout's chain list
    `include "scan_chains.svh"

    localparam int PERIOD = 10;
    localparam int PCLK_CHAIN = 15;
    localparam int WALK_POSITION = 4;
    localparam int MAX_REPORTS = 5;

    function automatic int longest_chain();
        int longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (CHAIN_LENGTH[chain] > longest) begin
                longest = CHAIN_LENGTH[chain];
            end
        end
        return longest;
    endfunction

    localparam int LONGEST = longest_chain();
    localparam int WALK_BITS = LONGEST + 16;
    localparam int STREAM_BITS = 2 * WALK_BITS;
    localparam int CYCLES = STREAM_BITS + LONGEST + 1;

    // Stimulus
    // A walking 1, then bits of a hashed counter, so that every simulator sees the
    // same stream.
    function automatic logic stimulus(int chain, int cycle);
        logic [31:0] x;
        if (cycle < WALK_BITS) begin
            return cycle == WALK_POSITION;
        end
        x = (cycle * 32'h9E3779B9) ^ (chain * 32'h85EBCA6B);
        x ^= x >> 16;
        x *= 32'h7FEB352D;
        x ^= x >> 15;
        x *= 32'h846CA68B;
        x ^= x >> 16;
        return x[0];
    endfunction

    // Design in shift mode
    // The reset pins stay high. Every reset is synchronous and enters through D,
    // which the scan flops ignore while scan_en is 1.
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic [15:0] scan_in = '0;
    wire [15:0] scan_out;

    caribou_mtb dut (
        .clk(clk),
        .rst_n(1'b1),
        .pclk(pclk),
        .presetn(1'b1),
        .row_tvalid(1'b0),
        .row_tready(),
        .row_tdata(256'd0),
        .row_tkeep(32'd0),
        .row_tlast(1'b0),
        .row_tuser(27'd0),
        .dig_tvalid(),
        .dig_tready(1'b1),
        .dig_tdata(),
        .dig_tuser(),
        .dig_tlast(),
        .apb_psel(1'b0),
        .apb_penable(1'b0),
        .apb_pwrite(1'b0),
        .apb_paddr(12'd0),
        .apb_pwdata(32'd0),
        .apb_prdata(),
        .apb_pready(),
        .apb_pslverr(),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Clocks
    // pclk runs 3 ns behind clk, so that the pclk chain is shifted on edges of its
    // own.
    always #(PERIOD / 2) clk = ~clk;

    initial begin
        #3;
        forever #(PERIOD / 2) pclk = ~pclk;
    end

    // Checks
    // A chain is sampled on the falling edge of its clock, just before its next
    // input bit is applied. The bit applied at falling edge t is seen at scan_out on
    // falling edge t + CHAIN_LENGTH. The scan flops drive QN only, so a chain of odd
    // length returns the bit inverted.
    int mismatches [CHAINS];
    int checked [CHAINS];
    int done_domains = 0;

    function automatic void check_chain(int chain, int cycle, logic observed);
        int sent;
        logic expected;
        sent = cycle - CHAIN_LENGTH[chain];
        if (sent < 0 || sent >= STREAM_BITS) begin
            return;
        end
        expected = stimulus(chain, sent) ^ CHAIN_LENGTH[chain][0];
        checked[chain]++;
        if (observed !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= MAX_REPORTS) begin
                $display("chain %0d: bit %0d came out as %b, expected %b (cycle %0d)",
                         chain, sent, observed, expected, cycle);
            end
        end
    endfunction

    initial begin : core_chains
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (chain != PCLK_CHAIN) begin
                    check_chain(chain, cycle, scan_out[chain]);
                    scan_in[chain] = stimulus(chain, cycle);
                end
            end
        end
        done_domains++;
    end

    initial begin : apb_chain
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge pclk);
            check_chain(PCLK_CHAIN, cycle, scan_out[PCLK_CHAIN]);
            scan_in[PCLK_CHAIN] = stimulus(PCLK_CHAIN, cycle);
        end
        done_domains++;
    end

    // Result
    initial begin : result
        int failed;
        wait (done_domains == 2);
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] != 0 || checked[chain] != STREAM_BITS) begin
                failed++;
            end
            $display("chain %2d  clock %s  length %5d  inverting %0d  bits %5d  mismatches %5d  %s",
                     chain, chain == PCLK_CHAIN ? "pclk" : "clk ", CHAIN_LENGTH[chain],
                     CHAIN_LENGTH[chain] % 2, checked[chain], mismatches[chain],
                     (mismatches[chain] == 0 && checked[chain] == STREAM_BITS) ? "passed" : "FAILED");
        end
        if (failed != 0) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
            $error("scan shift failed");
        end else begin
            $display("SCAN SHIFT PASS: %0d chains", CHAINS);
        end
        $finish;
    end

endmodule
