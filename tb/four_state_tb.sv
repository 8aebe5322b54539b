// Four-state check that no control output of the top is unknown after a joint reset.
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_HALF_PERIOD = 0.338;
  localparam int RESET_CYCLES = 32;        // minimum joint reset length
  localparam int IDLE_CYCLES = 400;
  localparam int RUN_CYCLES = 4000;
  localparam int TRANSFER_TIMEOUT = 200;   // clk_half cycles
  localparam logic [15:0] LANE_RUN = 16'h0004;

  // DESIGN PORTS
  // Every input but the clocks and the static test pins starts unknown.
  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'bx;
  logic s_axi_aresetn = 1'bx;
  logic [1023:0] sample_data = 'x;
  logic [7:0] sample_valid = 'x;
  wire [511:0] tapset_taps;
  wire [63:0] tapset_delay;
  wire [7:0] tapset_valid;
  logic [15:0] s_axi_awaddr = 'x;
  logic s_axi_awvalid = 1'bx;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic s_axi_wvalid = 1'bx;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'bx;
  logic [15:0] s_axi_araddr = 'x;
  logic s_axi_arvalid = 1'bx;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'bx;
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

  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;

  // CONTROL OUTPUT CHECK
  // Outputs change just after a rising edge, so they are sampled at the
  // falling edge that follows it.
  bit checking = 1'b0;
  int checked_edges = 0;
  int unknown_count = 0;

  task automatic check_known(string name, logic [31:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (unknown_count < 20) begin
          $display("%t unknown control output %s[%0d] = %b", $realtime, name, bit_index, value[bit_index]);
        end
        unknown_count++;
        return;
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      checked_edges++;
      check_known("tapset_valid", tapset_valid, 8);
      check_known("s_axi_awready", s_axi_awready, 1);
      check_known("s_axi_wready", s_axi_wready, 1);
      check_known("s_axi_bvalid", s_axi_bvalid, 1);
      check_known("s_axi_bresp", s_axi_bresp, 2);
      check_known("s_axi_arready", s_axi_arready, 1);
      check_known("s_axi_rvalid", s_axi_rvalid, 1);
      check_known("s_axi_rresp", s_axi_rresp, 2);
      check_known("divider_phase", divider_phase, 2);
      check_known("scan_out[15:0]", scan_out[15:0], 16);
      check_known("scan_out[31:16]", scan_out[31:16], 16);
    end
  end

  // DIVIDED CLOCK EDGES
  // After a falling edge at which divider_phase is 1 or 3 the next rising
  // edge is a clk_half edge. Inputs are driven at the falling edge after it.
  // An unknown divider_phase never shows an edge, so the wait is bounded.
  task automatic wait_phase(bit drive);
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(negedge clk_core);
      if (drive && (divider_phase === 2'd0 || divider_phase === 2'd2)) return;
      if (!drive && (divider_phase === 2'd1 || divider_phase === 2'd3)) return;
    end
    $fatal(1, "FOUR-STATE FAIL: divider_phase shows no clk_half edge (%b)", divider_phase);
  endtask

  task automatic wait_sample();
    wait_phase(1'b0);
  endtask

  task automatic wait_drive();
    wait_phase(1'b1);
  endtask

  // SAMPLES
  bit samples_on = 1'b0;

  always @(negedge clk_core) begin
    if (samples_on) begin
      for (int word = 0; word < 32; word++) sample_data[32 * word +: 32] = $urandom;
      sample_valid = 8'hFF;
    end
  end

  // AXI4-LITE MASTER
  task automatic axi_write(logic [15:0] address, logic [31:0] data, output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_done = 1'b0;
    response = 2'bxx;
    wait_drive();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    for (int cycle = 0; cycle < TRANSFER_TIMEOUT && !response_done; cycle++) begin
      wait_sample();
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1'b1;
      if (s_axi_bvalid === 1'b1) begin
        response = s_axi_bresp;
        response_done = 1'b1;
      end
      wait_drive();
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
    end
    s_axi_bready = 1'b0;
    if (!response_done) $error("write of 0x%04h got no response", address);
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done = 1'b0;
    bit response_done = 1'b0;
    data = 'x;
    response = 2'bxx;
    wait_drive();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    for (int cycle = 0; cycle < TRANSFER_TIMEOUT && !response_done; cycle++) begin
      wait_sample();
      if (s_axi_arvalid && s_axi_arready === 1'b1) address_done = 1'b1;
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        response_done = 1'b1;
      end
      wait_drive();
      if (address_done) s_axi_arvalid = 1'b0;
    end
    s_axi_rready = 1'b0;
    if (!response_done) $error("read of 0x%04h got no response", address);
  endtask

  // SEQUENCE
  // +skip_reset leaves both resets released from the unknown start, which
  // must fail the check.
  initial begin
    logic [1:0] response;
    logic [31:0] value;
    bit skip_reset;
    skip_reset = $test$plusargs("skip_reset");

    repeat (4) @(negedge clk_core);
    if (!skip_reset) begin
      rst_n = 1'b0;
      s_axi_aresetn = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_araddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    sample_data = '0;
    sample_valid = '0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.1;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    // The phase counter, and so divider_phase, is unknown until its load at
    // the fourth clk_core edge after a joint reset is released.
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    checking = 1'b1;

    // Lanes stopped, register port idle
    repeat (IDLE_CYCLES) @(negedge clk_core);

    // Every lane running
    axi_write(LANE_RUN, 32'h0000_00FF, response);
    if (response !== 2'd0) $error("LANE_RUN write answered %b", response);
    axi_read(LANE_RUN, value, response);
    if (response !== 2'd0 || value[7:0] !== 8'hFF) begin
      $error("LANE_RUN read back 0x%08h with response %b", value, response);
    end
    samples_on = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk_core);

    $display("four-state: %0d clk_core edges checked, %0d unknown control outputs",
             checked_edges, unknown_count);
    if (unknown_count != 0 || checked_edges == 0) begin
      $error("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
