// Self-checking top-level testbench of the skew tracker.
`timescale 1ns / 1ps

module skew_tracker_tb;

  // DESIGN PORTS
  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic s_axi_aresetn = 1'b1;
  logic [1023:0] sample_data = '0;
  logic [7:0] sample_valid = '0;
  wire [511:0] tapset_taps;
  wire [63:0] tapset_delay;
  wire [7:0] tapset_valid;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;
  wire [1:0] divider_phase;

  skew_tracker dut (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .sample_data   (sample_data),
    .sample_valid  (sample_valid),
    .tapset_taps   (tapset_taps),
    .tapset_delay  (tapset_delay),
    .tapset_valid  (tapset_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .divider_phase (divider_phase)
  );

  // RUN SETTINGS
  real period_ns = 0.6757;
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned random_state = 32'h2545_F491;
  int errors = 0;
  localparam int ERROR_LIMIT = 20;

  // Loop bounds are variables so that the simulator's compiler keeps the
  // loops rolled, because the scoreboard is inlined at many call sites.
  int carrier_count = 2;
  int slot_count = 4;
  int writable_count = 7;
  int lane_count = 8;
  int subset_count = 16;
  int bins_per_block = 64;
  int samples_per_block = 128;
  int entries_per_table = 256;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial forever #2.5 scan_clk = ~scan_clk;

  // REPORTING
  function automatic void error(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("note at %0.3f ns: %s", $realtime, message);
  endfunction

  // One generator for every process, so that +seed alone fixes a run.
  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (limit <= 1) ? 0 : int'(random_state % limit);
  endfunction

  `include "tb/skew_tracker_tb_clocking.svh"
  `include "tb/skew_tracker_tb_axi.svh"
  `include "tb/skew_tracker_tb_scoreboard.svh"
  `include "tb/skew_tracker_tb_tests.svh"

  // MAIN SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h1;
    void'($urandom(seed));
    $display("bench: test %s, seed %0d, clk_core period %0.4f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":  test_workload();
      "registers": test_registers();
      "spectrum":  test_spectrum();
      "loop":      test_loop();
      "dropout":   test_dropout();
      "stop":      test_stop();
      "resets":    test_resets();
      "tapset":    test_tapset();
      "limits":    test_limits();
      "read_stream": test_read_stream();
      "sram_edges":  test_sram_edges();
      default:     error($sformatf("unknown test %s", test_name));
    endcase

    finish_checks();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  // The limit counts clk_core cycles, so it scales with +period_ns.
  int watchdog_cycles = 150000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #1;
    #(period_ns * watchdog_cycles);
    $display("ERROR at %0.3f ns: watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
