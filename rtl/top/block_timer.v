// Capture pulse to every lane once each block period.
module block_timer (
    input  wire        clk_half,
    input  wire        rst_half_n,
    input  wire [15:0] block_period,
    output reg         cfg_capture
);

reg [15:0] count;

// The comparison is "at least" so that a period written lower than the
// current count ends the round at once instead of wrapping the counter.
always @(posedge clk_half) begin
    if (!rst_half_n) begin
        count <= 16'd1;
        cfg_capture <= 1'b0;
    end else if (count >= block_period) begin
        count <= 16'd1;
        cfg_capture <= 1'b1;
    end else begin
        count <= count + 16'd1;
        cfg_capture <= 1'b0;
    end
end

endmodule
