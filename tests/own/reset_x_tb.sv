// Known control outputs after both resets, from an all-X start of the RTL
`timescale 1ns/1ps

module reset_x_tb;

    localparam real CLK_HALF = 0.5;
    localparam real PCLK_HALF = 5.0;
    localparam int CORE_RESET_CYCLES = 64;
    localparam int CORE_RESET_PCLK_CYCLES = 4;
    localparam int APB_RESET_CYCLES = 4;
    localparam int FIRST_CHECKED_EDGE = 4;
    localparam int ROWS = 16;
    localparam int NODES = 2 * ROWS - 1;
    localparam int TAIL_CYCLES = 300;
    localparam int MAX_REPORTS = 5;

    // Word 0 of the root of rows 0x5EED0000 + r, a plain Blake2s-256 tree of 16
    // four-byte leaves
    localparam logic [31:0] EXPECTED_ROOT_0 = 32'h171A_A6B7;

    localparam logic [11:0] CTRL = 12'h000;
    localparam logic [11:0] STATUS = 12'h004;
    localparam logic [11:0] NUM_MATRICES = 12'h008;
    localparam logic [11:0] MATRIX_0 = 12'h020;
    localparam logic [11:0] ROOT_0 = 12'h040;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b1;
    logic presetn = 1'b1;

    logic row_tvalid;
    wire row_tready;
    logic [255:0] row_tdata;
    logic [31:0] row_tkeep;
    logic row_tlast;
    logic [26:0] row_tuser;

    wire dig_tvalid;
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
        .dig_tready(1'b1),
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
        .scan_en(1'b0),
        .scan_in(16'd0),
        .scan_out(scan_out)
    );

    // Clocks
    // pclk is offset by 1.3 ns so that its edges never meet those of clk.
    always #(CLK_HALF) clk = ~clk;

    initial begin
        #1.3;
        forever #(PCLK_HALF) pclk = ~pclk;
    end

    // Unknown checks
    // A reset takes effect at the third edge of its clock after the pin falls, so
    // each block checks from the fourth edge on, until the end of the run. The
    // values checked at an edge are those of the cycle that it ends. The outputs must
    // also be seen unknown before the resets, or the simulator did not start from X
    // and the check proves nothing.
    logic core_reset_applied = 1'b0;
    logic apb_reset_applied = 1'b0;
    int core_edges = 0;
    int apb_edges = 0;
    int core_checked = 0;
    int apb_checked = 0;
    int unknowns = 0;
    int unknown_at_start = 0;

    function automatic void check_known(string name, logic [15:0] value, int width);
        if ($isunknown(value)) begin
            unknowns++;
            if (unknowns <= MAX_REPORTS && width == 1) begin
                $display("%t: %s is %b", $realtime, name, value[0]);
            end else if (unknowns <= MAX_REPORTS) begin
                $display("%t: %s is %b", $realtime, name, value);
            end
        end
    endfunction

    always @(posedge clk) begin
        if (!core_reset_applied && $isunknown({row_tready, dig_tvalid})) begin
            unknown_at_start |= 1;
        end
        if (core_reset_applied) begin
            core_edges++;
        end
        if (core_edges >= FIRST_CHECKED_EDGE) begin
            core_checked++;
            check_known("row_tready", {15'd0, row_tready}, 1);
            check_known("dig_tvalid", {15'd0, dig_tvalid}, 1);
            check_known("dig_tlast", {15'd0, dig_tlast}, 1);
            check_known("scan_out", scan_out, 16);
        end
    end

    always @(posedge pclk) begin
        if (!apb_reset_applied && $isunknown(apb_pready)) begin
            unknown_at_start |= 2;
        end
        if (apb_reset_applied) begin
            apb_edges++;
        end
        if (apb_edges >= FIRST_CHECKED_EDGE) begin
            apb_checked++;
            check_known("apb_pready", {15'd0, apb_pready}, 1);
            check_known("apb_pslverr", {15'd0, apb_pslverr}, 1);
        end
    end

    // Row source
    // One single-word row per beat, rows in order, as long as the source is on.
    logic source_on = 1'b0;
    int rows_sent = 0;

    always @(posedge clk) begin
        if (row_tvalid && row_tready) begin
            rows_sent <= rows_sent + 1;
        end
    end

    always @(*) begin
        row_tvalid = source_on && rows_sent < ROWS;
        row_tdata = {224'd0, 32'h5EED_0000 | rows_sent};
        row_tkeep = 32'h0000_000F;
        row_tlast = 1'b1;
        row_tuser = {3'd0, 24'(rows_sent)};
    end

    // Digest sink
    int digests = 0;
    int roots = 0;

    always @(posedge clk) begin
        if (dig_tvalid === 1'b1) begin
            digests <= digests + 1;
            if (dig_tlast === 1'b1) begin
                roots <= roots + 1;
            end
        end
    end

    // APB master
    logic [31:0] read_data;
    logic read_error;
    int failures = 0;

    task automatic apb_transfer(input logic write, input logic [11:0] address,
                                input logic [31:0] data);
        int waited;
        @(posedge pclk);
        apb_psel <= 1'b1;
        apb_pwrite <= write;
        apb_paddr <= address;
        apb_pwdata <= data;
        @(posedge pclk);
        apb_penable <= 1'b1;
        waited = 0;
        do begin
            @(posedge pclk);
            waited++;
        end while (apb_pready !== 1'b1 && waited < 50);
        if (apb_pready !== 1'b1) begin
            $display("%0t: no apb_pready after %0d cycles at 0x%03h", $time, waited, address);
            failures++;
        end
        read_data = apb_prdata;
        read_error = apb_pslverr;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    // Sequence
    initial begin : main
        int polls;

        $timeformat(-9, 1, " ns", 0);

        // Unknown state with both reset pins high
        repeat (2) @(negedge pclk);

        // Both resets, each at its minimum length
        rst_n = 1'b0;
        presetn = 1'b0;
        core_reset_applied = 1'b1;
        apb_reset_applied = 1'b1;
        fork
            begin
                fork
                    repeat (CORE_RESET_CYCLES) @(posedge clk);
                    repeat (CORE_RESET_PCLK_CYCLES) @(posedge pclk);
                join
                @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                repeat (APB_RESET_CYCLES) @(posedge pclk);
                @(negedge pclk);
                presetn = 1'b1;
            end
        join
        repeat (8) @(posedge pclk);

        // STATUS after reset
        apb_transfer(1'b0, STATUS, 32'd0);
        $display("STATUS after reset: 0x%08h, pslverr %b", read_data, read_error);
        if (read_data !== 32'd0 || read_error !== 1'b0) begin
            failures++;
        end

        // One matrix of 16 rows and 1 column
        source_on = 1'b1;
        apb_transfer(1'b1, NUM_MATRICES, 32'd1);
        apb_transfer(1'b1, MATRIX_0, (32'd1 << 16) | 32'd4);
        apb_transfer(1'b1, CTRL, 32'd1);
        if (read_error !== 1'b0) begin
            $display("START refused");
            failures++;
        end

        polls = 0;
        do begin
            apb_transfer(1'b0, STATUS, 32'd0);
            polls++;
        end while (read_data[1] !== 1'b1 && polls < 200);
        $display("STATUS after the batch: 0x%08h after %0d reads", read_data, polls);
        if (read_data[2:0] !== 3'b010) begin
            failures++;
        end
        apb_transfer(1'b0, ROOT_0, 32'd0);
        $display("ROOT_0: 0x%08h", read_data);
        if (read_data !== EXPECTED_ROOT_0) begin
            failures++;
        end
        $display("rows %0d, digests %0d, roots %0d", rows_sent, digests, roots);
        if (rows_sent != ROWS || digests != NODES || roots != 1) begin
            failures++;
        end

        repeat (TAIL_CYCLES) @(posedge clk);

        // Result
        $display("checked %0d clk edges and %0d pclk edges, %0d unknown samples",
                 core_checked, apb_checked, unknowns);
        if (unknown_at_start != 3) begin
            $display("outputs were known before the resets: the start was not unknown");
            failures++;
        end
        if (unknowns != 0 || failures != 0) begin
            $display("RESET X FAIL: %0d unknown samples, %0d other failures", unknowns, failures);
            $error("reset check failed");
        end else begin
            $display("RESET X PASS");
        end
        $finish;
    end

endmodule
