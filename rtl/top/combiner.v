// Carrier combiner that turns four lanes' tone phases into loop errors about their mean.
module combiner (
    input  wire        clk_quarter,
    input  wire        rst_quarter_n,
    input  wire [3:0]  lane_clocked,           // the lane's gates pass this edge
    input  wire [3:0]  tone_valid,
    input  wire [63:0] tone_phase,
    input  wire [3:0]  tone_present,
    output wire [3:0]  error_valid,
    output reg  [79:0] error_phase
);

integer lane;

// INPUT REGISTER

reg [3:0]  input_present;                  // lanes of the round with a tone
reg [63:0] input_phase;

always @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
        input_present <= 4'b0000;
    end else begin
        input_present <= tone_valid & tone_present;
    end
end

always @(posedge clk_quarter) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
        if (tone_valid[lane]) begin
            input_phase[16*lane +: 16] <= tone_phase[16*lane +: 16];
        end
    end
end

// DIFFERENCE STAGE

reg [1:0]  reference_lane;
reg [2:0]  present_count;
reg [15:0] difference_next [1:3];
reg [17:0] difference_sum_next;

wire [15:0] reference_phase = input_phase[16*reference_lane +: 16];

always @(*) begin
    casez (input_present)
        4'b???1: reference_lane = 2'd0;
        4'b??10: reference_lane = 2'd1;
        4'b?100: reference_lane = 2'd2;
        default: reference_lane = 2'd3;
    endcase
end

always @(*) begin
    present_count = 3'd0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
        present_count = present_count + {2'b00, input_present[lane]};
    end
end

// The 16-bit subtraction wraps, which gives the signed difference modulo one turn.
// Lane 0 is the reference whenever it is present, so its difference is always
// zero and is not kept.
always @(*) begin
    for (lane = 1; lane < 4; lane = lane + 1) begin
        if (input_present[lane]) begin
            difference_next[lane] = input_phase[16*lane +: 16] - reference_phase;
        end else begin
            difference_next[lane] = 16'd0;
        end
    end
end

always @(*) begin
    difference_sum_next = {{2{difference_next[1][15]}}, difference_next[1]}
                        + {{2{difference_next[2][15]}}, difference_next[2]}
                        + {{2{difference_next[3][15]}}, difference_next[3]};
end

reg [3:0]  difference_present;
reg [2:0]  difference_count;
reg [15:0] difference [1:3];
reg [17:0] difference_sum;

always @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
        difference_present <= 4'b0000;
    end else begin
        difference_present <= input_present;
    end
end

always @(posedge clk_quarter) begin
    if (|input_present) begin
        difference_count <= present_count;
        difference_sum <= difference_sum_next;
        for (lane = 1; lane < 4; lane = lane + 1) begin
            difference[lane] <= difference_next[lane];
        end
    end
end

// ERROR STAGE

// e = 12 d - (12 / n) S, with the multiple of S built from two shifted copies.
// Every result fits in 20 bits, so the arithmetic is done modulo 2^20.
reg [19:0] sum_scaled_high;
reg [19:0] sum_scaled_low;
reg [19:0] error_next [0:3];

wire [19:0] sum_wide = {{2{difference_sum[17]}}, difference_sum};

always @(*) begin
    case (difference_count)
        3'd4: begin
            sum_scaled_high = sum_wide << 1;
            sum_scaled_low = sum_wide;
        end
        3'd3: begin
            sum_scaled_high = sum_wide << 2;
            sum_scaled_low = 20'd0;
        end
        3'd2: begin
            sum_scaled_high = sum_wide << 2;
            sum_scaled_low = sum_wide << 1;
        end
        default: begin
            sum_scaled_high = sum_wide << 3;
            sum_scaled_low = sum_wide << 2;
        end
    endcase
end

always @(*) begin
    error_next[0] = 20'd0 - sum_scaled_high - sum_scaled_low;
    for (lane = 1; lane < 4; lane = lane + 1) begin
        error_next[lane] = ({{4{difference[lane][15]}}, difference[lane]} << 3)
                         + ({{4{difference[lane][15]}}, difference[lane]} << 2)
                         - sum_scaled_high
                         - sum_scaled_low;
    end
end

// An error is held while the lane's gates skip edges and goes out at the
// first edge that they pass again.
reg [3:0] error_pending;

assign error_valid = error_pending & lane_clocked;

always @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
        error_pending <= 4'b0000;
    end else begin
        error_pending <= difference_present | (error_pending & ~lane_clocked);
    end
end

always @(posedge clk_quarter) begin
    if (!rst_quarter_n) begin
        error_phase <= 80'd0;
    end else begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (difference_present[lane]) begin
                error_phase[20*lane +: 20] <= error_next[lane];
            end
        end
    end
end

endmodule
