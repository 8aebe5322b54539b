// Phase and presence of the block's summed clock tone.
module lane_cordic (
    input  wire        clk_half,
    input  wire        rst_half_n,
    input  wire        tone_sum_valid,
    input  wire [39:0] tone_sum_re,
    input  wire [39:0] tone_sum_im,
    input  wire [15:0] cfg_tone_threshold,
    input  wire        result_taken,
    output reg         result_ready,
    output reg  [15:0] result_phase,
    output reg         result_present,
    output reg         cordic_busy
);

    reg signed [39:0] vector_x;
    reg signed [39:0] vector_y;
    reg        [3:0]  iteration;
    reg        [15:0] angle;

    // QUADRANT AND PRESENCE

    wire signed [39:0] sum_re = tone_sum_re;
    wire signed [39:0] sum_im = tone_sum_im;
    wire signed [39:0] sum_re_negated = -sum_re;
    wire signed [39:0] sum_im_negated = -sum_im;
    wire               re_negative = sum_re[39];
    wire               im_negative = sum_im[39];

    wire [21:0] re_level = re_negative ? sum_re_negated[39:18] : sum_re[39:18];
    wire [21:0] im_level = im_negative ? sum_im_negated[39:18] : sum_im[39:18];
    wire        re_above = re_level >= {6'd0, cfg_tone_threshold};
    wire        im_above = im_level >= {6'd0, cfg_tone_threshold};

    // ARCTANGENT TABLE

    // Entries are round(65536 * atan(2^-i) / (2 pi)), 65536 to a turn.
    always @(*) begin
        case (iteration)
            4'd0:    angle = 16'd8192;
            4'd1:    angle = 16'd4836;
            4'd2:    angle = 16'd2555;
            4'd3:    angle = 16'd1297;
            4'd4:    angle = 16'd651;
            4'd5:    angle = 16'd326;
            4'd6:    angle = 16'd163;
            4'd7:    angle = 16'd81;
            4'd8:    angle = 16'd41;
            4'd9:    angle = 16'd20;
            4'd10:   angle = 16'd10;
            4'd11:   angle = 16'd5;
            4'd12:   angle = 16'd3;
            4'd13:   angle = 16'd1;
            4'd14:   angle = 16'd1;
            default: angle = 16'd0;
        endcase
    end

    // ITERATION

    wire signed [39:0] x_shifted = vector_x >>> iteration;
    wire signed [39:0] y_shifted = vector_y >>> iteration;
    wire               rotate_down = ~vector_y[39];

    always @(posedge clk_half) begin
        if (!rst_half_n) begin
            vector_x <= 40'sd0;
            vector_y <= 40'sd0;
            result_phase <= 16'd0;
            result_present <= 1'b0;
        end else if (tone_sum_valid) begin
            if (re_negative & ~im_negative) begin
                vector_x <= sum_im;
                vector_y <= sum_re_negated;
                result_phase <= 16'd16384;
            end else if (re_negative) begin
                vector_x <= sum_im_negated;
                vector_y <= sum_re;
                result_phase <= 16'd49152;
            end else begin
                vector_x <= sum_re;
                vector_y <= sum_im;
                result_phase <= 16'd0;
            end
            result_present <= re_above | im_above;
        end else if (cordic_busy) begin
            if (rotate_down) begin
                vector_x <= vector_x + y_shifted;
                vector_y <= vector_y - x_shifted;
                result_phase <= result_phase + angle;
            end else begin
                vector_x <= vector_x - y_shifted;
                vector_y <= vector_y + x_shifted;
                result_phase <= result_phase - angle;
            end
        end
    end

    // CONTROL

    always @(posedge clk_half) begin
        if (!rst_half_n) begin
            cordic_busy <= 1'b0;
            iteration <= 4'd0;
        end else if (tone_sum_valid) begin
            cordic_busy <= 1'b1;
            iteration <= 4'd0;
        end else if (cordic_busy) begin
            cordic_busy <= iteration != 4'd15;
            iteration <= iteration + 4'd1;
        end
    end

    // The result is held for clk_quarter until the loop filter's tone_valid
    // is seen. A new result wins over the clear.
    always @(posedge clk_half) begin
        if (!rst_half_n) begin
            result_ready <= 1'b0;
        end else if (cordic_busy && iteration == 4'd15) begin
            result_ready <= 1'b1;
        end else if (result_taken) begin
            result_ready <= 1'b0;
        end
    end

endmodule
