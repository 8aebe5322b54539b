// Bin power, tone product and tone sum from the butterfly units' products.
module lane_postpass #(
    parameter BUTTERFLIES = 3
) (
    input  wire                       clk_half,
    input  wire                       rst_half_n,
    input  wire                       block_start,
    input  wire [128*BUTTERFLIES-1:0] products,
    input  wire [BUTTERFLIES-1:0]     product_tone,
    input  wire [BUTTERFLIES-1:0]     product_square,
    output reg                        bin_valid,
    output reg  [5:0]                 bin_index,
    output reg  [15:0]                bin_power,
    output reg  signed [15:0]         bin_tone_re,
    output reg  signed [15:0]         bin_tone_im,
    output reg                        tone_sum_valid,
    output reg  signed [39:0]         tone_sum_re,
    output reg  signed [39:0]         tone_sum_im
);

    // PRODUCT SELECT
    // At most one unit carries tone products and one carries square products
    // in a cycle, so a plain OR selects them.
    reg [127:0] tone_products;
    reg [127:0] square_products;
    integer unit;

    always @(*) begin
        tone_products = 128'd0;
        square_products = 128'd0;
        for (unit = 0; unit < BUTTERFLIES; unit = unit + 1) begin
            if (product_tone[unit]) begin
                tone_products = tone_products | products[128*unit +: 128];
            end
            if (product_square[unit]) begin
                square_products = square_products | products[128*unit +: 128];
            end
        end
    end

    wire signed [31:0] tone_0 = tone_products[31:0];
    wire signed [31:0] tone_1 = tone_products[63:32];
    wire signed [31:0] tone_2 = tone_products[95:64];
    wire signed [31:0] tone_3 = tone_products[127:96];
    wire signed [31:0] square_0 = square_products[31:0];
    wire signed [31:0] square_1 = square_products[63:32];
    wire signed [31:0] square_2 = square_products[95:64];

    // EXACT SUMS
    wire tone_hit = |product_tone;
    wire square_hit = |product_square;

    reg [5:0]         next_bin;
    reg               sum_valid;
    reg [5:0]         sum_index;
    reg [19:0]        power_scaled;     // power >> 13
    reg signed [32:0] tone_re_sum;
    reg signed [32:0] tone_im_sum;

    wire bin_zero = (next_bin == 6'd0);
    wire [32:0] power_full = {1'b0, square_0} + {1'b0, square_1};

    always @(posedge clk_half) begin
        if (!rst_half_n) begin
            next_bin <= 6'd0;
            sum_valid <= 1'b0;
            sum_index <= 6'd0;
        end else begin
            sum_valid <= square_hit;
            if (block_start) begin
                next_bin <= 6'd0;
            end else if (square_hit) begin
                next_bin <= next_bin + 6'd1;
                sum_index <= next_bin;
            end
        end
    end

    // Bin 0 takes A = (d[0].re, 0) and B = (d[0].im, 0), both from one square of d[0].
    always @(posedge clk_half) begin
        if (tone_hit) begin
            tone_re_sum <= tone_0 - tone_1;
            tone_im_sum <= tone_2 + tone_3;
        end
        if (square_hit) begin
            if (bin_zero) begin
                power_scaled <= {1'b0, square_0[31:13]};
                tone_re_sum <= {square_2[31], square_2};
                tone_im_sum <= 33'sd0;
            end else begin
                power_scaled <= power_full[32:13];
            end
        end
    end

    // SCALE AND CLAMP
    wire signed [19:0] tone_re_scaled = tone_re_sum[32:13];
    wire signed [19:0] tone_im_scaled = tone_im_sum[32:13];

    function [15:0] clamp_signed;
        input signed [19:0] value;
        begin
            if (value > 20'sd32767) begin
                clamp_signed = 16'h7fff;
            end else if (value < -20'sd32768) begin
                clamp_signed = 16'h8000;
            end else begin
                clamp_signed = value[15:0];
            end
        end
    endfunction

    always @(posedge clk_half) begin
        if (!rst_half_n) begin
            bin_valid <= 1'b0;
            bin_index <= 6'd0;
        end else begin
            bin_valid <= sum_valid;
            if (sum_valid) begin
                bin_index <= sum_index;
            end
        end
    end

    always @(posedge clk_half) begin
        if (sum_valid) begin
            bin_power <= (power_scaled > 20'd65535) ? 16'hffff : power_scaled[15:0];
            bin_tone_re <= clamp_signed(tone_re_scaled);
            bin_tone_im <= clamp_signed(tone_im_scaled);
        end
    end

    // TONE SUM
    reg signed [39:0] running_re;
    reg signed [39:0] running_im;

    wire signed [39:0] tone_re_wide = {{7{tone_re_sum[32]}}, tone_re_sum};
    wire signed [39:0] tone_im_wide = {{7{tone_im_sum[32]}}, tone_im_sum};

    always @(posedge clk_half) begin
        if (sum_valid) begin
            if (sum_index == 6'd0) begin
                running_re <= tone_re_wide;
                running_im <= tone_im_wide;
            end else begin
                running_re <= running_re + tone_re_wide;
                running_im <= running_im + tone_im_wide;
            end
        end
    end

    wire last_bin = bin_valid && (bin_index == 6'd63);

    always @(posedge clk_half) begin
        if (!rst_half_n) begin
            tone_sum_valid <= 1'b0;
        end else begin
            tone_sum_valid <= last_bin;
        end
    end

    always @(posedge clk_half) begin
        if (last_bin) begin
            tone_sum_re <= running_re;
            tone_sum_im <= running_im;
        end
    end

endmodule
