// Held and spread group rows at the scheduler's table clears, bound into mtb_scheduler
module scheduler_clear_monitor (
    input wire        clk,
    input wire        rst_n,
    input wire        batch_clear,
    input wire        batch_start,
    input wire        core_busy,
    input wire [1:0]  core_error_code,
    input wire        window_on,
    input wire        leaf_long,

    input wire [1:0]  held_valid,
    input wire [1:0]  held_long,
    input wire [1:0]  held_unarmed,
    input wire [1:0]  held_starve,
    input wire        held_alloc,
    input wire [5:0]  row_visit [0:3],
    input wire        row_quarter_done,
    input wire        resume_row,
    input wire        slot_leaf_now,
    input wire [6:0]  group_level1,
    input wire        new0_level1,
    input wire        new1_row,
    input wire        leaf_over80,

    input wire [15:0] msg_valid,
    input wire [15:0] msg_row,
    input wire [15:0] msg_parked,
    input wire [2:0]  msg_grp [0:15],
    input wire [7:0]  msg_count [0:15],
    input wire [7:0]  msg_issued [0:15],
    input wire        pool_free,
    input wire [5:0]  filler_count [0:3],
    input wire        slot_behind,

    input wire        issue_load,
    input wire        rd_req
);

    // The run names the clear that must meet held or spread rows: +clear_case=core_reset,
    // packer_error or abort, with +clear_rows=held or spread to ask for one kind. With
    // +clear_case=none every clear is still checked, but none has to meet a row.
    string case_name;
    string rows_name;
    bit    case_reached = 1'b0;

    initial begin
        if (!$value$plusargs("clear_case=%s", case_name)) case_name = "";
        if (!$value$plusargs("clear_rows=%s", rows_name)) rows_name = "any";
        if (!(case_name inside {"core_reset", "packer_error", "abort", "none"}))
            $error("scheduler_clear: +clear_case must be core_reset, packer_error, abort or none, not '%s'",
                   case_name);
        if (!(rows_name inside {"any", "held", "spread"}))
            $error("scheduler_clear: +clear_rows must be any, held or spread, not '%s'", rows_name);
    end

    // Rows now held aside, and long rows of a group above level 1 started in the window
    function automatic int held_rows();
        return int'(held_valid[0] === 1'b1) + int'(held_valid[1] === 1'b1);
    endfunction

    function automatic int spread_rows();
        int count = 0;
        if (window_on !== 1'b1 || leaf_long !== 1'b1) return 0;
        for (int i = 0; i < 16; i++)
            if (msg_valid[i] && msg_row[i] && !group_level1[msg_grp[i]]
                && msg_count[i] > 8'd16 && msg_issued[i] != 8'd0)
                count++;
        return count;
    endfunction

    // Registers left uncleared
    function automatic string uncleared();
        string names = "";
        if (held_valid !== 2'd0) names = {names, " held_valid"};
        if (held_long !== 2'd0) names = {names, " held_long"};
        if (held_unarmed !== 2'd0) names = {names, " held_unarmed"};
        if (held_starve !== 2'd0) names = {names, " held_starve"};
        if (held_alloc !== 1'b0) names = {names, " held_alloc"};
        for (int slot = 0; slot < 4; slot++)
            if (row_visit[slot] !== 6'd0) names = {names, $sformatf(" row_visit[%0d]", slot)};
        if (row_quarter_done !== 1'b0) names = {names, " row_quarter_done"};
        if (resume_row !== 1'b0) names = {names, " resume_row"};
        if (slot_leaf_now !== 1'b0) names = {names, " slot_leaf_now"};
        if (group_level1 !== 7'd0) names = {names, " group_level1"};
        if (new0_level1 !== 1'b0) names = {names, " new0_level1"};
        if (new1_row !== 1'b0) names = {names, " new1_row"};
        if (leaf_over80 !== 1'b0) names = {names, " leaf_over80"};
        if (msg_valid !== 16'd0) names = {names, " msg_valid"};
        if (msg_parked !== 16'd0) names = {names, " msg_parked"};
        if (pool_free !== 1'b1) names = {names, " ctx_free"};
        for (int slot = 0; slot < 4; slot++)
            if (filler_count[slot] !== 6'd0) names = {names, $sformatf(" filler_count[%0d]", slot)};
        if (slot_behind !== 1'b0) names = {names, " slot_behind"};
        return names;
    endfunction

    // Registers may start at random values, so clears count only from the first batch
    // that starts after a reset
    longint cycle = 0;
    bit     reset_before = 1'b0;
    bit     reset_seen = 1'b0;
    bit     started = 1'b0;
    int     peak_held = 0;
    int     peak_spread = 0;

    // Clear seen at the last edge, and its line
    bit     check_next = 1'b0;
    string  clear_text;
    bit     idle_until_start = 1'b0;
    string  idle_cause;

    always @(posedge clk) begin : watch
        string cause;
        string missing;
        int held;
        int spread;

        cycle <= cycle + 1;
        reset_before <= rst_n === 1'b0;
        if (rst_n === 1'b0) reset_seen <= 1'b1;
        if (reset_seen && rst_n === 1'b1 && batch_start === 1'b1) started <= 1'b1;
        held = held_rows();
        spread = spread_rows();

        // Registers one edge after the clear
        if (check_next) begin
            missing = uncleared();
            if (missing != "")
                $error("scheduler_clear: %s, not cleared:%s", clear_text, missing);
            else
                $display("scheduler_clear: %s, cleared", clear_text);
            check_next <= 1'b0;
        end

        // No job of the cut batch after the clear
        if (idle_until_start && (issue_load !== 1'b0 || rd_req !== 1'b0))
            $error("scheduler_clear: a job issued at cycle %0d after the %s, before the next batch",
                   cycle, idle_cause);
        if (batch_start === 1'b1) begin
            idle_until_start <= 1'b0;
            peak_held <= 0;
            peak_spread <= 0;
        end else if (core_busy === 1'b1) begin
            if (held > peak_held) peak_held <= held;
            if (spread > peak_spread) peak_spread <= spread;
        end

        // Clears of a running batch
        cause = "";
        if (started && core_busy === 1'b1) begin
            if (rst_n === 1'b0 && !reset_before) cause = "core reset";
            else if (rst_n === 1'b1 && batch_clear === 1'b1)
                case (core_error_code)
                    2'd0: cause = "batch end";
                    2'd3: cause = "abort";
                    default: cause = "packer error";
                endcase
        end
        if (cause != "") begin
            clear_text = $sformatf("%s at cycle %0d with %0d held and %0d spread rows (batch peak %0d held, %0d spread)",
                                   cause, cycle, held, spread,
                                   (held > peak_held) ? held : peak_held,
                                   (spread > peak_spread) ? spread : peak_spread);
            check_next <= 1'b1;
            idle_until_start <= 1'b1;
            idle_cause = cause;
            if (cause == case_text(case_name))
                if ((rows_name == "any" && held + spread > 0) || (rows_name == "held" && held > 0)
                    || (rows_name == "spread" && spread > 0))
                    case_reached <= 1'b1;
        end
    end

    function automatic string case_text(string name);
        case (name)
            "core_reset": return "core reset";
            "packer_error": return "packer error";
            default: return name;
        endcase
    endfunction

    final begin
        if (case_name inside {"core_reset", "packer_error", "abort"} && !case_reached)
            $error("scheduler_clear: no %s of a running batch met %s rows",
                   case_text(case_name), (rows_name == "any") ? "held or spread" : rows_name);
    end

endmodule

bind mtb_scheduler scheduler_clear_monitor clear_monitor (.pool_free(&ctx_free), .*);
