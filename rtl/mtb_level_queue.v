// Level queues: 32 queues of 8 digests in four 64x256 banks. Queue q lives in
// bank q mod 4 at words (q div 4) * 8 + slot, so neighbouring levels sit in
// different banks. Each bank takes one access a cycle: a finished digest is
// written first, then a refill read for the context file, then a read for the
// digest output. A read returns its word in the next cycle.
module mtb_level_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         wr_valid,
    input  wire [4:0]   wr_queue,
    input  wire [2:0]   wr_slot,
    input  wire [255:0] wr_data,

    input  wire         fill_req,
    input  wire [4:0]   fill_queue,
    input  wire [2:0]   fill_slot,
    output wire         fill_gnt,
    output wire [255:0] fill_data,

    input  wire         out_req,
    input  wire [4:0]   out_queue,
    input  wire [2:0]   out_slot,
    output wire         out_gnt,
    output wire [255:0] out_data
);

    // Bank arbitration
    wire [1:0] wr_bank = wr_queue[1:0];
    wire [1:0] fill_bank = fill_queue[1:0];
    wire [1:0] out_bank = out_queue[1:0];

    assign fill_gnt = fill_req && !(wr_valid && wr_bank == fill_bank);
    assign out_gnt = out_req
                  && !(wr_valid && wr_bank == out_bank)
                  && !(fill_gnt && fill_bank == out_bank);

    // Bank of each read, for the returned word
    reg [1:0] fill_bank_q;
    reg [1:0] out_bank_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_bank_q <= 2'd0;
            out_bank_q <= 2'd0;
        end else begin
            if (fill_gnt) begin
                fill_bank_q <= fill_bank;
            end
            if (out_gnt) begin
                out_bank_q <= out_bank;
            end
        end
    end

    // Banks
    wire [3:0] bank_write;
    wire [3:0] bank_fill;
    wire [3:0] bank_out;
    wire [23:0] bank_address;
    wire [1023:0] bank_rdata;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : select
            assign bank_write[b] = wr_valid && (wr_bank == b);
            assign bank_fill[b] = fill_gnt && (fill_bank == b);
            assign bank_out[b] = out_gnt && (out_bank == b);
            assign bank_address[6 * b +: 6] = bank_write[b] ? {wr_queue[4:2], wr_slot}
                                            : bank_fill[b] ? {fill_queue[4:2], fill_slot}
                                            : {out_queue[4:2], out_slot};
        end
    endgenerate

    mtb_sram_64x256 u_bank0 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (bank_write[0] || bank_fill[0] || bank_out[0]),
        .we    (bank_write[0]),
        .addr  (bank_address[5:0]),
        .wdata (wr_data),
        .rdata (bank_rdata[255:0])
    );

    mtb_sram_64x256 u_bank1 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (bank_write[1] || bank_fill[1] || bank_out[1]),
        .we    (bank_write[1]),
        .addr  (bank_address[11:6]),
        .wdata (wr_data),
        .rdata (bank_rdata[511:256])
    );

    mtb_sram_64x256 u_bank2 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (bank_write[2] || bank_fill[2] || bank_out[2]),
        .we    (bank_write[2]),
        .addr  (bank_address[17:12]),
        .wdata (wr_data),
        .rdata (bank_rdata[767:512])
    );

    mtb_sram_64x256 u_bank3 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (bank_write[3] || bank_fill[3] || bank_out[3]),
        .we    (bank_write[3]),
        .addr  (bank_address[23:18]),
        .wdata (wr_data),
        .rdata (bank_rdata[1023:768])
    );

    assign fill_data = bank_rdata[256 * fill_bank_q +: 256];
    assign out_data = bank_rdata[256 * out_bank_q +: 256];

endmodule
