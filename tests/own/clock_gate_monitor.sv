// Memory clock gates and the level queue write data, bound into their modules

// A bank's clock must rise in exactly the cycles whose chip enable is high, in functional
// mode. The chip enable is read at the clock's rising edge, before the registers behind
// it change, which is the value that the gate latched. Cycles before the reset, with the
// chip enable unknown, are not counted.
module memory_gate_monitor (
    input wire clk,
    input wire scan_en,
    input wire ce,
    input wire macro_clk
);

    longint enabled = 0;
    longint clocked = 0;

    always @(posedge clk) begin
        if (scan_en === 1'b0 && ce === 1'b1) begin
            enabled = enabled + 1;
        end
    end

    always @(posedge macro_clk) begin
        if (scan_en === 1'b0 && ce === 1'b1) begin
            clocked = clocked + 1;
        end else if (scan_en === 1'b0 && ce === 1'b0) begin
            $error("clock_gate: %m clocked with its chip enable low");
        end
    end

    final begin
        if (enabled != clocked) begin
            $error("clock_gate: %m had %0d enabled cycles and %0d clock edges", enabled, clocked);
        end
        $display("clock_gate: %m %0d enabled cycles, %0d clock edges", enabled, clocked);
    end

endmodule

// The level queue write data must be zero in every cycle without a write.
module queue_data_monitor (
    input wire         clk,
    input wire         wr_valid,
    input wire [255:0] wr_data
);

    longint idle = 0;

    always @(posedge clk) begin
        if (wr_valid === 1'b0) begin
            idle = idle + 1;
            if (wr_data !== 256'b0) begin
                $error("queue_data: write data %h without a write", wr_data);
            end
        end
    end

    final begin
        $display("queue_data: %0d cycles without a write checked", idle);
    end

endmodule

bind mtb_sram_256x128 memory_gate_monitor gate_monitor (.clk(clk), .scan_en(scan_en), .ce(ce), .macro_clk(macro_clk));
bind mtb_sram_64x256 memory_gate_monitor gate_monitor (.clk(clk), .scan_en(scan_en), .ce(ce), .macro_clk(macro_clk));
bind mtb_level_queue queue_data_monitor data_monitor (.clk(clk), .wr_valid(wr_valid), .wr_data(wr_data));
