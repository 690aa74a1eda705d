// Digest output stage. Finished node digests are listed in a FIFO of
// {level, index} pointers in the order their compressions ended, read one at a
// time from the level queues and presented on the digest stream from a single
// output register. The register is loaded only while it is empty, so no input
// port reaches the macro pins, and it keeps the last digest sent (the root)
// until the next batch.
module mtb_digest_out #(
    parameter DEPTH_LOG2 = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         stop,
    input  wire [4:0]   top_level,

    input  wire         push,
    input  wire [4:0]   push_level,
    input  wire [23:0]  push_index,

    output wire         out_req,
    output wire [4:0]   out_queue,
    output wire [2:0]   out_slot,
    input  wire         out_gnt,
    input  wire [255:0] out_data,

    output reg          sent,
    output reg  [4:0]   sent_queue,
    output reg  [2:0]   sent_slot,

    output reg          dig_tvalid,
    input  wire         dig_tready,
    output reg  [255:0] dig_tdata,
    output reg  [28:0]  dig_tuser,
    output reg          dig_tlast,

    output wire [255:0] root,
    output wire         root_accepted,
    output wire         busy
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    // Pointer FIFO
    reg [28:0]         fifo [0:DEPTH - 1];
    reg [DEPTH_LOG2:0] head;
    reg [DEPTH_LOG2:0] tail;

    wire        fifo_empty = head == tail;
    wire [28:0] fifo_head = fifo[head[DEPTH_LOG2 - 1:0]];

    always @(posedge clk) begin
        if (push) begin
            fifo[tail[DEPTH_LOG2 - 1:0]] <= {push_level, push_index};
        end
    end

    // Read of the level queue
    reg        reading;
    reg [28:0] read_tag;

    assign out_req = !fifo_empty && !reading && !dig_tvalid && !stop;
    assign out_queue = fifo_head[28:24];
    assign out_slot = fifo_head[2:0];

    wire take = out_req && out_gnt;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            head <= {(DEPTH_LOG2 + 1){1'b0}};
            tail <= {(DEPTH_LOG2 + 1){1'b0}};
            reading <= 1'b0;
            sent <= 1'b0;
        end else begin
            if (push) begin
                tail <= tail + 1'b1;
            end
            if (take) begin
                head <= head + 1'b1;
            end
            reading <= take;
            sent <= take;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            read_tag <= fifo_head;
            sent_queue <= fifo_head[28:24];
            sent_slot <= fifo_head[2:0];
        end
    end

    // Output register
    // A word already read when the batch stops is dropped, and a beat already
    // presented is held until it is taken.
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            dig_tvalid <= 1'b0;
        end else if (reading && !stop) begin
            dig_tvalid <= 1'b1;
        end else if (dig_tready) begin
            dig_tvalid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            dig_tuser <= 29'd0;
            dig_tlast <= 1'b0;
        end else if (reading && !stop) begin
            dig_tuser <= read_tag;
            dig_tlast <= read_tag[28:24] == top_level;
        end
    end

    // The data register holds the root after the batch, through a core reset too,
    // so it has no reset.
    always @(posedge clk) begin
        if (rst_n && reading && !stop) begin
            dig_tdata <= out_data;
        end
    end

    assign root = dig_tdata;
    assign root_accepted = dig_tvalid && dig_tready && dig_tlast;
    assign busy = dig_tvalid || reading;

endmodule
