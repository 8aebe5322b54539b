// Spectrum and tone phase at the ports of one skew_lane, for any number of butterfly units.
`timescale 1ns / 1ps

module lane_spectrum_tb #(
  parameter int BUTTERFLIES = 3
);

  localparam real EDGE_PERIOD = 0.338;     // half a clk_core period
  localparam int RESET_CYCLES = 32;        // clk_quarter cycles
  localparam int BLOCK_TIMEOUT = 2000;     // clk_half cycles
  localparam int LANES = 8;
  localparam int BINS = 64;
  localparam logic [15:0] TONE_THRESHOLD = 16;
  localparam string CASES [8] = '{"skew", "wrap", "aligned", "spread", "fullscale",
                                  "silent", "mirrored", "edges"};

  // CLOCKS
  // The three clocks come from one counter, so their rising edges line up as
  // they do behind the top's dividers.
  logic [2:0] edge_count = 3'd0;
  wire clk_core = ~edge_count[0];
  wire clk_half = ~edge_count[1];
  wire clk_quarter = ~edge_count[2];

  always #(EDGE_PERIOD) edge_count <= edge_count + 3'd1;

  // DESIGN PORTS
  logic rst_core_n = 1'b0;
  logic rst_half_n = 1'b0;
  logic rst_quarter_n = 1'b0;
  logic [127:0] sample_data = '0;
  logic sample_valid = 1'b0;
  logic cfg_run = 1'b0;
  logic cfg_capture = 1'b0;
  wire bin_valid;
  wire [5:0] bin_index;
  wire [15:0] bin_power;
  wire [15:0] bin_tone_re;
  wire [15:0] bin_tone_im;
  wire tone_valid;
  wire [15:0] tone_phase;
  wire tone_present;
  wire interp_valid;
  wire [15:0] interp_phase;
  wire [63:0] state_saved;
  wire state_locked;
  wire state_idle;
  wire [3:0] scan_out;

  skew_lane #(
    .BUTTERFLIES (BUTTERFLIES)
  ) dut (
    .clk_core           (clk_core),
    .clk_half           (clk_half),
    .clk_quarter        (clk_quarter),
    .rst_core_n         (rst_core_n),
    .rst_half_n         (rst_half_n),
    .rst_quarter_n      (rst_quarter_n),
    .sample_data        (sample_data),
    .sample_valid       (sample_valid),
    .cfg_run            (cfg_run),
    .cfg_capture        (cfg_capture),
    .cfg_tone_threshold (TONE_THRESHOLD),
    .cfg_kp_shift       (4'd4),
    .cfg_ki_shift       (4'd8),
    .cfg_lock_threshold (20'd4096),
    .bin_valid          (bin_valid),
    .bin_index          (bin_index),
    .bin_power          (bin_power),
    .bin_tone_re        (bin_tone_re),
    .bin_tone_im        (bin_tone_im),
    .tone_valid         (tone_valid),
    .tone_phase         (tone_phase),
    .tone_present       (tone_present),
    .error_valid        (1'b0),
    .error_phase        (20'd0),
    .interp_valid       (interp_valid),
    .interp_phase       (interp_phase),
    .state_saved        (state_saved),
    .state_locked       (state_locked),
    .state_load         (1'b0),
    .state_load_value   (64'd0),
    .state_idle         (state_idle),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out)
  );

  // EXPECTED RESULTS
  // Each case holds a block for each lane, with its bins and tone for a
  // capture that starts on the first sample.
  logic [7:0] samples [128];
  logic [47:0] bin_words [BINS];
  logic [23:0] tone [2];
  int errors = 0;

  function automatic void require_file(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "lane-spectrum: cannot open %s", path);
    $fclose(file);
  endfunction

  task automatic load_case(string root, string name, int lane);
    string prefix;
    prefix = $sformatf("%s/%s/lane%0d", root, name, lane);
    foreach (samples[index]) samples[index] = 'x;
    foreach (bin_words[index]) bin_words[index] = 'x;
    foreach (tone[index]) tone[index] = 'x;
    require_file({prefix, "_samples.hex"});
    require_file({prefix, "_bins.hex"});
    require_file({prefix, "_tone.hex"});
    $readmemh({prefix, "_samples.hex"}, samples);
    $readmemh({prefix, "_bins.hex"}, bin_words);
    $readmemh({prefix, "_tone.hex"}, tone);
    foreach (samples[index]) if ($isunknown(samples[index])) $fatal(1, "lane-spectrum: %s_samples.hex is short", prefix);
    foreach (bin_words[index]) if ($isunknown(bin_words[index])) $fatal(1, "lane-spectrum: %s_bins.hex is short", prefix);
    foreach (tone[index]) if ($isunknown(tone[index])) $fatal(1, "lane-spectrum: %s_tone.hex is short", prefix);
  endtask

  // STIMULUS
  // The capture is armed first and the block's eight words follow as the only
  // valid words, so the block starts on its first sample whatever the arm's
  // latency.
  task automatic send_block();
    @(negedge clk_half);
    cfg_capture = 1'b1;
    @(negedge clk_half);
    cfg_capture = 1'b0;
    repeat (8) @(negedge clk_core);
    for (int word = 0; word < 8; word++) begin
      for (int sample = 0; sample < 16; sample++) sample_data[8*sample +: 8] = samples[16*word + sample];
      sample_valid = 1'b1;
      @(negedge clk_core);
    end
    sample_valid = 1'b0;
    sample_data = '0;
  endtask

  // CHECKS
  // Bins leave in index order, one a clk_half cycle, or one every second
  // cycle with a single butterfly unit.
  task automatic check_block(string name, int lane);
    int spacing = (BUTTERFLIES == 1) ? 2 : 1;
    int count = 0;
    int waited = 0;
    int last_bin_cycle = 0;
    logic [47:0] expected;

    while (count < BINS && waited < BLOCK_TIMEOUT) begin
      @(posedge clk_half);
      waited++;
      if (bin_valid) begin
        if (bin_index !== 6'(count)) begin
          $error("lane-spectrum: %s lane %0d gave bin %0d where bin %0d was due", name, lane, bin_index, count);
          errors++;
        end
        if (count > 0 && waited - last_bin_cycle != spacing) begin
          $error("lane-spectrum: %s lane %0d bin %0d came %0d clk_half cycles after the one before, not %0d",
                 name, lane, count, waited - last_bin_cycle, spacing);
          errors++;
        end
        last_bin_cycle = waited;
        expected = bin_words[bin_index];
        if ({bin_power, bin_tone_re, bin_tone_im} !== expected) begin
          $error("lane-spectrum: %s lane %0d bin %0d is %h %h %h, expected %h %h %h", name, lane,
                 bin_index, bin_power, bin_tone_re, bin_tone_im,
                 expected[47:32], expected[31:16], expected[15:0]);
          errors++;
        end
        count++;
      end
    end
    if (count < BINS) begin
      $error("lane-spectrum: %s lane %0d gave %0d of %0d bins in %0d clk_half cycles", name, lane,
             count, BINS, BLOCK_TIMEOUT);
      errors++;
    end

    waited = 0;
    while (!tone_valid && waited < BLOCK_TIMEOUT) begin
      @(posedge clk_quarter);
      waited++;
    end
    if (!tone_valid) begin
      $error("lane-spectrum: %s lane %0d gave no tone", name, lane);
      errors++;
    end else if (tone_phase !== tone[0][15:0] || tone_present !== (tone[1] >= 24'(TONE_THRESHOLD))) begin
      $error("lane-spectrum: %s lane %0d tone is %h present %0d, expected %h present %0d", name, lane,
             tone_phase, tone_present, tone[0][15:0], tone[1] >= 24'(TONE_THRESHOLD));
      errors++;
    end
    @(posedge clk_quarter);
  endtask

  // RUN
  initial begin
    string root;
    int blocks;

    if (!$value$plusargs("cases=%s", root)) $fatal(1, "lane-spectrum: no +cases=FOLDER");

    blocks = 0;
    repeat (RESET_CYCLES) @(posedge clk_quarter);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    rst_quarter_n = 1'b1;
    cfg_run = 1'b1;
    repeat (4) @(posedge clk_quarter);

    foreach (CASES[index]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        load_case(root, CASES[index], lane);
        fork
          send_block();
          check_block(CASES[index], lane);
        join
        blocks++;
      end
    end

    if (errors == 0) begin
      $display("lane-spectrum: PASS, BUTTERFLIES=%0d, %0d blocks, %0d bins and %0d tones as the model gives",
               BUTTERFLIES, blocks, BINS * blocks, blocks);
    end else begin
      $display("lane-spectrum: FAIL, BUTTERFLIES=%0d, %0d mismatches in %0d blocks", BUTTERFLIES, errors, blocks);
      $fatal(1, "lane-spectrum: FAIL");
    end
    $finish;
  end

endmodule
