// One tributary's skew lane, from sample capture to interpolator phase.
module skew_lane #(
    parameter BUTTERFLIES = 3
) (
    input  wire         clk_core,
    input  wire         clk_half,
    input  wire         clk_quarter,
    input  wire         rst_core_n,
    input  wire         rst_half_n,
    input  wire         rst_quarter_n,

    input  wire [127:0] sample_data,
    input  wire         sample_valid,

    input  wire         cfg_run,
    input  wire         cfg_capture,
    input  wire [15:0]  cfg_tone_threshold,
    input  wire [3:0]   cfg_kp_shift,
    input  wire [3:0]   cfg_ki_shift,
    input  wire [19:0]  cfg_lock_threshold,

    output wire         bin_valid,
    output wire [5:0]   bin_index,
    output wire [15:0]  bin_power,
    output wire [15:0]  bin_tone_re,
    output wire [15:0]  bin_tone_im,

    output wire         tone_valid,
    output wire [15:0]  tone_phase,
    output wire         tone_present,

    input  wire         error_valid,
    input  wire [19:0]  error_phase,

    output wire         interp_valid,
    output wire [15:0]  interp_phase,

    output wire [63:0]  state_saved,
    output wire         state_locked,
    input  wire         state_load,
    input  wire [63:0]  state_load_value,
    output reg          state_idle,

    // verilator lint_off UNUSEDSIGNAL
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]   scan_out
);

    // The chains are stitched in layout.
    assign scan_out = 4'd0;

    wire [1023:0] block_data;
    wire          block_full;
    wire          block_taken;
    wire          capture_busy;
    wire          tone_sum_valid;
    wire [39:0]   tone_sum_re;
    wire [39:0]   tone_sum_im;
    wire          engine_busy;
    wire          result_ready;
    wire [15:0]   result_phase;
    wire          result_present;
    wire          cordic_busy;

    // CAPTURE

    lane_capture u_capture (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .clk_half     (clk_half),
        .rst_half_n   (rst_half_n),
        .sample_data  (sample_data),
        .sample_valid (sample_valid),
        .cfg_run      (cfg_run),
        .cfg_capture  (cfg_capture),
        .block_taken  (block_taken),
        .block_data   (block_data),
        .block_full   (block_full),
        .capture_busy (capture_busy)
    );

    // TRANSFORM AND POST-PASS

    lane_transform #(
        .BUTTERFLIES (BUTTERFLIES)
    ) u_transform (
        .clk_half       (clk_half),
        .rst_half_n     (rst_half_n),
        .block_data     (block_data),
        .block_full     (block_full),
        .block_taken    (block_taken),
        .bin_valid      (bin_valid),
        .bin_index      (bin_index),
        .bin_power      (bin_power),
        .bin_tone_re    (bin_tone_re),
        .bin_tone_im    (bin_tone_im),
        .tone_sum_valid (tone_sum_valid),
        .tone_sum_re    (tone_sum_re),
        .tone_sum_im    (tone_sum_im),
        .engine_busy    (engine_busy)
    );

    // CORDIC

    lane_cordic u_cordic (
        .clk_half           (clk_half),
        .rst_half_n         (rst_half_n),
        .tone_sum_valid     (tone_sum_valid),
        .tone_sum_re        (tone_sum_re),
        .tone_sum_im        (tone_sum_im),
        .cfg_tone_threshold (cfg_tone_threshold),
        .result_taken       (tone_valid),
        .result_ready       (result_ready),
        .result_phase       (result_phase),
        .result_present     (result_present),
        .cordic_busy        (cordic_busy)
    );

    // LOOP FILTER

    lane_loop_filter u_loop_filter (
        .clk_quarter        (clk_quarter),
        .rst_quarter_n      (rst_quarter_n),
        .result_ready       (result_ready),
        .result_phase       (result_phase),
        .result_present     (result_present),
        .cfg_kp_shift       (cfg_kp_shift),
        .cfg_ki_shift       (cfg_ki_shift),
        .cfg_lock_threshold (cfg_lock_threshold),
        .error_valid        (error_valid),
        .error_phase        (error_phase),
        .state_load         (state_load),
        .state_load_value   (state_load_value),
        .tone_valid         (tone_valid),
        .tone_phase         (tone_phase),
        .tone_present       (tone_present),
        .interp_valid       (interp_valid),
        .interp_phase       (interp_phase),
        .state_saved        (state_saved),
        .state_locked       (state_locked)
    );

    // IDLE AT A BLOCK BOUNDARY

    // Blocks between the engine's load and its tone sum. The engine may load
    // the next block before the previous sum leaves, so this is a count.
    reg [1:0] blocks_in_engine;

    always @(posedge clk_half) begin
        if (!rst_half_n) begin
            blocks_in_engine <= 2'd0;
        end else if (block_taken & ~tone_sum_valid) begin
            blocks_in_engine <= blocks_in_engine + 2'd1;
        end else if (tone_sum_valid & ~block_taken & (blocks_in_engine != 2'd0)) begin
            blocks_in_engine <= blocks_in_engine - 2'd1;
        end
    end

    // Every stage's occupancy and every valid it drives is included, so the
    // top never closes the clocks on a block in flight or a held valid.
    wire lane_busy = capture_busy
                   | block_taken
                   | (blocks_in_engine != 2'd0)
                   | engine_busy
                   | bin_valid
                   | tone_sum_valid
                   | cordic_busy
                   | result_ready
                   | tone_valid
                   | interp_valid;

    always @(posedge clk_half) begin
        if (!rst_half_n) begin
            state_idle <= 1'b1;
        end else begin
            state_idle <= ~lane_busy & ~cfg_run;
        end
    end

endmodule
