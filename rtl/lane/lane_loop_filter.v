// Second-order loop that turns the lane's error into its interpolator phase.
module lane_loop_filter (
    input  wire        clk_quarter,
    input  wire        rst_quarter_n,
    input  wire        result_ready,
    input  wire [15:0] result_phase,
    input  wire        result_present,
    input  wire [3:0]  cfg_kp_shift,
    input  wire [3:0]  cfg_ki_shift,
    input  wire [19:0] cfg_lock_threshold,
    input  wire        error_valid,
    input  wire [19:0] error_phase,
    input  wire        state_load,
    input  wire [63:0] state_load_value,
    output reg         tone_valid,
    output reg  [15:0] tone_phase,
    output reg         tone_present,
    output reg         interp_valid,
    output wire [15:0] interp_phase,
    output wire [63:0] state_saved,
    output reg         state_locked
);

    reg signed [31:0] integral;      // 16 fraction bits, saturating
    reg        [31:0] loop_phase;    // 16 fraction bits, wrapping

    assign interp_phase = loop_phase[31:16];
    assign state_saved = {integral, loop_phase};

    // TONE HAND-OFF

    // result_ready is cleared on clk_half once tone_valid is seen, which is
    // always before the next clk_quarter edge.
    always @(posedge clk_quarter) begin
        if (!rst_quarter_n) begin
            tone_valid <= 1'b0;
            tone_phase <= 16'd0;
            tone_present <= 1'b0;
        end else begin
            tone_valid <= result_ready & ~tone_valid;
            if (result_ready & ~tone_valid) begin
                tone_phase <= result_phase;
                tone_present <= result_present;
            end
        end
    end

    // GAINS

    // The gains and the lock threshold are static, so they are registered to
    // take them off the update path. That path starts at error_phase, which
    // arrives half a clk_quarter period late.
    reg [3:0]  kp_shift;
    reg [3:0]  ki_shift;
    reg [19:0] lock_threshold;

    always @(posedge clk_quarter) begin
        if (!rst_quarter_n) begin
            kp_shift <= 4'd0;
            ki_shift <= 4'd0;
            lock_threshold <= 20'd0;
        end else begin
            kp_shift <= cfg_kp_shift;
            ki_shift <= cfg_ki_shift;
            lock_threshold <= cfg_lock_threshold;
        end
    end

    // ERROR TERMS

    wire signed [35:0] error_wide = {{16{error_phase[19]}}, error_phase};
    wire        [4:0]  ki_left = 5'd16 - {1'b0, ki_shift};
    wire        [4:0]  kp_left = 5'd16 - {1'b0, kp_shift};
    wire signed [35:0] integral_step = error_wide <<< ki_left;
    wire        [31:0] proportional_step = error_wide[31:0] << kp_left;

    // INTEGRAL WITH SATURATION

    wire signed [36:0] integral_sum = {{5{integral[31]}}, integral} + {integral_step[35], integral_step};
    wire               integral_high = ~integral_sum[36] & (|integral_sum[35:31]);
    wire               integral_low = integral_sum[36] & ~(&integral_sum[35:31]);
    reg         [31:0] integral_next;

    always @(*) begin
        if (integral_high) begin
            integral_next = 32'h7FFF_FFFF;
        end else if (integral_low) begin
            integral_next = 32'h8000_0000;
        end else begin
            integral_next = integral_sum[31:0];
        end
    end

    // PHASE

    // The three outcomes of the saturation are summed side by side and
    // selected last, so the integral's carry chain and the phase sum do not
    // run in series.
    wire [31:0] phase_base = loop_phase + proportional_step;
    wire [31:0] phase_open = loop_phase + proportional_step + integral + integral_step[31:0];
    wire [31:0] phase_high = phase_base + 32'h7FFF_FFFF;
    wire [31:0] phase_low = phase_base + 32'h8000_0000;
    reg  [31:0] phase_next;

    always @(*) begin
        if (integral_high) begin
            phase_next = phase_high;
        end else if (integral_low) begin
            phase_next = phase_low;
        end else begin
            phase_next = phase_open;
        end
    end

    // LOCK

    wire [19:0] error_negated = -error_phase;
    wire [19:0] error_magnitude = error_phase[19] ? error_negated : error_phase;
    wire        error_small = error_magnitude <= lock_threshold;

    // LOOP STATE

    // A state load wins over an error in the same cycle, because recovery
    // only loads a lane whose tone is absent and the combiner sends no error
    // to such a lane.
    always @(posedge clk_quarter) begin
        if (!rst_quarter_n) begin
            integral <= 32'sd0;
            loop_phase <= 32'd0;
            state_locked <= 1'b0;
            interp_valid <= 1'b0;
        end else if (state_load) begin
            integral <= state_load_value[63:32];
            loop_phase <= state_load_value[31:0];
            state_locked <= 1'b0;
            interp_valid <= 1'b1;
        end else if (error_valid) begin
            integral <= integral_next;
            loop_phase <= phase_next;
            state_locked <= tone_present & error_small;
            interp_valid <= 1'b1;
        end else begin
            interp_valid <= 1'b0;
        end
    end

endmodule
