// Reset synchronizer: assertion and release both follow the domain clock
module mtb_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    output reg  rst_out_n
);

    reg stage;

    always @(posedge clk) begin
        stage <= rst_in_n;
        rst_out_n <= stage;
    end

endmodule
