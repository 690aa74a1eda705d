// APB slave of the control, status, descriptor and root registers.
// Each response is prepared in the first cycle in which a transfer is seen, so
// prdata, pready and pslverr all come from flops. A START write sets BUSY at
// once and then waits for the core's acknowledge through the four-phase
// handshake. After presetn the slave holds off for three cycles while the
// synchronized copies of the core state refill.
module mtb_apb_regs (
    input  wire         pclk,
    input  wire         presetn,

    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [11:0]  paddr,
    input  wire [31:0]  pwdata,
    output reg  [31:0]  prdata,
    output reg          pready,
    output reg          pslverr,

    output reg          start_req,
    output reg          abort_req,
    output reg  [3:0]   num_matrices,
    output reg  [39:0]  log2_height,
    output reg  [71:0]  columns,

    input  wire         start_ack,
    input  wire         core_busy,
    input  wire         core_in_reset,
    input  wire         done_rise,
    input  wire [255:0] root,
    input  wire [31:0]  cycles,
    input  wire [31:0]  compressions,
    input  wire [1:0]   error_code
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] ARM = 2'd1;
    localparam [1:0] REQUEST = 2'd2;

    reg [1:0] state;
    reg [1:0] refill;
    reg       busy;
    reg       done;
    reg       lost;

    wire holding = refill != 2'd0;
    wire respond = psel && !pready && !holding && (state == IDLE);

    // Address decode
    wire [9:0] word = paddr[11:2];
    wire       sel_ctrl = word == 10'd0;
    wire       sel_status = word == 10'd1;
    wire       sel_count = word == 10'd2;
    wire       sel_cycles = word == 10'd3;
    wire       sel_compressions = word == 10'd4;
    wire       sel_matrix = word[9:3] == 7'd1;
    wire       sel_root = word[9:3] == 7'd2;
    wire [2:0] index = word[2:0];
    wire       read_only = sel_status || sel_cycles || sel_compressions || sel_root;
    wire       mapped = sel_ctrl || read_only || sel_count || sel_matrix;

    // Descriptor check
    reg legal;
    integer m;

    always @(*) begin
        legal = (num_matrices != 4'd0) && (num_matrices <= 4'd8);
        for (m = 0; m < 8; m = m + 1) begin
            if (m < num_matrices) begin
                if (log2_height[5*m +: 5] < 5'd4 || log2_height[5*m +: 5] > 5'd24) begin
                    legal = 1'b0;
                end
                if (columns[9*m +: 9] == 9'd0 || columns[9*m +: 9] > 9'd256) begin
                    legal = 1'b0;
                end
            end
        end
    end

    // Write classification
    wire write_ctrl = respond && pwrite && sel_ctrl;
    wire want_start = write_ctrl && pwdata[0];
    wire want_abort = write_ctrl && pwdata[1];
    wire start_ok = want_start && !want_abort && !busy && !core_in_reset && legal;
    wire abort_ok = want_abort && !want_start && busy;
    wire write_desc = respond && pwrite && (sel_count || sel_matrix) && !busy;

    wire reject = !mapped
               || (pwrite && read_only)
               || (pwrite && (sel_count || sel_matrix) && busy)
               || (want_start && !start_ok);

    // The error code shows from its capture until the next START, through a core
    // reset too. DONE reads 0 as soon as the core is seen in reset, one cycle before
    // the done register clears.
    reg        code_valid;
    wire [1:0] status_code = code_valid ? error_code : 2'd0;

    // Read data
    wire [31:0] matrix_word [0:7];
    wire [31:0] root_word [0:7];
    reg  [31:0] read_word;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : words
            assign matrix_word[k] = {7'd0, columns[9*k +: 9], 11'd0, log2_height[5*k +: 5]};
            assign root_word[k] = root[32*k +: 32];
        end
    endgenerate

    always @(*) begin
        read_word = 32'd0;
        if (sel_status) begin
            read_word = {22'd0, status_code, 3'd0, lost, core_in_reset, status_code != 2'd0, done && !core_in_reset, busy};
        end
        if (sel_count) begin
            read_word = {28'd0, num_matrices};
        end
        if (sel_cycles) begin
            read_word = cycles;
        end
        if (sel_compressions) begin
            read_word = compressions;
        end
        if (sel_matrix) begin
            read_word = matrix_word[index];
        end
        if (sel_root) begin
            read_word = root_word[index];
        end
    end

    // Response and start handshake
    always @(posedge pclk) begin
        if (!presetn) begin
            state <= IDLE;
            refill <= 2'd3;
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
            start_req <= 1'b0;
        end else begin
            if (holding) begin
                refill <= refill - 2'd1;
            end
            if (pready) begin
                pready <= 1'b0;
                pslverr <= 1'b0;
                prdata <= 32'd0;
            end
            case (state)
                IDLE: begin
                    if (respond) begin
                        prdata <= pwrite ? 32'd0 : read_word;
                        if (start_ok) begin
                            state <= ARM;
                        end else begin
                            pready <= 1'b1;
                            pslverr <= reject;
                        end
                    end
                end
                ARM: begin
                    if (core_in_reset) begin
                        state <= IDLE;
                        pready <= 1'b1;
                        pslverr <= 1'b1;
                    end else if (!start_ack) begin
                        state <= REQUEST;
                        start_req <= 1'b1;
                    end
                end
                REQUEST: begin
                    if (start_ack) begin
                        state <= IDLE;
                        start_req <= 1'b0;
                        pready <= 1'b1;
                    end else if (core_in_reset) begin
                        state <= IDLE;
                        start_req <= 1'b0;
                        pready <= 1'b1;
                        pslverr <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Batch status
    wire start_failed = (state != IDLE) && core_in_reset && !(state == REQUEST && start_ack);

    always @(posedge pclk) begin
        if (!presetn) begin
            busy <= 1'b1;
            done <= 1'b0;
            lost <= 1'b0;
            abort_req <= 1'b0;
        end else if (holding) begin
            busy <= core_busy && !core_in_reset;
            if (done_rise) begin
                done <= 1'b1;
            end
        end else if (start_ok) begin
            busy <= 1'b1;
            done <= 1'b0;
            lost <= 1'b0;
            abort_req <= 1'b0;
        end else if (start_failed) begin
            busy <= 1'b0;
        end else if (done_rise && state == IDLE) begin
            busy <= 1'b0;
            done <= 1'b1;
            abort_req <= 1'b0;
        end else if (core_in_reset && state == IDLE) begin
            if (busy) begin
                lost <= 1'b1;
            end
            busy <= 1'b0;
            done <= 1'b0;
            abort_req <= 1'b0;
        end else if (abort_ok) begin
            abort_req <= 1'b1;
        end
    end

    always @(posedge pclk) begin
        if (!presetn) begin
            code_valid <= 1'b0;
        end else if (start_ok) begin
            code_valid <= 1'b0;
        end else if (done_rise) begin
            code_valid <= 1'b1;
        end
    end

    // Descriptors
    always @(posedge pclk) begin
        if (!presetn) begin
            num_matrices <= 4'd0;
        end else if (write_desc && sel_count) begin
            num_matrices <= pwdata[3:0];
        end
    end

    genvar d;
    generate
        for (d = 0; d < 8; d = d + 1) begin : descriptors
            always @(posedge pclk) begin
                if (!presetn) begin
                    log2_height[5*d +: 5] <= 5'd0;
                    columns[9*d +: 9] <= 9'd0;
                end else if (write_desc && sel_matrix && index == d) begin
                    log2_height[5*d +: 5] <= pwdata[4:0];
                    columns[9*d +: 9] <= pwdata[24:16];
                end
            end
        end
    endgenerate

endmodule
