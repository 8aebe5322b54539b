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
  int half_count = 0;                    // clk_half edges since the first load of the counter
  int quarter_count = 0;
  bit phase_known = 1'b0;                // set at the first load, after the first joint reset
  logic [1:0] phase_previous = 2'd0;
  int phase_breaks = 0;
  int phase_loads = 0;

  // JOINT RESET MODEL
  // Each reset passes two synchronizer stages on clk_core, the joint reset
  // is registered once more and its fall loads the counter on the next edge.
  // After the fourth clk_core edge that follows the release ending a joint
  // reset, divider_phase must therefore be 0, and in every other cycle it
  // steps by one, through the resets too.
  logic [1:0] datapath_stages = 2'b11;
  logic [1:0] port_stages = 2'b11;
  bit joint_model = 1'b0;
  bit joint_model_seen = 1'b0;
  bit load_due = 1'b0;                   // the last clk_core edge loaded the counter

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) datapath_stages <= 2'b00;
    else datapath_stages <= {datapath_stages[0], 1'b1};
  end

  always @(posedge clk_core or negedge s_axi_aresetn) begin
    if (!s_axi_aresetn) port_stages <= 2'b00;
    else port_stages <= {port_stages[0], 1'b1};
  end

  always @(posedge clk_core) begin
    joint_model <= !datapath_stages[1] && !port_stages[1];
    joint_model_seen <= joint_model;
    load_due <= joint_model_seen && !joint_model;
  end

  always @(negedge clk_core) begin
    if (load_due && !phase_known) begin
      phase_known = 1'b1;
      phase_previous = 2'd3;
    end
    if (phase_known) begin
      if (phase_is(2'd1) || phase_is(2'd3)) half_count++;
      if (phase_is(2'd3)) quarter_count++;
      if ($isunknown(divider_phase)) begin
        error("divider_phase is unknown after the joint reset");
      end else if (load_due) begin
        phase_loads++;
        if (divider_phase != 2'd0) begin
          phase_breaks++;
          error($sformatf("divider_phase is %0d four clk_core edges after a joint reset ended, expected 0", divider_phase));
        end
      end else if (divider_phase != phase_previous + 2'd1) begin
        phase_breaks++;
        error($sformatf("divider_phase went from %0d to %0d", phase_previous, divider_phase));
      end
    end
    phase_previous = divider_phase;
  end

  // DIVIDED EDGE SPACING
  // Edges are told from divider_phase by the table of the specification,
  // and none may come early, in reset or out of it.
  bit spacing_on = 1'b0;                 // set when the first reset is driven
  int core_cycle = 0;
  int half_edge_cycle = -1;
  int quarter_edge_cycle = -1;

  always @(negedge clk_core) begin
    core_cycle++;
    if (spacing_on && !$isunknown(divider_phase)) begin
      if (divider_phase[0]) begin
        if (half_edge_cycle >= 0 && core_cycle - half_edge_cycle < 2) begin
          error($sformatf("clk_half edge %0d clk_core period after the one before", core_cycle - half_edge_cycle));
        end
        half_edge_cycle = core_cycle;
      end
      if (divider_phase == 2'd3) begin
        if (quarter_edge_cycle >= 0 && core_cycle - quarter_edge_cycle < 4) begin
          error($sformatf("clk_quarter edge %0d clk_core periods after the one before", core_cycle - quarter_edge_cycle));
        end
        quarter_edge_cycle = core_cycle;
      end
    end
  end

  // RESETS
  // Each reset is driven low at an offset inside a clk_core cycle, held for
  // a whole number of cycles and released at a later offset, so it lasts at
  // least that many periods. No offset is 0, because an input that changes
  // on the clock edge itself races the synchronizers.
  bit datapath_reset = 1'b0;             // the bench holds rst_n low
  bit port_reset = 1'b0;                 // the bench holds s_axi_aresetn low
  int datapath_reset_half = -1000;       // half_count at the last rst_n edges
  int datapath_release_half = -1000;
  int port_release_half = -1000;
  int port_reset_half = -1000;
  real port_change_time = 0.0;           // time of the last s_axi_aresetn edge
  real datapath_change_time = 0.0;       // time of the last rst_n edge
  real datapath_assert_time = -1.0;
  real datapath_live_time = 0.0;         // second clk_half edge after the last rst_n release
  int reset_offset = 0;                  // thousandths of a period, of the last assertion
  localparam int RESET_CYCLES = 32;      // minimum length from the plan

  task automatic drive_resets(bit datapath, bit port);
    if (datapath) begin
      rst_n = 1'b0;
      datapath_change_time = $realtime;
      datapath_assert_time = $realtime;
      datapath_live_time = 1.0e12;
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

  task automatic reset_assert(bit datapath, bit port);
    @(posedge clk_core);
    reset_offset = 1 + random_below(998);
    #(period_ns * real'(reset_offset) / 1000.0);
    drive_resets(datapath, port);
  endtask

  // Asserts in the clk_core cycle in which divider_phase is the given value.
  task automatic reset_assert_in_phase(bit datapath, bit port, logic [1:0] phase);
    reset_offset = 1 + random_below(998);
    do begin
      @(posedge clk_core);
      #(period_ns * real'(reset_offset) / 1000.0);
    end while (divider_phase !== phase);
    drive_resets(datapath, port);
  endtask

  // Releases after the given number of clk_core rising edges.
  task automatic reset_release(bit datapath, bit port, int cycles);
    int release_offset;
    repeat (cycles) @(posedge clk_core);
    release_offset = reset_offset + random_below(1000 - reset_offset);
    #(period_ns * real'(release_offset) / 1000.0);
    if (datapath) begin
      rst_n = 1'b1;
      datapath_change_time = $realtime;
      datapath_live_time = 1.0e12;
      release_edges = 0;
      datapath_reset = 1'b0;
      datapath_release_half = half_count;
    end
    if (port) begin
      s_axi_aresetn = 1'b1;
      port_change_time = $realtime;
      port_reset = 1'b0;
      port_release_half = half_count;
    end
  endtask

  task automatic pulse_resets(bit datapath, bit port);
    reset_assert(datapath, port);
    reset_release(datapath, port, RESET_CYCLES);
  endtask

  // The first joint reset starts from an unknown counter, so it waits on
  // clk_core alone and then on the counter's load at its end.
  // The resets fall just after time 0 and before the first clk_core edge, so
  // the synchronizers assert on a real edge whatever state the design starts in.
  task automatic initial_reset();
    #(period_ns * 0.05);
    $display("bench: divider_phase %0d before the first reset", divider_phase);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    port_reset = 1'b1;
    datapath_reset = 1'b1;
    spacing_on = 1'b1;
    repeat (RESET_CYCLES + 8) @(posedge clk_core);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    port_change_time = $realtime;
    datapath_change_time = $realtime;
    port_reset = 1'b0;
    datapath_reset = 1'b0;
    repeat (6) @(posedge clk_core);
    if (!phase_known) error("divider_phase was not loaded after the first joint reset");
    scoreboard_reset();
    configuration_reset();
    wait_half_cycles(8);
  endtask

  // DATAPATH ACCESS RULE
  // The release of rst_n reaches clk_half at the second clk_half edge after
  // it. An access taken after the assertion and answered before that edge
  // must be refused, and one taken at or after that edge must be served.
  int release_edges = 2;
  real announced_edge_time = 0.0;
  real counted_edge_time = 0.0;

  always @(negedge clk_core) begin
    if (announced_edge_time > counted_edge_time && announced_edge_time <= $realtime) begin
      counted_edge_time = announced_edge_time;
      if (rst_n && release_edges < 2 && announced_edge_time > datapath_change_time) begin
        release_edges++;
        if (release_edges == 2) datapath_live_time = announced_edge_time;
      end
    end
    if (phase_known && (phase_is(2'd1) || phase_is(2'd3))) announced_edge_time = $realtime + period_ns / 2.0;
  end

  // 1 when the access must be refused, 2 when it must be served, 0 when either is allowed.
  function automatic int datapath_answer(real accept_time, real response_time);
    if (accept_time > datapath_assert_time && response_time < datapath_live_time) return 1;
    if (accept_time >= datapath_live_time && datapath_assert_time < datapath_live_time) return 2;
    return 0;
  endfunction
