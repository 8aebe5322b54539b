// Scan shift check of a routed netlist, every chain against its listed length.
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 32;
`else
  localparam int CHAINS = 4;
`endif
  localparam real SCAN_HALF_PERIOD = 2.5;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 300;       // compared bits beyond the longest chain
  localparam int SEARCH = 64;              // delays tried around a failing length

  // TEST PINS
  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(SCAN_HALF_PERIOD) scan_clk = ~scan_clk;

  // DESIGN
  // Functional inputs are held at 0 and the resets released, as a tester
  // holds them during shift.
`ifdef SCAN_TOP
  wire [511:0] tapset_taps;
  wire [63:0] tapset_delay;
  wire [7:0] tapset_valid;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire [1:0] divider_phase;

  skew_tracker dut (
    .clk_core      (1'b0),
    .scan_clk      (scan_clk),
    .rst_n         (1'b1),
    .s_axi_aresetn (1'b1),
    .sample_data   (1024'd0),
    .sample_valid  (8'd0),
    .tapset_taps   (tapset_taps),
    .tapset_delay  (tapset_delay),
    .tapset_valid  (tapset_valid),
    .s_axi_awaddr  (16'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .divider_phase (divider_phase)
  );
`else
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

  // The lane's three clock ports all carry scan_clk in shift.
  skew_lane dut (
    .clk_core           (scan_clk),
    .clk_half           (scan_clk),
    .clk_quarter        (scan_clk),
    .rst_core_n         (1'b1),
    .rst_half_n         (1'b1),
    .rst_quarter_n      (1'b1),
    .sample_data        (128'd0),
    .sample_valid       (1'b0),
    .cfg_run            (1'b0),
    .cfg_capture        (1'b0),
    .cfg_tone_threshold (16'd0),
    .cfg_kp_shift       (4'd0),
    .cfg_ki_shift       (4'd0),
    .cfg_lock_threshold (20'd0),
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
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`endif

  // CHAIN LIST
  // One line a chain, "chain INDEX LENGTH CLOCK", as the stitching step
  // writes it. Every chain of the netlist must be listed exactly once.
  int length [CHAINS];
  int longest = 0;
  int failures = 0;

  task automatic read_chains(string path);
    int file;
    int fields;
    int index;
    int chain_length;
    string label;
    string clock_name;
    string line;
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = -1;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN-SHIFT FAIL: cannot open chain list %s", path);
    while ($fgets(line, file)) begin
      fields = $sscanf(line, "%s %d %d %s", label, index, chain_length, clock_name);
      if (fields < 3 || label != "chain") continue;
      if (index < 0 || index >= CHAINS) begin
        $fatal(1, "SCAN-SHIFT FAIL: chain %0d is outside the netlist's %0d chains", index, CHAINS);
      end
      if (length[index] != -1) $fatal(1, "SCAN-SHIFT FAIL: chain %0d is listed twice", index);
      if (chain_length < 1 || chain_length > MAX_LENGTH) begin
        $fatal(1, "SCAN-SHIFT FAIL: chain %0d has length %0d", index, chain_length);
      end
      length[index] = chain_length;
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == -1) $fatal(1, "SCAN-SHIFT FAIL: chain %0d is not in %s", chain, path);
      if (length[chain] > longest) longest = length[chain];
    end
  endtask

  // SHIFT
  // Bit t of a chain enters at rising edge t. Every scan flop of the kit
  // has only an inverting output, so after edge t the chain end shows bit
  // t - length + 1, inverted when the length is odd. Lockup latches do not
  // invert and add no cycle.
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] observed [];

  function automatic int mismatches(int chain, int delay, bit inverted, int first, int last);
    int count = 0;
    for (int edge_index = first; edge_index <= last; edge_index++) begin
      if (edge_index - delay + 1 < 1) continue;
      if (observed[edge_index][chain] !== (pattern[edge_index - delay + 1][chain] ^ inverted)) count++;
    end
    return count;
  endfunction

  initial begin
    string path;
    int cycles;
    int errors;
    bit inverted;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN-SHIFT FAIL: no +chains=FILE given");
    read_chains(path);
    cycles = longest + EXTRA_CYCLES;
    pattern = new[cycles + 1];
    observed = new[cycles + 1];

    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) pattern[edge_index][chain] = $urandom_range(1);
      scan_in = pattern[edge_index];
      @(posedge scan_clk);
      @(negedge scan_clk);
      #1;
      observed[edge_index] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      inverted = length[chain] % 2;
      errors = mismatches(chain, length[chain], inverted, length[chain], cycles);
      if (errors == 0) continue;
      failures++;
      $display("chain %0d: %0d of %0d bits differ at length %0d (%s)", chain, errors,
               cycles - length[chain] + 1, length[chain], inverted ? "inverted" : "true");
      for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (delay >= 1 && mismatches(chain, delay, polarity, length[chain] + SEARCH, cycles) == 0) begin
            $display("chain %0d: the output matches a length of %0d (%s)", chain, delay,
                     polarity ? "inverted" : "true");
          end
        end
      end
    end

    $display("scan-shift: %0d chains, longest %0d, %0d shift cycles, %0d chains failing",
             CHAINS, longest, cycles, failures);
    if (failures != 0) $fatal(1, "SCAN-SHIFT FAIL");
    $display("SCAN-SHIFT PASS");
    $finish;
  end

endmodule
