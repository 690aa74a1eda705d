// Two-flop synchronizer, one pair per bit
module mtb_sync #(
    parameter WIDTH = 1,
    parameter RESET_VALUE = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    localparam [WIDTH-1:0] INIT = RESET_VALUE;

    reg [WIDTH-1:0] meta;

    always @(posedge clk) begin
        if (!rst_n) begin
            meta <= INIT;
            q <= INIT;
        end else begin
            meta <= d;
            q <= meta;
        end
    end

endmodule
