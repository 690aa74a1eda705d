// Message block buffer: 256 blocks of 512 bits in 16 chunks, which the packer
// takes and links per message and the scheduler frees once their last block has
// been read. Any free chunk can start or continue a message. The four macros
// share one address and one port, and a read always wins it.
module mtb_block_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         clear,

    input  wire         alloc_req,
    output wire         alloc_gnt,
    output reg  [3:0]   alloc_chunk,

    input  wire         link_we,
    input  wire [3:0]   link_from,
    input  wire [3:0]   link_to,
    input  wire [3:0]   link_rd_chunk,
    output wire [3:0]   link_rd_next,

    input  wire         wr_req,
    input  wire [7:0]   wr_addr,
    input  wire [511:0] wr_data,
    output wire         wr_gnt,

    input  wire         rd_req,
    input  wire [7:0]   rd_addr,
    output wire [511:0] rd_data,

    input  wire         free_req,
    input  wire [3:0]   free_chunk
);

    reg [15:0] chunk_free;
    reg [3:0]  next_chunk [0:15];

    integer i;

    // Lowest free chunk
    always @(*) begin
        alloc_chunk = 4'd0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (chunk_free[i]) begin
                alloc_chunk = i[3:0];
            end
        end
    end

    assign alloc_gnt = |chunk_free;

    wire take = alloc_req && alloc_gnt;

    // Free bitmap
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            chunk_free <= 16'hFFFF;
        end else begin
            if (take) begin
                chunk_free[alloc_chunk] <= 1'b0;
            end
            if (free_req) begin
                chunk_free[free_chunk] <= 1'b1;
            end
        end
    end

    // Link table
    always @(posedge clk) begin
        if (link_we) begin
            next_chunk[link_from] <= link_to;
        end
    end

    assign link_rd_next = next_chunk[link_rd_chunk];

    // Macro port
    assign wr_gnt = wr_req && !rd_req;

    wire       bank_ce = rd_req || wr_req;
    wire       bank_we = !rd_req;
    wire [7:0] bank_addr = rd_req ? rd_addr : wr_addr;

    mtb_sram_256x128 u_bank0 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (bank_ce),
        .we    (bank_we),
        .addr  (bank_addr),
        .wdata (wr_data[127:0]),
        .rdata (rd_data[127:0])
    );

    mtb_sram_256x128 u_bank1 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (bank_ce),
        .we    (bank_we),
        .addr  (bank_addr),
        .wdata (wr_data[255:128]),
        .rdata (rd_data[255:128])
    );

    mtb_sram_256x128 u_bank2 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (bank_ce),
        .we    (bank_we),
        .addr  (bank_addr),
        .wdata (wr_data[383:256]),
        .rdata (rd_data[383:256])
    );

    mtb_sram_256x128 u_bank3 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (bank_ce),
        .we    (bank_we),
        .addr  (bank_addr),
        .wdata (wr_data[511:384]),
        .rdata (rd_data[511:384])
    );

endmodule
