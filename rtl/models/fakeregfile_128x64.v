// Simulation model of the kit's 128x64 register file macro.
`timescale 1ns / 1ps
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

reg [63:0] memory [0:127];

// READ PORT
// A read of the word being written on the same edge returns the old word.
always @(posedge rclk) begin
    if (ren_in) begin
        rdata_out <= memory[raddr_in];
    end
end

// WRITE PORT
always @(posedge wclk) begin
    if (wen_in) begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
end

// PIN TIMING
// Every pin may change only just after a rising edge of its port's clock,
// so that no setup or hold window of the macro is met. A change is judged
// 1 ps later, so that an edge in the same time step counts whichever is
// evaluated first.
realtime read_edge_time = -1.0;
realtime write_edge_time = -1.0;
realtime read_change_time;
realtime write_change_time;

always @(posedge rclk) begin
    read_edge_time = $realtime;
end

always @(posedge wclk) begin
    write_edge_time = $realtime;
end

always @(ren_in or raddr_in) begin
    read_change_time = $realtime;
    #0.001;
    if (read_edge_time >= 0.0) begin
        assert (read_edge_time <= read_change_time && read_change_time - read_edge_time <= 0.010)
        else $error("%m: a read pin changed at %0.3f ns, away from the rising edge of rclk at %0.3f ns",
                    read_change_time, read_edge_time);
    end
end

always @(wen_in or waddr_in or wdata_in or wmask_in) begin
    write_change_time = $realtime;
    #0.001;
    if (write_edge_time >= 0.0) begin
        assert (write_edge_time <= write_change_time && write_change_time - write_edge_time <= 0.010)
        else $error("%m: a write pin changed at %0.3f ns, away from the rising edge of wclk at %0.3f ns",
                    write_change_time, write_edge_time);
    end
end

endmodule
