  // DIVIDED CLOCK EDGES
  // The bench works on clk_core falling edges. After an edge at which
  // divider_phase is 1 or 3, the next rising edge is a clk_half edge (3 also
  // a clk_quarter edge), so outputs are sampled at that falling edge and
  // inputs are driven at the falling edge after the divided edge.

  function automatic bit phase_is(logic [1:0] value);
    return divider_phase === value;
  endfunction

  task automatic wait_sample();
    do @(negedge clk_core); while (!(phase_is(2'd1) || phase_is(2'd3)));
  endtask

  task automatic wait_drive();
    do @(negedge clk_core); while (!(phase_is(2'd0) || phase_is(2'd2)));
  endtask

  task automatic wait_quarter_sample();
    do @(negedge clk_core); while (!phase_is(2'd3));
  endtask

  task automatic wait_half_cycles(int count);
    repeat (count) wait_sample();
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // EDGE COUNTERS
  int half_count = 0;                    // clk_half edges since the first joint reset
  int quarter_count = 0;
  bit phase_known = 1'b0;                // set once a joint reset has loaded the counter
  bit joint_reset_window = 1'b0;
  logic [1:0] phase_previous = 2'd0;
  int phase_breaks = 0;

  always @(negedge clk_core) begin
    if (phase_known) begin
      if (phase_is(2'd1) || phase_is(2'd3)) half_count++;
      if (phase_is(2'd3)) quarter_count++;
      if ($isunknown(divider_phase)) begin
        error("divider_phase is unknown after the joint reset");
      end else if (!joint_reset_window && divider_phase != phase_previous + 2'd1) begin
        phase_breaks++;
        error($sformatf("divider_phase went from %0d to %0d", phase_previous, divider_phase));
      end
    end
    phase_previous <= divider_phase;
  end

  // RESETS
  // Each reset is driven low at an offset inside a clk_core cycle, held for
  // a whole number of cycles and released at another offset.
  bit datapath_reset = 1'b0;             // the bench holds rst_n low
  bit port_reset = 1'b0;                 // the bench holds s_axi_aresetn low
  int datapath_reset_half = -1000;       // half_count at the last rst_n edges
  int datapath_release_half = -1000;
  int port_release_half = -1000;
  int port_reset_half = -1000;
  real port_change_time = 0.0;           // time of the last s_axi_aresetn edge
  localparam int RESET_CYCLES = 32;      // minimum length from the plan

  task automatic reset_assert(bit datapath, bit port);
    @(posedge clk_core);
    #(period_ns * real'(random_below(1000)) / 1000.0);
    if (datapath && port) joint_reset_window = 1'b1;
    if (datapath) begin
      rst_n = 1'b0;
      datapath_reset = 1'b1;
      datapath_reset_half = half_count;
      scoreboard_reset();
    end
    if (port) begin
      s_axi_aresetn = 1'b0;
      port_change_time = $realtime;
      port_reset = 1'b1;
      port_reset_half = half_count;
      configuration_reset();
    end
  endtask

  // Releases after the given number of clk_core rising edges.
  task automatic reset_release(bit datapath, bit port, int cycles);
    repeat (cycles) @(posedge clk_core);
    #(period_ns * real'(random_below(1000)) / 1000.0);
    if (datapath) begin
      rst_n = 1'b1;
      datapath_reset = 1'b0;
      datapath_release_half = half_count;
    end
    if (port) begin
      s_axi_aresetn = 1'b1;
      port_change_time = $realtime;
      port_reset = 1'b0;
      port_release_half = half_count;
    end
    if (datapath && port) begin
      repeat (4) @(posedge clk_core);
      joint_reset_window = 1'b0;
    end
  endtask

  task automatic pulse_resets(bit datapath, bit port);
    reset_assert(datapath, port);
    reset_release(datapath, port, RESET_CYCLES);
  endtask

  // The first joint reset starts from an unknown counter, so it waits on
  // clk_core alone and then checks that divider_phase counts.
  // The resets fall just after time 0 and before the first clk_core edge, so
  // the synchronizers assert on a real edge whatever state the design starts in.
  task automatic initial_reset();
    #(period_ns * 0.05);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    port_reset = 1'b1;
    datapath_reset = 1'b1;
    joint_reset_window = 1'b1;
    repeat (RESET_CYCLES + 8) @(posedge clk_core);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    port_change_time = $realtime;
    port_reset = 1'b0;
    datapath_reset = 1'b0;
    repeat (2) @(posedge clk_core);
    phase_known = 1'b1;
    repeat (4) @(posedge clk_core);
    joint_reset_window = 1'b0;
    scoreboard_reset();
    configuration_reset();
    wait_half_cycles(8);
  endtask
