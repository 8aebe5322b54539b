// Simulation model of the kit's 256x64 single-port SRAM macro.
`timescale 1ns / 1ps
module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

reg [63:0] memory [0:255];

// Read data changes only on a read and holds through writes and idle cycles.
always @(posedge clk) begin
    if (ce_in) begin
        if (we_in) begin
            memory[addr_in] <= wd_in;
        end else begin
            rd_out <= memory[addr_in];
        end
    end
end

// PIN TIMING
// Every pin may change only just after a rising edge of clk, so that no
// setup or hold window of the macro is met. A change is judged 1 ps later,
// so that an edge in the same time step counts whichever is evaluated first.
realtime edge_time = -1.0;
realtime change_time;

always @(posedge clk) begin
    edge_time = $realtime;
end

always @(ce_in or we_in or addr_in or wd_in) begin
    change_time = $realtime;
    #0.001;
    if (edge_time >= 0.0) begin
        assert (edge_time <= change_time && change_time - edge_time <= 0.010)
        else $error("%m: a pin changed at %0.3f ns, away from the rising edge of clk at %0.3f ns",
                    change_time, edge_time);
    end
end

endmodule
