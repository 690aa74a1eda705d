// Crossings between the APB clock and the core clock.
// Requests go to the core and status levels come back through two-flop
// synchronizers. The root, the counters and the error code are held by the core
// while its done is high, so they are captured in pclk on the rising edge of the
// synchronized done. The descriptors are held by the APB side while a batch runs.
module mtb_cdc (
    input  wire         pclk,
    input  wire         presetn,
    input  wire         clk,
    input  wire         rst_n,

    // pclk side
    input  wire         start_req_p,
    input  wire         abort_req_p,
    input  wire [3:0]   num_matrices_p,
    input  wire [39:0]  log2_height_p,
    input  wire [71:0]  columns_p,
    output wire         start_ack_p,
    output wire         core_busy_p,
    output wire         core_in_reset_p,
    output wire         done_rise_p,
    output reg  [255:0] root_p,
    output reg  [31:0]  cycles_p,
    output reg  [31:0]  compressions_p,
    output reg  [1:0]   error_code_p,

    // clk side
    output wire         start_req,
    output wire         abort_req,
    output wire [3:0]   num_matrices,
    output wire [39:0]  log2_height,
    output wire [71:0]  columns,
    input  wire         start_ack,
    input  wire         core_busy,
    input  wire         core_done,
    input  wire [1:0]   core_error_code,
    input  wire [255:0] root,
    input  wire [31:0]  perf_cycles,
    input  wire [31:0]  perf_compressions
);

    // Requests into clk
    mtb_sync #(.WIDTH(2), .RESET_VALUE(0)) u_sync_req (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({abort_req_p, start_req_p}),
        .q     ({abort_req, start_req})
    );

    // Descriptors are stable while start_req is high
    assign num_matrices = num_matrices_p;
    assign log2_height = log2_height_p;
    assign columns = columns_p;

    // Core status into pclk
    mtb_sync #(.WIDTH(1), .RESET_VALUE(0)) u_sync_ack (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (start_ack),
        .q     (start_ack_p)
    );

    mtb_sync #(.WIDTH(1), .RESET_VALUE(1)) u_sync_busy (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (core_busy),
        .q     (core_busy_p)
    );

    wire core_done_p;

    mtb_sync #(.WIDTH(1), .RESET_VALUE(0)) u_sync_done (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (core_done),
        .q     (core_done_p)
    );

    // The core reset itself crosses, not a gate derived from it
    wire core_out_of_reset_p;

    mtb_sync #(.WIDTH(1), .RESET_VALUE(0)) u_sync_reset (
        .clk   (pclk),
        .rst_n (presetn),
        .d     (rst_n),
        .q     (core_out_of_reset_p)
    );

    assign core_in_reset_p = !core_out_of_reset_p;

    // Capture on the synchronized done
    reg done_seen;

    always @(posedge pclk) begin
        if (!presetn) begin
            done_seen <= 1'b0;
        end else begin
            done_seen <= core_done_p;
        end
    end

    assign done_rise_p = core_done_p && !done_seen;

    always @(posedge pclk) begin
        if (!presetn) begin
            root_p <= 256'd0;
            cycles_p <= 32'd0;
            compressions_p <= 32'd0;
            error_code_p <= 2'd0;
        end else if (done_rise_p) begin
            root_p <= root;
            cycles_p <= perf_cycles;
            compressions_p <= perf_compressions;
            error_code_p <= core_error_code;
        end
    end

endmodule
