// Context file: chaining values and waiting digests in gated flops. Every
// entry has its own clock gate, opened only in a cycle that writes it, and
// the four read ports see a write of the same cycle through a bypass.
module mtb_ctx_file #(
    parameter CTX_ENTRIES = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         we0,
    input  wire [3:0]   wa0,
    input  wire [255:0] wd0,
    input  wire         we1,
    input  wire [3:0]   wa1,
    input  wire [255:0] wd1,

    input  wire [3:0]   ra0,
    input  wire [3:0]   ra1,
    input  wire [3:0]   ra2,
    input  wire [3:0]   ra3,
    output wire [255:0] rd0,
    output wire [255:0] rd1,
    output wire [255:0] rd2,
    output wire [255:0] rd3
);

    wire [256 * CTX_ENTRIES - 1:0] entries;

    // Entries
    genvar e;
    generate
        for (e = 0; e < CTX_ENTRIES; e = e + 1) begin : entry
            wire write0 = we0 && (wa0 == e);
            wire write1 = we1 && (wa1 == e);
            wire gated_clk;
            reg [255:0] value;

            mtb_clock_gate u_clock_gate (
                .clk(clk),
                .enable(write0 || write1),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= write0 ? wd0 : wd1;
            end

            assign entries[256 * e +: 256] = value;
        end
    endgenerate

    // Read with write bypass
    function [255:0] read_port;
        input [3:0] address;
        input write0;
        input [3:0] address0;
        input [255:0] data0;
        input write1;
        input [3:0] address1;
        input [255:0] data1;
        input [256 * CTX_ENTRIES - 1:0] values;
        integer index;
        begin
            read_port = 256'b0;
            for (index = 0; index < CTX_ENTRIES; index = index + 1) begin
                if (address == index[3:0]) begin
                    read_port = values[256 * index +: 256];
                end
            end
            if (write1 && (address1 == address)) begin
                read_port = data1;
            end
            if (write0 && (address0 == address)) begin
                read_port = data0;
            end
        end
    endfunction

    assign rd0 = read_port(ra0, we0, wa0, wd0, we1, wa1, wd1, entries);
    assign rd1 = read_port(ra1, we0, wa0, wd0, we1, wa1, wd1, entries);
    assign rd2 = read_port(ra2, we0, wa0, wd0, we1, wa1, wd1, entries);
    assign rd3 = read_port(ra3, we0, wa0, wd0, we1, wa1, wd1, entries);

endmodule
