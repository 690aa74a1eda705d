// Unit testbench of mtb_compress_loop and mtb_ctx_file

module loop_tb;

    localparam integer MAX_JOBS = 64;
    localparam integer MAX_BLOCKS = 256;
    localparam integer MAX_COMPRESSIONS = 256;
    localparam integer TIMEOUT_CYCLES = 20000;
    localparam integer CTX_RANDOM_CYCLES = 3000;
    localparam integer CTX_SIZE = 8;

    localparam integer CHAIN = 0;
    localparam integer PARENT = 1;
    localparam integer GROUP_NODE = 2;
    localparam integer REFILL = 3;

    localparam integer WAITING = 0;
    localparam integer RUNNING = 1;
    localparam integer PARKED = 2;
    localparam integer ISSUED = 3;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = ~clk;

    // Loop and its context file
    reg          issue_load = 1'b0;
    reg          issue_cont = 1'b0;
    reg          issue_first = 1'b0;
    reg  [1:0]   issue_msg_src = 2'd0;
    reg  [15:0]  issue_t = 16'd0;
    reg          issue_final = 1'b0;
    reg  [3:0]   issue_entry = 4'd0;
    reg          blk_stage_load = 1'b0;
    reg  [511:0] blk_rd_data = 512'b0;
    reg  [3:0]   ra0 = 4'd0;
    reg  [3:0]   ra1 = 4'd0;
    reg  [3:0]   ra2 = 4'd0;
    reg          we1 = 1'b0;
    reg  [3:0]   wa1 = 4'd0;
    reg  [255:0] wd1 = 256'b0;

    wire [255:0] rd0;
    wire [255:0] rd1;
    wire [255:0] rd2;
    wire [255:0] rd3;
    wire [3:0]   fin_entry;
    wire         s1_in_valid;
    wire [3:0]   s1_in_round;
    wire         done_valid;
    wire [3:0]   done_entry;
    wire [255:0] done_digest;

    mtb_compress_loop u_loop (
        .clk(clk),
        .rst_n(rst_n),
        .issue_load(issue_load),
        .issue_cont(issue_cont),
        .issue_first(issue_first),
        .issue_msg_src(issue_msg_src),
        .issue_t(issue_t),
        .issue_final(issue_final),
        .issue_entry(issue_entry),
        .ctx_r0_data(rd0),
        .ctx_r1_data(rd1),
        .ctx_r2_data(rd2),
        .blk_stage_load(blk_stage_load),
        .blk_rd_data(blk_rd_data),
        .fin_entry(fin_entry),
        .ctx_r3_data(rd3),
        .s1_in_valid(s1_in_valid),
        .s1_in_round(s1_in_round),
        .done_valid(done_valid),
        .done_entry(done_entry),
        .done_digest(done_digest)
    );

    mtb_ctx_file u_ctx (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .we0(done_valid),
        .wa0(done_entry),
        .wd0(done_digest),
        .we1(we1),
        .wa1(wa1),
        .wd1(wd1),
        .ra0(ra0),
        .ra1(ra1),
        .ra2(ra2),
        .ra3(fin_entry),
        .rd0(rd0),
        .rd1(rd1),
        .rd2(rd2),
        .rd3(rd3)
    );

    // Case files
    reg [75:0]  job_word [0:MAX_JOBS - 1];
    reg [511:0] block_word [0:MAX_BLOCKS - 1];
    reg [275:0] expect_word [0:MAX_COMPRESSIONS - 1];
    reg [31:0]  count_word [0:2];
    string      case_folder;
    integer     job_count;

    initial begin
        if (!$value$plusargs("cases=%s", case_folder)) begin
            $fatal(1, "loop_tb: no +cases=FOLDER given");
        end
        $readmemh({case_folder, "/loop_counts.hex"}, count_word);
        $readmemh({case_folder, "/loop_jobs.hex"}, job_word);
        $readmemh({case_folder, "/loop_blocks.hex"}, block_word);
        $readmemh({case_folder, "/loop_expect.hex"}, expect_word);
        job_count = count_word[0];
        if (job_count < 1 || job_count > MAX_JOBS) begin
            $fatal(1, "loop_tb: cannot read the cases in %s", case_folder);
        end
    end

    function automatic integer job_kind(input integer j);
        job_kind = job_word[j][75:72];
    endfunction

    function automatic integer job_wave(input integer j);
        job_wave = job_word[j][71:68];
    endfunction

    function automatic integer job_entry(input integer j);
        job_entry = job_word[j][67:64];
    endfunction

    function automatic integer job_dep(input integer j, input integer k);
        job_dep = job_word[j][63 - 8 * k -: 8];
    endfunction

    function automatic integer job_size(input integer j);
        job_size = job_word[j][39:32];
    endfunction

    function automatic integer job_first_block(input integer j);
        job_first_block = job_word[j][31:20];
    endfunction

    function automatic integer job_first_compression(input integer j);
        job_first_compression = job_word[j][19:8];
    endfunction

    function automatic integer job_resume_after(input integer j);
        job_resume_after = job_word[j][7:0];
    endfunction

    // Scheduler state
    integer now = 0;
    integer passed = 0;
    integer failed = 0;
    integer current_wave = 0;
    integer state [0:MAX_JOBS - 1];
    integer issued [0:MAX_JOBS - 1];
    integer last_finish [0:MAX_JOBS - 1];
    integer slot_job [0:3];
    reg     slot_valid [0:3];
    reg [3:0] slot_round [0:3];
    reg     done_expected [0:63];
    integer done_compression [0:63];
    integer done_entry_expected [0:63];
    reg     start_expected [0:63];

    // Issue planned for the next cycle
    reg          plan_load = 1'b0;
    reg          plan_cont = 1'b0;
    reg          plan_first = 1'b0;
    reg  [1:0]   plan_msg_src = 2'd0;
    reg  [15:0]  plan_t = 16'd0;
    reg          plan_final = 1'b0;
    reg  [3:0]   plan_entry = 4'd0;
    reg  [3:0]   plan_ra0 = 4'd0;
    reg  [3:0]   plan_ra1 = 4'd0;
    reg  [3:0]   plan_ra2 = 4'd0;
    reg          plan_we1 = 1'b0;
    reg  [3:0]   plan_wa1 = 4'd0;
    reg  [255:0] plan_wd1 = 256'b0;

    // Sustained window of the last wave, from the first cycle with every
    // slot busy to the issue of its last job
    integer last_wave = 0;
    integer busy_run = 0;
    integer window_start = -1;
    integer window_end = -1;
    integer window_issues = 0;
    integer window_bubbles = 0;
    integer last_issue_cycle = -1;
    integer bypass_issues = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("loop_tb: FAIL at cycle %0d: %s", now, what);
        end
    endtask

    function automatic bit job_complete(input integer j, input integer cycle);
        job_complete = (issued[j] == job_size(j)) && (last_finish[j] <= cycle);
    endfunction

    function automatic bit job_ready(input integer j, input integer cycle);
        integer k;
        integer dep;
        begin
            job_ready = 1'b1;
            if (state[j] == PARKED) begin
                job_ready = (last_finish[j] <= cycle);
            end else if (state[j] != WAITING || job_wave(j) != current_wave) begin
                job_ready = 1'b0;
            end else begin
                for (k = 0; k < 3; k = k + 1) begin
                    dep = job_dep(j, k);
                    if (dep != 8'hFF && !job_complete(dep, cycle)) begin
                        job_ready = 1'b0;
                    end
                end
            end
        end
    endfunction

    // Plans compression k of job j into the S1 input at cycle target
    task automatic plan_issue(input integer j, input integer target);
        integer k;
        integer index;
        integer finish;
        integer dep;
        begin
            k = issued[j];
            index = job_first_compression(j) + k;
            finish = target + 40;
            plan_load = 1'b1;
            plan_t = expect_word[index][271:256];
            plan_final = expect_word[index][272];
            plan_entry = job_entry(j);
            plan_first = (k == 0);
            plan_cont = (k > 0) && (state[j] == RUNNING);
            plan_ra0 = job_entry(j);
            plan_ra1 = 4'd0;
            plan_ra2 = 4'd0;
            plan_msg_src = 2'd0;
            if (job_kind(j) == CHAIN) begin
                blk_stage_load <= 1'b1;
                blk_rd_data <= block_word[job_first_block(j) + k];
            end else if (k == 0) begin
                plan_msg_src = 2'd1;
                plan_ra1 = job_entry(job_dep(j, 0));
                plan_ra2 = job_entry(job_dep(j, 1));
                for (dep = 0; dep < 2; dep = dep + 1) begin
                    if (last_finish[job_dep(j, dep)] == target - 1) begin
                        bypass_issues = bypass_issues + 1;
                    end
                end
            end else begin
                plan_msg_src = 2'd2;
                plan_ra1 = job_entry(job_dep(j, 2));
            end
            issued[j] = k + 1;
            last_finish[j] = finish;
            state[j] = (issued[j] == job_size(j)) ? ISSUED : RUNNING;
            slot_job[target % 4] = j;
            done_expected[finish % 64] = 1'b1;
            done_compression[finish % 64] = index;
            done_entry_expected[finish % 64] = job_entry(j);
            start_expected[target % 64] = 1'b1;
            last_issue_cycle = target;
            if (job_wave(j) == last_wave && window_start >= 0) begin
                window_issues = window_issues + 1;
            end
        end
    endtask

    integer j;
    integer q;
    integer target;
    integer chosen;
    bit     wave_complete;
    bit     all_complete = 1'b0;

    initial begin
        for (j = 0; j < MAX_JOBS; j = j + 1) begin
            state[j] = WAITING;
            issued[j] = 0;
            last_finish[j] = 0;
        end
        for (j = 0; j < 64; j = j + 1) begin
            done_expected[j] = 1'b0;
            start_expected[j] = 1'b0;
        end
        for (j = 0; j < 4; j = j + 1) begin
            slot_job[j] = 0;
            slot_valid[j] = 1'b0;
            slot_round[j] = 4'd0;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            now = now + 1;

            // Cycle now - 1: S1 input and loop output
            slot_valid[(now - 1) % 4] = s1_in_valid;
            slot_round[(now - 1) % 4] = s1_in_round;
            if (start_expected[(now - 1) % 64]) begin
                check(s1_in_valid && s1_in_round == 4'd1, "issued job did not enter S1 with round 1");
                start_expected[(now - 1) % 64] = 1'b0;
            end
            if (done_expected[(now - 1) % 64]) begin
                check(done_valid === 1'b1, "no done_valid 40 cycles after issue");
                check(done_entry === done_entry_expected[(now - 1) % 64][3:0], "done_entry");
                if (done_digest !== expect_word[done_compression[(now - 1) % 64]][255:0]) begin
                    $display("loop_tb: compression %0d got %h", done_compression[(now - 1) % 64], done_digest);
                    $display("loop_tb: compression %0d exp %h", done_compression[(now - 1) % 64],
                             expect_word[done_compression[(now - 1) % 64]][255:0]);
                end
                check(done_digest === expect_word[done_compression[(now - 1) % 64]][255:0], "h' differs");
                done_expected[(now - 1) % 64] = 1'b0;
            end else begin
                check(done_valid === 1'b0, "unexpected done_valid");
            end

            // Sustained window
            if (current_wave == last_wave && window_start < 0) begin
                busy_run = s1_in_valid ? busy_run + 1 : 0;
                if (busy_run == 4) begin
                    window_start = now - 1;
                end
            end else if (window_start >= 0 && window_end < 0) begin
                if (!s1_in_valid) begin
                    window_bubbles = window_bubbles + 1;
                end
            end

            // Planned issue and refill go out in this cycle
            issue_load <= plan_load;
            issue_cont <= plan_cont;
            issue_first <= plan_first;
            issue_msg_src <= plan_msg_src;
            issue_t <= plan_t;
            issue_final <= plan_final;
            issue_entry <= plan_entry;
            ra0 <= plan_ra0;
            ra1 <= plan_ra1;
            ra2 <= plan_ra2;
            we1 <= plan_we1;
            wa1 <= plan_wa1;
            wd1 <= plan_wd1;
            plan_load = 1'b0;
            plan_we1 = 1'b0;
            blk_stage_load <= 1'b0;

            // Waves open when every job of the one before is complete
            wave_complete = 1'b1;
            for (j = 0; j < job_count; j = j + 1) begin
                if (job_wave(j) == current_wave && !job_complete(j, now + 1)) begin
                    wave_complete = 1'b0;
                end
                if (job_wave(j) > last_wave) begin
                    last_wave = job_wave(j);
                end
            end
            if (wave_complete) begin
                if (current_wave == last_wave) begin
                    all_complete = 1'b1;
                end else begin
                    current_wave = current_wave + 1;
                end
            end

            // Refill through W1, one per cycle
            for (j = 0; j < job_count; j = j + 1) begin
                if (!plan_we1 && job_kind(j) == REFILL && job_ready(j, now + 1)) begin
                    plan_we1 = 1'b1;
                    plan_wa1 = job_entry(j);
                    plan_wd1 = expect_word[job_first_compression(j)][255:0];
                    issued[j] = 1;
                    last_finish[j] = now + 1;
                    state[j] = ISSUED;
                end
            end

            // Issue decision for the S1 input at now + 2
            target = now + 2;
            q = target % 4;
            if (!slot_valid[q] || slot_round[q] == 4'd10) begin
                chosen = -1;
                if (slot_valid[q] && state[slot_job[q]] == RUNNING) begin
                    j = slot_job[q];
                    if (issued[j] == job_resume_after(j)) begin
                        state[j] = PARKED;
                    end else begin
                        chosen = j;
                    end
                end
                for (j = 0; j < job_count; j = j + 1) begin
                    if (chosen < 0 && job_kind(j) != REFILL && job_ready(j, now + 1)) begin
                        chosen = j;
                    end
                end
                if (chosen >= 0) begin
                    plan_issue(chosen, target);
                end
            end

            if (window_start >= 0 && window_end < 0 && current_wave == last_wave) begin
                wave_complete = 1'b1;
                for (j = 0; j < job_count; j = j + 1) begin
                    if (job_wave(j) == last_wave && (state[j] == WAITING || state[j] == PARKED)) begin
                        wave_complete = 1'b0;
                    end
                end
                if (wave_complete) begin
                    window_end = last_issue_cycle;
                end
            end
        end
    end

    // Context file alone, random traffic against a reference
    reg          ctx_we0 = 1'b0;
    reg  [3:0]   ctx_wa0 = 4'd0;
    reg  [255:0] ctx_wd0 = 256'b0;
    reg          ctx_we1 = 1'b0;
    reg  [3:0]   ctx_wa1 = 4'd0;
    reg  [255:0] ctx_wd1 = 256'b0;
    reg  [15:0]  ctx_ra = 16'b0;
    wire [255:0] ctx_rd [0:3];
    reg  [255:0] ctx_model [0:CTX_SIZE - 1];
    reg          ctx_known [0:CTX_SIZE - 1];
    integer      ctx_writes [0:CTX_SIZE - 1];
    integer      ctx_clocks [0:CTX_SIZE - 1];
    integer      ctx_cycles = 0;
    integer      ctx_bypass_hits = 0;
    integer      ctx_checks = 0;
    bit          ctx_running = 1'b0;

    mtb_ctx_file u_ctx_alone (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .we0(ctx_we0),
        .wa0(ctx_wa0),
        .wd0(ctx_wd0),
        .we1(ctx_we1),
        .wa1(ctx_wa1),
        .wd1(ctx_wd1),
        .ra0(ctx_ra[3:0]),
        .ra1(ctx_ra[7:4]),
        .ra2(ctx_ra[11:8]),
        .ra3(ctx_ra[15:12]),
        .rd0(ctx_rd[0]),
        .rd1(ctx_rd[1]),
        .rd2(ctx_rd[2]),
        .rd3(ctx_rd[3])
    );

    // Clock pulses seen by each gated entry
    genvar e;
    generate
        for (e = 0; e < CTX_SIZE; e = e + 1) begin : gate_count
            always @(posedge u_ctx_alone.entry[e].gated_clk) begin
                if (ctx_running) begin
                    ctx_clocks[e] = ctx_clocks[e] + 1;
                end
            end
        end
    endgenerate

    function automatic [255:0] random_word();
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                random_word[32 * k +: 32] = $urandom;
            end
        end
    endfunction

    integer p;
    integer address;
    integer write_address0;
    integer write_address1;
    reg [255:0] expected_read;
    bit         predictable;

    initial begin
        for (p = 0; p < CTX_SIZE; p = p + 1) begin
            ctx_known[p] = 1'b0;
            ctx_writes[p] = 0;
            ctx_clocks[p] = 0;
        end
    end

    always @(posedge clk) begin
        if (rst_n && ctx_cycles <= CTX_RANDOM_CYCLES) begin
            ctx_running = 1'b1;
            ctx_cycles = ctx_cycles + 1;

            // Reads of the last cycle
            for (p = 0; p < 4; p = p + 1) begin
                address = ctx_ra[4 * p +: 4];
                predictable = 1'b1;
                if (ctx_we0 && ctx_wa0 == address) begin
                    expected_read = ctx_wd0;
                    ctx_bypass_hits = ctx_bypass_hits + 1;
                end else if (ctx_we1 && ctx_wa1 == address) begin
                    expected_read = ctx_wd1;
                    ctx_bypass_hits = ctx_bypass_hits + 1;
                end else begin
                    expected_read = ctx_model[address];
                    predictable = ctx_known[address];
                end
                if (predictable) begin
                    ctx_checks = ctx_checks + 1;
                    check(ctx_rd[p] === expected_read, "context file read");
                end
            end

            // Writes of the last cycle
            if (ctx_we0) begin
                ctx_model[ctx_wa0] = ctx_wd0;
                ctx_known[ctx_wa0] = 1'b1;
                ctx_writes[ctx_wa0] = ctx_writes[ctx_wa0] + 1;
            end
            if (ctx_we1) begin
                ctx_model[ctx_wa1] = ctx_wd1;
                ctx_known[ctx_wa1] = 1'b1;
                ctx_writes[ctx_wa1] = ctx_writes[ctx_wa1] + 1;
            end

            // Next cycle, the two writes on different entries
            write_address0 = $urandom % CTX_SIZE;
            write_address1 = (write_address0 + 1 + $urandom % (CTX_SIZE - 1)) % CTX_SIZE;
            ctx_we0 <= (ctx_cycles < CTX_RANDOM_CYCLES) && ($urandom % 4) == 0;
            ctx_wa0 <= write_address0;
            ctx_wd0 <= random_word();
            ctx_we1 <= (ctx_cycles < CTX_RANDOM_CYCLES) && ($urandom % 5) == 0;
            ctx_wa1 <= write_address1;
            ctx_wd1 <= random_word();
            for (p = 0; p < 4; p = p + 1) begin
                ctx_ra[4 * p +: 4] <= $urandom % CTX_SIZE;
            end
        end
    end

    // Run
    initial begin
        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
        while (!all_complete && now < TIMEOUT_CYCLES) begin
            @(posedge clk);
        end
        repeat (50) @(posedge clk);
        wait (ctx_cycles > CTX_RANDOM_CYCLES);
        repeat (4) @(posedge clk);

        check(all_complete, "jobs not complete before the timeout");
        for (p = 0; p < job_count; p = p + 1) begin
            check(job_complete(p, now), "job left unfinished");
        end
        check(window_start >= 0 && window_end > window_start, "no sustained window");
        check(window_bubbles == 0, "bubble in the sustained window");
        check(bypass_issues > 0, "no issue read a digest in its finishing cycle");
        check(ctx_bypass_hits > 0 && ctx_checks > 1000, "context file reads not exercised");
        for (p = 0; p < CTX_SIZE; p = p + 1) begin
            check(ctx_clocks[p] == ctx_writes[p], "gated entry clocked without a write");
        end

        $display("loop_tb: sustained window %0d cycles, %0d issues, %0d bubbles, %0.2f cycles per compression",
                 window_end - window_start + 1, window_issues, window_bubbles,
                 (window_end - window_start + 1) * 1.0 / (window_issues > 0 ? window_issues : 1));
        $display("loop_tb: %0d issues read a digest through the bypass, %0d context file bypass reads",
                 bypass_issues, ctx_bypass_hits);
        $display("loop_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "loop_tb: failed");
        end
        $finish;
    end

endmodule
