  // COMMON STEPS
  task automatic start_run(string case_name, bit with_prewrite);
    load_all(case_name);
    initial_reset();
    scoreboard_on = 1'b1;
    if (with_prewrite) begin
      prewrite_on = 1'b1;
      fork
        prewriter();
      join_none
    end
  endtask

  task automatic wait_prewrites();
    int waited;
    waited = 0;
    while (prewrite_queue.size() > 0 || write_busy) begin
      wait_half_cycles(2);
      if (++waited > 4000) begin
        error("tap-set writes did not finish");
        return;
      end
    end
  endtask

  task automatic run_lanes(logic [7:0] lanes);
    predict_first_round();
    wait_prewrites();
    register_write(LANE_RUN_ADDRESS, {24'h0, lanes});
  endtask

  task automatic stop_lane(int lane);
    register_write(LANE_RUN_ADDRESS, {24'h0, lane_run & ~(8'h01 << lane)});
    wait_idle(8'h01 << lane);
    wait_last_round(lane);
  endtask

  task automatic start_lane(int lane);
    register_write(LANE_RUN_ADDRESS, {24'h0, lane_run | (8'h01 << lane)});
  endtask

  // The four phases of a carrier sum to a constant while its errors sum to
  // zero. Truncation of each phase can take up to 3 off the sum.
  task automatic check_carrier_sums(string what);
    logic [31:0] data;
    logic [15:0] sum;
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      sum = 16'h0;
      for (int slot = 0; slot < slot_count; slot++) begin
        register_read(lane_interp_address(4 * carrier + slot), data);
        sum += data[15:0];
      end
      if (sum != 16'h0 && sum < 16'hFFFD) begin
        error($sformatf("%s: carrier %0d interpolator phases sum to 0x%04h", what, carrier, sum));
      end
    end
  endtask

  // Reads bins of a lane's frozen bank and compares them with a number of
  // blocks of its case. LANE_BANK before and after tells whether a swap
  // came in between, in which case the comparison is skipped.
  int accumulator_wait = 0;

  task automatic check_bank(int lane, int blocks, int bin_count, bit both_halves);
    logic [31:0] bank_before;
    logic [31:0] bank_after;
    logic [31:0] data [64][2];
    logic [63:0] expected;
    int bin;
    int order [64];
    register_read(lane_bank_address(lane), bank_before);
    for (int index = 0; index < bins_per_block; index++) order[index] = index;
    for (int index = 0; index < bins_per_block; index++) begin
      int other;
      int swap;
      other = index + random_below(64 - index);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    for (int index = 0; index < bin_count; index++) begin
      bin = order[index];
      for (int half = 1; half >= 0; half--) begin
        if (half == 0 && !both_halves) continue;
        register_read(accumulator_address(lane, bin, half), data[bin][half]);
        if (read_wait > accumulator_wait) accumulator_wait = read_wait;
      end
    end
    register_read(lane_bank_address(lane), bank_after);
    if (bank_after[15:8] != bank_before[15:8]) begin
      note($sformatf("lane %0d: bank swapped during the reads, not compared", lane));
      return;
    end
    // every block of the bank started on the same word, one of the eight
    for (int word = 0; word < lane_count; word++) begin
      bit matched;
      matched = 1'b1;
      for (int index = 0; index < bin_count; index++) begin
        bin = order[index];
        expected = accumulated_word(lane, word, bin, blocks);
        if (data[bin][1] !== expected[63:32] || both_halves && data[bin][0] !== expected[31:0]) matched = 1'b0;
      end
      if (matched) return;
    end
    for (int index = 0; index < bin_count; index++) begin
      bin = order[index];
      expected = accumulated_word(lane, lane_word[lane], bin, blocks);
      if (data[bin][1] !== expected[63:32] || both_halves && data[bin][0] !== expected[31:0]) begin
        error($sformatf("lane %0d bin %0d: frozen bank holds 0x%08h_%08h, expected 0x%016h (%0d blocks from word %0d)",
                        lane, bin, data[bin][1], both_halves ? data[bin][0] : 32'h0, expected, blocks,
                        lane_word[lane]));
      end
    end
  endtask

  task automatic wait_swaps(int lane, int swaps);
    logic [31:0] data;
    for (int poll = 0; poll < 400; poll++) begin
      register_read(lane_bank_address(lane), data);
      if (data[15:8] >= swaps) return;
      wait_half_cycles(30);
    end
    error($sformatf("lane %0d: bank swap %0d did not come", lane, swaps));
  endtask

  // WORKLOAD
  localparam int MEASURE_ROUNDS = 6;

  task automatic test_workload();
    real measure_start;
    real measure_end;
    real idle_start;
    real idle_end;
    int updates_before;
    int updates_after;
    logic [31:0] data;
    logic [31:0] interp_before [8];

    start_run("skew", 1'b1);
    run_lanes(8'hFF);
    wait_rounds(0, 1);

    // measurement window at full load
    measure_start = $realtime;
    measuring = 1'b1;
    for (int round = 0; round < MEASURE_ROUNDS; round++) begin
      wait_rounds(0, 1);
      if (round % 2 == 0) check_lane_registers(8'hFF);
    end
    wait_half_cycles(8);
    measuring = 1'b0;
    measure_end = $realtime;

    // idle window with the register port live
    register_write(LANE_RUN_ADDRESS, 32'h0);
    wait_idle(8'hFF);
    wait_half_cycles(20);
    for (int lane = 0; lane < lane_count; lane++) register_read(lane_interp_address(lane), interp_before[lane]);
    updates_before = 0;
    for (int lane = 0; lane < lane_count; lane++) updates_before += updates_seen[lane] + reloads_seen[lane];
    idle_start = $realtime;
    for (int poll = 0; poll < subset_count; poll++) begin
      read_expect(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, OKAY, "idle window");
      read_expect(LANE_STATUS_ADDRESS, 32'h0000_00FF, 32'h0000_00FF, OKAY, "idle window");
      read_expect(lane_interp_address(poll % 8), interp_before[poll % 8], 32'h0000_FFFF, OKAY,
                  "loop holding in the idle window");
      wait_half_cycles(40);
    end
    idle_end = $realtime;
    updates_after = 0;
    for (int lane = 0; lane < lane_count; lane++) updates_after += updates_seen[lane] + reloads_seen[lane];
    if (updates_after != updates_before) error("tap-set updates in the idle window");
    if (longest_interval == 0) error("no block interval was measured");

    $display("FIGURE block_half_cycles %0d", longest_interval);
    $display("FIGURE measure_start_ns %0.3f", measure_start);
    $display("FIGURE measure_end_ns %0.3f", measure_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_aborted;
    bit read_aborted;
    logic [15:0] address;
    logic [3:0] strobe;
    logic [15:0] writable [7];
    logic [31:0] writable_mask [7];
    logic [15:0] unmapped [8];
    logic [63:0] word_before;

    initial_reset();
    writable = '{LANE_RUN_ADDRESS, BLOCK_PERIOD_ADDRESS, LOOP_GAIN_ADDRESS, TONE_THRESHOLD_ADDRESS,
                 LOCK_THRESHOLD_ADDRESS, BANK_BLOCKS_ADDRESS, RELOAD_DEPTH_ADDRESS};
    writable_mask = '{32'h0000_00FF, 32'h0000_FFFF, 32'h0000_0F0F, 32'h0000_FFFF,
                      32'h000F_FFFF, 32'h0000_00FF, 32'h0000_003F};
    unmapped = '{16'h0024, 16'h0030, 16'h00FC, 16'h0180, 16'h0FFC, 16'h5000, 16'h8000, 16'hFFFC};

    // reset values
    read_expect(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID");
    read_expect(16'h0003, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID with low address bits set");
    read_expect(LANE_RUN_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, "LANE_RUN reset");
    read_expect(LANE_STATUS_ADDRESS, 32'h0000_00FF, 32'hFFFF_FFFF, OKAY, "LANE_STATUS reset");
    read_expect(BLOCK_PERIOD_ADDRESS, 32'd200, 32'hFFFF_FFFF, OKAY, "BLOCK_PERIOD reset");
    read_expect(LOOP_GAIN_ADDRESS, 32'h0000_0A04, 32'hFFFF_FFFF, OKAY, "LOOP_GAIN reset");
    read_expect(TONE_THRESHOLD_ADDRESS, 32'd16, 32'hFFFF_FFFF, OKAY, "TONE_THRESHOLD reset");
    read_expect(LOCK_THRESHOLD_ADDRESS, 32'd3072, 32'hFFFF_FFFF, OKAY, "LOCK_THRESHOLD reset");
    read_expect(BANK_BLOCKS_ADDRESS, 32'd16, 32'hFFFF_FFFF, OKAY, "BANK_BLOCKS reset");
    read_expect(RELOAD_DEPTH_ADDRESS, 32'd0, 32'hFFFF_FFFF, OKAY, "RELOAD_DEPTH reset");
    for (int lane = 0; lane < lane_count; lane++) begin
      read_expect(lane_tone_address(lane), 32'h0, 32'hFFFF_FFFF, OKAY, "LANE_TONE reset");
      read_expect(lane_interp_address(lane), 32'h0, 32'hFFFF_FFFF, OKAY, "LANE_INTERP reset");
      read_expect(lane_bank_address(lane), 32'h0, 32'hFFFF_FFFF, OKAY, "LANE_BANK reset");
      read_expect(lane_states_address(lane), 32'h0, 32'hFFFF_FFFF, OKAY, "LANE_STATES reset");
    end

    // every writable bit, then zero with the clamps
    for (int index = 1; index < writable_count; index++) begin
      address = writable[index];
      register_write(address, 32'hFFFF_FFFF);
      read_expect(address, configuration_value(address), 32'hFFFF_FFFF, OKAY, "all ones written");
      if ((configuration_value(address) & ~writable_mask[index]) != 0) error("mirror mask");
      register_write(address, 32'h0);
      read_expect(address, configuration_value(address), 32'hFFFF_FFFF, OKAY, "zero written");
    end
    read_expect(BLOCK_PERIOD_ADDRESS, 32'd16, 32'hFFFF_FFFF, OKAY, "BLOCK_PERIOD 0 stored as 16");
    read_expect(BANK_BLOCKS_ADDRESS, 32'd1, 32'hFFFF_FFFF, OKAY, "BANK_BLOCKS 0 stored as 1");

    // clamps
    register_write(BLOCK_PERIOD_ADDRESS, 32'd15);
    read_expect(BLOCK_PERIOD_ADDRESS, 32'd16, 32'hFFFF_FFFF, OKAY, "BLOCK_PERIOD 15");
    register_write(BLOCK_PERIOD_ADDRESS, 32'd17);
    read_expect(BLOCK_PERIOD_ADDRESS, 32'd17, 32'hFFFF_FFFF, OKAY, "BLOCK_PERIOD 17");
    register_write(BANK_BLOCKS_ADDRESS, 32'd17);
    read_expect(BANK_BLOCKS_ADDRESS, 32'd17, 32'hFFFF_FFFF, OKAY, "BANK_BLOCKS 17");
    register_write(BANK_BLOCKS_ADDRESS, 32'd31);
    read_expect(BANK_BLOCKS_ADDRESS, 32'd31, 32'hFFFF_FFFF, OKAY, "BANK_BLOCKS 31");
    register_write(BANK_BLOCKS_ADDRESS, 32'd5);
    read_expect(BANK_BLOCKS_ADDRESS, 32'd5, 32'hFFFF_FFFF, OKAY, "BANK_BLOCKS 5");

    // byte strobes on random values
    for (int trial = 0; trial < 24; trial++) begin
      int index;
      index = 1 + random_below(6);
      address = writable[index];
      data = {16'(random_below(65536)), 16'(random_below(65536))};
      if (address == BLOCK_PERIOD_ADDRESS) data[31:16] = 16'h0;
      if (address == BANK_BLOCKS_ADDRESS) data[31:8] = 24'h0;
      strobe = 4'(random_below(16));
      write_expect(address, data, strobe, OKAY);
      configuration_written(address, data, strobe);
      read_expect(address, configuration_value(address), 32'hFFFF_FFFF, OKAY,
                  $sformatf("strobe %b on 0x%04h", strobe, address));
    end

    // LANE_RUN, stopped again at once
    register_write(LANE_RUN_ADDRESS, 32'h0000_00A5);
    read_expect(LANE_RUN_ADDRESS, 32'h0000_00A5, 32'hFFFF_FFFF, OKAY, "LANE_RUN");
    register_write(LANE_RUN_ADDRESS, 32'h0);
    read_expect(LANE_RUN_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, "LANE_RUN cleared");
    wait_idle(8'hFF);

    // read-only locations
    write_expect(ID_ADDRESS, 32'h1234_5678, 4'hF, SLVERR);
    read_expect(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID after a write");
    write_expect(LANE_STATUS_ADDRESS, 32'h0, 4'hF, SLVERR);
    for (int lane = 0; lane < lane_count; lane += 3) begin
      write_expect(lane_tone_address(lane), 32'hFFFF_FFFF, 4'hF, SLVERR);
      write_expect(lane_interp_address(lane), 32'hFFFF_FFFF, 4'hF, SLVERR);
      write_expect(lane_bank_address(lane), 32'hFFFF_FFFF, 4'hF, SLVERR);
      write_expect(lane_states_address(lane), 32'hFFFF_FFFF, 4'hF, SLVERR);
      read_expect(lane_interp_address(lane), 32'h0, 32'hFFFF_FFFF, OKAY, "LANE_INTERP after a write");
    end
    write_expect(accumulator_address(3, 9, 0), 32'h0, 4'hF, SLVERR);
    write_expect(state_address(6, 2, 1), 32'h0, 4'hF, SLVERR);

    // unmapped addresses
    foreach (unmapped[index]) begin
      read_expect(unmapped[index], 32'h0, 32'hFFFF_FFFF, SLVERR, "unmapped read");
      write_expect(unmapped[index], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      read_expect(lane_interp_address(lane), 32'h0, 32'hFFFF_FFFF, OKAY, "LANE_INTERP after unmapped writes");
    end

    // a partial tap-set write is refused and leaves the word
    tapset_write(1, 77, 64'h0123_4567_89AB_CDEF);
    write_expect(tapset_address(1, 77, 0), 32'hFFFF_FFFF, 4'h7, SLVERR);
    write_expect(tapset_address(1, 77, 1), 32'hFFFF_FFFF, 4'hE, SLVERR);
    read_expect(tapset_address(1, 77, 0), 32'h89AB_CDEF, 32'hFFFF_FFFF, OKAY, "tap-set word after partial writes");
    read_expect(tapset_address(1, 77, 1), 32'h0123_4567, 32'hFFFF_FFFF, OKAY, "tap-set word after partial writes");

    // a read and a write in the same cycle: the write goes first
    for (int trial = 0; trial < slot_count; trial++) begin
      address = (trial % 2 == 0) ? LOCK_THRESHOLD_ADDRESS : TONE_THRESHOLD_ADDRESS;
      data = 32'(random_below(65536) + 100);
      fork
        axi_write(address, data, 4'hF, write_response, write_aborted);
        axi_read(address, read_data, read_response, read_aborted);
      join
      if (write_response !== OKAY || read_response !== OKAY) error("read beside a write was refused");
      configuration_written(address, data, 4'hF);
      if (read_data !== configuration_value(address)) begin
        error($sformatf("read beside a write of 0x%04h returned 0x%08h, expected the new 0x%08h",
                        address, read_data, configuration_value(address)));
      end
    end

    // address and data apart, in either order
    axi_write_split(RELOAD_DEPTH_ADDRESS, 32'd9, 4'hF, 0, 3, write_response, write_aborted);
    if (write_response !== OKAY) error("write with late data refused");
    configuration_written(RELOAD_DEPTH_ADDRESS, 32'd9, 4'hF);
    read_expect(RELOAD_DEPTH_ADDRESS, 32'd9, 32'hFFFF_FFFF, OKAY, "write with late data");
    axi_write_split(RELOAD_DEPTH_ADDRESS, 32'd33, 4'hF, 4, 0, write_response, write_aborted);
    if (write_response !== OKAY) error("write with late address refused");
    configuration_written(RELOAD_DEPTH_ADDRESS, 32'd33, 4'hF);
    read_expect(RELOAD_DEPTH_ADDRESS, 32'd33, 32'hFFFF_FFFF, OKAY, "write with late address");

    // the port reset restores every register
    pulse_resets(1'b0, 1'b1);
    wait_half_cycles(4);
    read_expect(LOOP_GAIN_ADDRESS, 32'h0000_0A04, 32'hFFFF_FFFF, OKAY, "LOOP_GAIN after s_axi_aresetn");
    read_expect(RELOAD_DEPTH_ADDRESS, 32'd0, 32'hFFFF_FFFF, OKAY, "RELOAD_DEPTH after s_axi_aresetn");
    read_expect(BANK_BLOCKS_ADDRESS, 32'd16, 32'hFFFF_FFFF, OKAY, "BANK_BLOCKS after s_axi_aresetn");

    // a read held behind a stream of writes
    read_stream_cases();
  endtask

  // SPECTRUM
  task automatic test_spectrum();
    logic [31:0] data;
    int base_wait;
    int full_lane;
    int blocks;
    int first_blocks;

    start_run("skew", 1'b1);
    gap_percent = 10;
    register_write(BANK_BLOCKS_ADDRESS, 32'd3);
    // an accumulator read with the lanes stopped sets the base, because the
    // SRAM adds its own latency to a register read
    read_expect(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID");
    register_read(accumulator_address(0, 0, 1), data);
    base_wait = read_wait;
    run_lanes(8'hFF);

    // three swaps of three blocks each, where the reads of one pass can
    // span several more swaps
    for (int swap = 1; swap <= 3; swap++) begin
      wait_swaps(0, swap);
      for (int lane = 0; lane < lane_count; lane++) begin
        register_read(lane_bank_address(lane), data);
        if (data[15:8] < 8'(swap) || data[0] != data[8] || data[31:24] >= 3) begin
          error($sformatf("lane %0d: LANE_BANK 0x%08h after swap %0d of 3-block banks", lane, data, swap));
        end
        // Every lane started on the same pulse, so all have taken the same
        // blocks. The reads go in lane order and can pass one block end.
        blocks = 3 * int'(data[15:8]) + int'(data[31:24]);
        if (lane == 0) begin
          first_blocks = blocks;
        end else if (blocks < first_blocks || blocks > first_blocks + 1) begin
          error($sformatf("lane %0d: LANE_BANK 0x%08h counts %0d blocks after lane 0's %0d", lane, data, blocks,
                          first_blocks));
        end
      end
      full_lane = random_below(8);
      check_bank(full_lane, 3, 64, 1'b1);
      for (int lane = 0; lane < lane_count; lane++) begin
        if (lane != full_lane) check_bank(lane, 3, 3, 1'b1);
      end
    end
    if (accumulator_wait > base_wait + 64) begin
      error($sformatf("accumulator read waited %0d clk_half cycles, %0d with the lanes stopped",
                      accumulator_wait, base_wait));
    end
    note($sformatf("longest accumulator read %0d clk_half cycles, %0d with the lanes stopped", accumulator_wait, base_wait));

    // full-scale input over a whole 16-block bank, after a datapath reset
    // that meets a block in every active bank
    for (int poll = 0; poll < 100; poll++) begin
      register_read(lane_bank_address(0), data);
      if (data[31:24] == 8'd1) break;
      wait_half_cycles(10);
    end
    if (data[31:24] != 8'd1) error($sformatf("lane 0: LANE_BANK 0x%08h, never one block in the active bank", data));
    reset_assert(1'b1, 1'b0);
    load_all("fullscale");
    gap_percent = 0;
    register_write(BANK_BLOCKS_ADDRESS, 32'd16);
    reset_release(1'b1, 1'b0, RESET_CYCLES);
    wait_half_cycles(4);
    for (int lane = 0; lane < lane_count; lane++) begin
      read_expect(lane_bank_address(lane), 32'h0, 32'hFFFF_FFFF, OKAY, $sformatf("lane %0d: LANE_BANK after rst_n", lane));
    end
    predict_first_round();
    wait_swaps(0, 1);
    full_lane = random_below(8);
    check_bank(full_lane, 16, 64, 1'b1);
    for (int lane = 0; lane < lane_count; lane++) begin
      if (lane != full_lane) check_bank(lane, 16, 4, 1'b1);
    end
    check_lane_registers(8'hFF);

    // tones at bins 1 and 63, where the last bin holds half of the tone sum
    reset_assert(1'b1, 1'b0);
    load_all("edges");
    reset_release(1'b1, 1'b0, RESET_CYCLES);
    predict_first_round();
    wait_rounds(0, 2);
    check_lane_registers(8'hFF);
  endtask

  // LOOP
  task automatic test_loop();
    start_run("wrap", 1'b1);
    gap_percent = 15;
    run_lanes(8'hFF);
    for (int round = 0; round < slot_count; round++) begin
      wait_rounds(0, 1);
      check_carrier_sums("wrap");
      if (round % 2 == 1) check_lane_registers(8'hFF);
    end

    // zero skew over many blocks, with other gains
    reset_assert(1'b1, 1'b0);
    load_all("aligned");
    register_write(LOOP_GAIN_ADDRESS, 32'h0000_0602);
    reset_release(1'b1, 1'b0, RESET_CYCLES);
    predict_first_round();
    for (int round = 0; round < 10; round++) begin
      wait_rounds(0, 1);
      check_carrier_sums("aligned");
    end
    check_lane_registers(8'hFF);

    reset_assert(1'b1, 1'b0);
    load_all("spread");
    register_write(LOOP_GAIN_ADDRESS, 32'h0000_0803);
    reset_release(1'b1, 1'b0, RESET_CYCLES);
    predict_first_round();
    for (int round = 0; round < 5; round++) begin
      wait_rounds(0, 1);
      check_carrier_sums("spread");
    end
    check_lane_registers(8'hFF);
  endtask

  // DROPOUT
  task automatic test_dropout();
    int dropped;
    int reloaded;
    logic [31:0] data;
    logic [31:0] interp_before;

    load_all("skew");
    load_case(4, "aligned");
    load_case(5, "silent");
    load_case(6, "aligned");
    load_case(7, "aligned");
    initial_reset();
    scoreboard_on = 1'b1;
    prewrite_on = 1'b1;
    fork
      prewriter();
    join_none
    register_write(LOCK_THRESHOLD_ADDRESS, 32'h0);
    if (tone_present(5)) error("the silent case has its tone present");
    run_lanes(8'hFF);
    wait_rounds(0, 2);
    check_lane_registers(8'hFF);

    // dropout before any lock: no reload, the loop holds
    dropped = 2;
    for (int slot = 0; slot < slot_count; slot++) begin
      if (last_error[2] == 0 && last_error[slot] != 0) dropped = slot;
    end
    stop_lane(dropped);
    register_read(lane_interp_address(dropped), interp_before);
    load_case(dropped, "silent");
    start_lane(dropped);
    wait_rounds(0, 3);
    if (saved_count[dropped] != 0) note($sformatf("lane %0d locked before its dropout", dropped));
    read_expect(lane_states_address(dropped), 32'(saved_count[dropped]), 32'h7F, OKAY, "LANE_STATES after an early dropout");
    read_expect(lane_interp_address(dropped), interp_before, 32'hFFFF, OKAY, "loop holding after an early dropout");
    read_expect(lane_tone_address(dropped), 32'h0, 32'h0001_0000, OKAY, "tone absent after dropout");
    check_lane_registers(8'hFF);

    // locked lanes, then a dropout with a reload
    register_write(LOCK_THRESHOLD_ADDRESS, 32'h000F_FFFF);
    register_write(RELOAD_DEPTH_ADDRESS, 32'(1 + random_below(3)));
    stop_lane(dropped);
    load_case(dropped, "skew");
    start_lane(dropped);
    wait_rounds(0, 5);
    check_lane_registers(8'hFF);
    reloaded = (dropped + 1 + random_below(3)) % 4;
    stop_lane(reloaded);
    load_case(reloaded, "silent");
    start_lane(reloaded);
    wait_rounds(0, 3);
    if (reloads_seen[reloaded] != 1) error($sformatf("lane %0d: %0d reloads after its dropout", reloaded, reloads_seen[reloaded]));
    check_lane_registers(8'hFF);

    // saved states through the firmware window
    for (int slot = 0; slot < saved_count[reloaded] && slot < 64; slot++) begin
      read_expect(state_address(reloaded, slot, 0), saved_phase[reloaded][slot][31:0], 32'hFFFF_FFFF, OKAY,
                  $sformatf("saved state %0d of lane %0d, P", slot, reloaded));
      read_expect(state_address(reloaded, slot, 1), saved_integral[reloaded][slot][31:0], 32'hFFFF_FFFF, OKAY,
                  $sformatf("saved state %0d of lane %0d, I", slot, reloaded));
    end

    // an absent lane leaves its carrier-mates alone
    if (case_phase[4][0] == case_phase[6][0] && case_phase[4][0] == case_phase[7][0]) begin
      for (int lane = 4; lane < lane_count; lane++) begin
        if (lane != 5 && (last_error[lane] != 0 || loop_phase[lane] != 0)) begin
          error($sformatf("lane %0d: error %0d beside an absent lane with nothing moved", lane, last_error[lane]));
        end
      end
    end else begin
      note("the aligned case has unequal phases, so the zero-error check was skipped");
    end
    if (updates_seen[5] != 0 || reloads_seen[5] != 0) error("the absent lane 5 was updated");
  endtask

  // STOP AND RESTART
  localparam int STOPS = 8;

  task automatic test_stop();
    int lane;
    logic [31:0] status;

    start_run("skew", 1'b1);
    register_write(BANK_BLOCKS_ADDRESS, 32'd2);
    register_write(LOCK_THRESHOLD_ADDRESS, 32'h000F_FFFF);
    run_lanes(8'hFF);
    wait_rounds(0, 1);

    // a stop at a different point of the block each time
    for (int stop = 0; stop < STOPS; stop++) begin
      lane = (3 * stop + 1) % 8;
      wait_rounds(lane / 4, 1);
      wait_half_cycles((stop * 181 / STOPS + random_below(20)) % 190);
      register_write(LANE_RUN_ADDRESS, {24'h0, lane_run & ~(8'h01 << lane)});
      wait_idle(8'h01 << lane);
      wait_half_cycles(random_below(150));
      start_lane(lane);
    end
    wait_rounds(0, 2);
    check_lane_registers(8'hFF);

    // a reload that comes while the lane is stopped: the lane arms on a
    // pulse and is stopped at once, so its silent block ends after the run
    // bit has cleared and the reload must wait for the restart
    lane = 6;
    stop_lane(lane);
    load_case(lane, "silent");
    start_lane(lane);
    for (int poll = 0; poll < 100; poll++) begin
      register_read(LANE_STATUS_ADDRESS, status);
      if (!status[lane]) break;
      wait_half_cycles(4);
    end
    wait_pulse_passed();
    register_write(LANE_RUN_ADDRESS, {24'h0, lane_run & ~(8'h01 << lane)});
    wait_idle(8'h01 << lane);
    wait_last_round(lane);
    wait_half_cycles(100);
    if (reloads_seen[lane] != 0) error($sformatf("lane %0d: reload delivered while stopped", lane));
    start_lane(lane);
    wait_half_cycles(24);
    if (reloads_seen[lane] != 1) error($sformatf("lane %0d: held reload not delivered after its restart", lane));
    wait_rounds(1, 2);
    if (reloads_seen[lane] != 1) error($sformatf("lane %0d: %0d reloads, expected one", lane, reloads_seen[lane]));
    stop_lane(lane);
    load_case(lane, "skew");
    start_lane(lane);
    wait_rounds(1, 2);
    check_lane_registers(8'hFF);

    // only whole blocks in every accumulator
    for (int other = 0; other < lane_count; other++) begin
      if (other != 6) check_bank(other, 2, 4, 1'b1);
    end
  endtask

  // LIMITS
  task automatic test_limits();
    logic [31:0] data;
    logic [31:0] status;
    bit matched;
    longint lane_error;

    // every tone below the presence threshold
    start_run("aligned", 1'b1);
    register_write(TONE_THRESHOLD_ADDRESS, 32'd64);
    for (int lane = 0; lane < lane_count; lane++) begin
      if (tone_present(lane)) error($sformatf("aligned lane %0d reaches a threshold of 64", lane));
    end
    run_lanes(8'hFF);
    wait_half_cycles(4 * block_period);
    register_read(LANE_STATUS_ADDRESS, status);
    if (status[15:8] !== 8'h00) error($sformatf("LANE_STATUS present bits 0x%02h above every tone", status[15:8]));
    for (int lane = 0; lane < lane_count; lane++) begin
      register_read(lane_tone_address(lane), data);
      matched = 1'b0;
      for (int word = 0; word < lane_count; word++) begin
        if (data[15:0] === case_phase[lane][word]) matched = 1'b1;
      end
      if (!matched || data[16] !== 1'b0 || data[31:24] < 8'd2) begin
        error($sformatf("lane %0d: LANE_TONE 0x%08h with every tone below the threshold", lane, data));
      end
    end

    // integral at both limits from the first update
    reset_assert(1'b1, 1'b0);
    load_all("spread");
    register_write(TONE_THRESHOLD_ADDRESS, 32'd16);
    register_write(LOOP_GAIN_ADDRESS, 32'h0000_0002);
    reset_release(1'b1, 1'b0, RESET_CYCLES);
    predict_first_round();
    for (int round = 0; round < 3; round++) begin
      wait_rounds(0, 1);
      check_lane_registers(8'hFF);
    end
    if (loop_integral[0] != 64'sh7FFF_FFFF || loop_integral[2] != -64'sh8000_0000) begin
      error($sformatf("spread case: integrals %0d and %0d are not at their limits",
                      loop_integral[0], loop_integral[2]));
    end

    // lock threshold against an error beyond 16 bits
    reset_assert(1'b1, 1'b0);
    load_all("mirrored");
    register_write(LOOP_GAIN_ADDRESS, 32'h0000_0A04);
    register_write(LOCK_THRESHOLD_ADDRESS, 32'h0001_0000);
    reset_release(1'b1, 1'b0, RESET_CYCLES);
    predict_first_round();
    wait_rounds(0, 2);
    check_lane_registers(8'hFF);
    lane_error = last_error[0];
    if (lane_error > -64'sh1_0000 || loop_locked[0]) error($sformatf("mirrored case: lane 0 error %0d", lane_error));
    register_write(LOCK_THRESHOLD_ADDRESS, 32'(-lane_error));
    wait_rounds(0, 1);
    check_lane_registers(8'hFF);
    if (!loop_locked[0]) error("lane 0 is not locked with the threshold at its error");
    register_write(LOCK_THRESHOLD_ADDRESS, 32'(-lane_error - 1));
    wait_rounds(0, 1);
    check_lane_registers(8'hFF);
    if (loop_locked[0]) error("lane 0 is locked with the threshold one below its error");
  endtask

  // RESETS
  bit traffic_on = 1'b0;
  int traffic_count = 0;

  // Datapath accesses judged by the rule of the register port: refused from
  // the assertion of rst_n until its release reaches clk_half, served after.
  task automatic datapath_read(input logic [15:0] address, output logic [31:0] data,
                               output logic [1:0] response, output bit aborted);
    axi_read(address, data, response, aborted);
    if (aborted) return;
    case (datapath_answer(read_accept_time, read_response_time))
      1: if (response !== SLVERR) error($sformatf("read of 0x%04h served while rst_n holds the datapath", address));
      2: if (response !== OKAY) error($sformatf("read of 0x%04h refused after the datapath left reset", address));
      default: ;
    endcase
  endtask

  task automatic datapath_write(input logic [15:0] address, input logic [31:0] data,
                                output logic [1:0] response, output bit aborted, output int answer);
    axi_write(address, data, 4'hF, response, aborted);
    answer = 0;
    if (aborted) return;
    answer = datapath_answer(write_accept_time, write_response_time);
    case (answer)
      1: if (response !== SLVERR) error($sformatf("write to 0x%04h served while rst_n holds the datapath", address));
      2: if (response !== OKAY) error($sformatf("write to 0x%04h refused after the datapath left reset", address));
      default: ;
    endcase
  endtask

  task automatic traffic();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int kind;
    int start_half;
    logic [15:0] address;
    while (traffic_on) begin
      kind = random_below(5);
      case (kind)
        0: address = ID_ADDRESS;
        1: address = lane_interp_address(random_below(8));
        2: address = accumulator_address(random_below(8), random_below(64), random_below(2));
        3: address = tapset_address(random_below(4), random_below(256), random_below(2));
        default: address = state_address(random_below(8), random_below(64), random_below(2));
      endcase
      start_half = half_count;
      if (kind == 0) begin
        axi_read(address, data, response, aborted);
        if (!aborted && port_release_half < start_half - 4 && (response !== OKAY || data !== ID_VALUE)) begin
          error($sformatf("ID read in traffic: %0d 0x%08h", response, data));
        end
      end else begin
        datapath_read(address, data, response, aborted);
      end
      traffic_count++;
      wait_half_cycles(random_below(6));
    end
  endtask

  // The first access is driven in the first cycle after the release.
  task automatic first_access(bit datapath, bit port);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    if (port) begin
      axi_read(ID_ADDRESS, data, response, aborted);
      if (response !== OKAY || data !== ID_VALUE) begin
        error($sformatf("first read after s_axi_aresetn: response %0d data 0x%08h", response, data));
      end
      read_expect(LANE_RUN_ADDRESS, 32'h0, 32'hFFFF_FFFF, OKAY, "LANE_RUN after s_axi_aresetn");
    end else begin
      datapath_read(lane_tone_address(random_below(8)), data, response, aborted);
      datapath_read(LANE_STATUS_ADDRESS, data, response, aborted);
    end
  endtask

  // Accesses inside a datapath reset, judged only if they end before it.
  task automatic check_during_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    wait_half_cycles(3);
    if (read_busy) return;
    datapath_read(lane_interp_address(random_below(8)), data, response, aborted);
    datapath_read(LANE_STATUS_ADDRESS, data, response, aborted);
    axi_read(BLOCK_PERIOD_ADDRESS, data, response, aborted);
    if (response !== OKAY || data !== configuration_value(BLOCK_PERIOD_ADDRESS)) begin
      error($sformatf("BLOCK_PERIOD read while rst_n is asserted: response %0d data 0x%08h", response, data));
    end
  endtask

  // A tap-set entry after a reset hit its write. A write answered OKAY has
  // landed and one answered SLVERR has had no effect, however late the answer
  // came. A write that the port's own reset dropped may have landed or not,
  // but never leaves a mix of the two words.
  int handover_served = 0;
  int handover_refused = 0;
  int handover_refused_late = 0;         // the address was taken before the reset
  int handover_dropped = 0;

  task automatic check_entry(int lookup, int entry, logic [63:0] old_word, logic [63:0] new_word,
                             bit aborted, logic [1:0] response, int answer, string what);
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] low_response;
    logic [1:0] high_response;
    bit low_aborted;
    bit high_aborted;
    datapath_read(tapset_address(lookup, entry, 0), low, low_response, low_aborted);
    datapath_read(tapset_address(lookup, entry, 1), high, high_response, high_aborted);
    if (low_aborted || high_aborted || low_response !== OKAY || high_response !== OKAY) begin
      error($sformatf("%s: tap-set entry %0d of lookup %0d could not be read back", what, entry, lookup));
      tap_known[lookup][entry] = 1'b0;
      return;
    end

    if (aborted) begin
      handover_dropped++;
      if ({high, low} !== old_word && {high, low} !== new_word) begin
        error($sformatf("%s: dropped write left entry %0d at 0x%08h_%08h, neither 0x%016h nor 0x%016h",
                        what, entry, high, low, old_word, new_word));
      end
    end else if (response === OKAY) begin
      handover_served++;
      if ({high, low} !== new_word) begin
        error($sformatf("%s: write answered OKAY but entry %0d holds 0x%08h_%08h, written 0x%016h",
                        what, entry, high, low, new_word));
      end
    end else if (response === SLVERR) begin
      handover_refused++;
      if (answer != 1) handover_refused_late++;
      if ({high, low} !== old_word) begin
        error($sformatf("%s: write answered SLVERR%s but entry %0d holds 0x%08h_%08h, old 0x%016h, written 0x%016h",
                        what, (answer != 1) ? " after its address was taken" : "", entry, high, low,
                        old_word, new_word));
      end
    end else begin
      error($sformatf("%s: write to entry %0d answered %b", what, entry, response));
    end

    tap_table[lookup][entry] = {high, low};
    tap_known[lookup][entry] = 1'b1;
    tap_written_half[lookup][entry] = half_count;
  endtask

  // One reset asserted in a chosen clk_core cycle of a tap-set write, the
  // transfer that hands a register access over to the datapath. Cycle 0 is
  // the one in which the bench raises the second half's address.
  task automatic handover_case(bit datapath, bit port, int cycle, output int length);
    int lookup;
    int entry;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [1:0] response;
    bit aborted;
    int answer;
    string what;
    lookup = random_below(4);
    entry = random_below(256);
    what = $sformatf("reset (rst_n %0d, s_axi_aresetn %0d) in cycle %0d of a tap-set write", datapath, port, cycle);
    if (!tap_known[lookup][entry]) tapset_write(lookup, entry, random_word());
    old_word = tap_table[lookup][entry];
    new_word = random_word();
    write_expect(tapset_address(lookup, entry, 0), new_word[31:0], 4'hF, OKAY);
    tap_held = new_word[31:0];
    length = 0;
    fork
      datapath_write(tapset_address(lookup, entry, 1), new_word[63:32], response, aborted, answer);
      begin
        wait (s_axi_awvalid === 1'b1);
        if (cycle < 0) begin
          while (s_axi_awvalid === 1'b1 || write_busy) begin
            @(posedge clk_core);
            length++;
          end
        end else begin
          repeat (cycle) @(posedge clk_core);
          reset_assert(datapath, port);
          reset_release(datapath, port, RESET_CYCLES);
        end
      end
    join
    if (cycle < 0) begin
      check_entry(lookup, entry, old_word, new_word, aborted, response, answer, "tap-set write");
      return;
    end
    first_access(datapath, port);
    check_entry(lookup, entry, old_word, new_word, aborted, response, answer, what);
  endtask

  // One reset asserted in the clk_core cycle of a chosen divider_phase. A
  // datapath reset alone also meets a tap-set write, which must be refused.
  task automatic phase_case(bit datapath, bit port, logic [1:0] phase);
    int lookup;
    int entry;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [1:0] response;
    bit aborted;
    logic [31:0] data;
    logic [1:0] read_response;
    bit read_aborted;
    int answer;
    string what;
    lookup = random_below(4);
    entry = random_below(256);
    what = $sformatf("reset (rst_n %0d, s_axi_aresetn %0d) in divider_phase %0d", datapath, port, phase);
    if (!tap_known[lookup][entry]) tapset_write(lookup, entry, random_word());
    old_word = tap_table[lookup][entry];
    new_word = {random_word() >> 32, tap_held};
    reset_assert_in_phase(datapath, port, phase);
    fork
      reset_release(datapath, port, RESET_CYCLES);
      if (datapath && !port) begin
        datapath_write(tapset_address(lookup, entry, 1), new_word[63:32], response, aborted, answer);
        datapath_read(tapset_address(lookup, entry, random_below(2)), data, read_response, read_aborted);
        if (!read_aborted && read_response === SLVERR && data !== 32'h0) begin
          error($sformatf("%s: tap-set read answered SLVERR with data 0x%08h", what, data));
        end
      end
      if (datapath && !port) check_during_reset();
    join
    first_access(datapath, port);
    if (datapath && !port) check_entry(lookup, entry, old_word, new_word, aborted, response, answer, what);

    // The lanes are stopped, so no block ends between the reset and these reads.
    if (datapath) begin
      for (int lane = 0; lane < lane_count; lane++) begin
        read_expect(lane_bank_address(lane), 32'h0, 32'hFFFF_FFFF, OKAY, {what, ": LANE_BANK"});
      end
    end
  endtask

  task automatic test_resets();
    int order [5];
    bit datapath;
    bit port;
    int length;
    int ignored;

    start_run("skew", 1'b1);
    run_lanes(8'hFF);
    wait_rounds(0, 1);
    traffic_on = 1'b1;
    fork
      traffic();
    join_none

    // resets in mid-traffic, in a random order
    order = '{0, 1, 2, 0, 1};
    for (int index = 4; index > 0; index--) begin
      int other;
      int swap;
      other = random_below(index + 1);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end

    foreach (order[index]) begin
      datapath = order[index] != 1;
      port = order[index] != 0;
      wait_half_cycles(20 + random_below(240));
      note($sformatf("reset: rst_n %0d, s_axi_aresetn %0d", datapath, port));
      reset_assert(datapath, port);
      traffic_on = 1'b0;
      fork
        reset_release(datapath, port, RESET_CYCLES);
        if (datapath && !port) check_during_reset();
      join
      first_access(datapath, port);
      if (port) register_write(LANE_RUN_ADDRESS, 32'h0000_00FF);
      traffic_on = 1'b1;
      fork
        traffic();
      join_none
      wait_rounds(0, 2);
      check_lane_registers(8'hFF);
    end
    traffic_on = 1'b0;
    wait_half_cycles(20);

    // each reset in each clk_core cycle of a clk_quarter period, lanes stopped
    register_write(LANE_RUN_ADDRESS, 32'h0);
    wait_idle(8'hFF);
    wait_prewrites();
    prewrite_on = 1'b0;
    wait_half_cycles(8);
    for (int kind = 0; kind < 3; kind++) begin
      for (int phase = 0; phase < 4; phase++) begin
        phase_case(kind != 1, kind != 0, 2'(phase));
        wait_half_cycles(4 + random_below(4));
      end
    end

    // each reset in each clk_core cycle of a tap-set write
    handover_case(1'b0, 1'b0, -1, length);
    note($sformatf("a tap-set second half takes %0d clk_core cycles from its address", length));
    for (int kind = 0; kind < 3; kind++) begin
      for (int cycle = 0; cycle <= length; cycle++) begin
        handover_case(kind != 1, kind != 0, cycle, ignored);
        wait_half_cycles(4 + random_below(4));
      end
    end
    note($sformatf("%0d reads in traffic, %0d loads and %0d breaks of divider_phase", traffic_count,
                   phase_loads, phase_breaks));
    note($sformatf("writes hit by a reset: %0d served, %0d refused (%0d after the address was taken), %0d dropped with the port",
                   handover_served, handover_refused, handover_refused_late, handover_dropped));

    // rst_n alone in each clk_core cycle of a tap-set write and of a read of
    // each memory window, with every SRAM pin judged by its model
    sram_edge_cases();
  endtask

  // TAP SETS
  task automatic test_tapset();
    int lookup;
    int base_wait;
    int longest_wait;
    int entry;
    logic [63:0] word;
    logic [31:0] first_half;

    start_run("skew", 1'b0);
    lookup = random_below(4);

    // whole table of one lookup, with lanes stopped
    base_wait = 0;
    for (int index = 0; index < entries_per_table; index++) begin
      tapset_write(lookup, index, random_word());
      if (write_wait > base_wait) base_wait = write_wait;
    end
    for (int trial = 0; trial < 24; trial++) begin
      entry = random_below(256);
      read_expect(tapset_address(lookup, entry, 0), tap_table[lookup][entry][31:0], 32'hFFFF_FFFF, OKAY, "tap-set read");
      read_expect(tapset_address(lookup, entry, 1), tap_table[lookup][entry][63:32], 32'hFFFF_FFFF, OKAY, "tap-set read");
    end

    // a second half alone takes the held first half
    entry = (lookup * 64 + 5) % 256;
    word = random_word();
    tapset_write(lookup, entry, word);
    first_half = word[31:0];
    word = random_word();
    write_expect(tapset_address(lookup, (entry + 1) % 256, 1), word[63:32], 4'hF, OKAY);
    tap_table[lookup][(entry + 1) % 256] = {word[63:32], first_half};
    tap_known[lookup][(entry + 1) % 256] = 1'b1;
    tap_written_half[lookup][(entry + 1) % 256] = half_count;
    read_expect(tapset_address(lookup, (entry + 1) % 256, 0), first_half, 32'hFFFF_FFFF, OKAY, "held first half");
    read_expect(tapset_address(lookup, (entry + 1) % 256, 1), word[63:32], 32'hFFFF_FFFF, OKAY, "second half alone");

    // lookups against the table while firmware keeps writing
    prewrite_on = 1'b1;
    fork
      prewriter();
    join_none
    run_lanes(8'hFF);
    longest_wait = 0;
    for (int round = 0; round < slot_count; round++) begin
      wait_rounds(0, 1);
      for (int write = 0; write < 12; write++) begin
        entry = random_below(256);
        if (entry == int'(loop_phase[2 * lookup][23:16]) || entry == int'(loop_phase[2 * lookup + 1][23:16])) continue;
        tapset_write(lookup, entry, random_word());
        if (write_wait > longest_wait) longest_wait = write_wait;
        wait_half_cycles(random_below(8));
      end
      check_lane_registers(8'hFF);
    end
    note($sformatf("tap-set write took up to %0d clk_half cycles stopped and %0d running", base_wait, longest_wait));
    if (longest_wait > base_wait + 2) begin
      error($sformatf("tap-set write waited %0d clk_half cycles beside lookups, %0d without", longest_wait, base_wait));
    end
  endtask

  // READ IN A WRITE STREAM
  localparam int STREAM_TIMEOUT = 200;   // clk_half cycles from the read's offer to its data
  localparam int STREAM_WRITES = 2;      // writes taken and not yet answered

  // The bench drives the channels itself here, because the port must see a
  // new write in the cycle after it takes one. A read that the port holds
  // lets at most one more write start ahead of it, so at most two write
  // responses come from its address handshake to its data.
  task automatic stream_case(int read_cycle);
    int cycle;
    int outstanding;
    int responses;
    bit write_offered;
    bit address_taken;
    bit data_taken;
    bit read_taken;
    bit read_done;
    bit stopped;
    logic [31:0] value;
    logic [31:0] answered;
    logic [31:0] values [$];

    outstanding = 0;
    responses = 0;
    write_offered = 1'b0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    read_taken = 1'b0;
    read_done = 1'b0;
    stopped = 1'b0;
    wait_drive();
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;

    for (cycle = 0; !read_done || write_offered || outstanding > 0; cycle++) begin
      if (cycle == read_cycle) begin
        s_axi_araddr = ID_ADDRESS;
        s_axi_arvalid = 1'b1;
      end
      if (!write_offered && outstanding < STREAM_WRITES && !read_done && !stopped) begin
        value = 32'(100 + random_below(60000));
        s_axi_awaddr = TONE_THRESHOLD_ADDRESS;
        s_axi_wdata = value;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        write_offered = 1'b1;
        address_taken = 1'b0;
        data_taken = 1'b0;
      end

      wait_sample();
      if (s_axi_arvalid && s_axi_arready === 1'b1) read_taken = 1'b1;
      if (s_axi_bvalid === 1'b1) begin
        if (values.size() == 0) begin
          error("write response in a write stream with no write taken");
        end else begin
          answered = values.pop_front();
          if (s_axi_bresp !== OKAY) error($sformatf("write of 0x%08h to TONE_THRESHOLD in a stream answered %0d", answered, s_axi_bresp));
          else configuration_written(TONE_THRESHOLD_ADDRESS, answered, 4'hF);
        end
        outstanding--;
        if (read_taken && !read_done) responses++;
      end
      if (s_axi_rvalid === 1'b1 && !read_done) begin
        read_done = 1'b1;
        if (!read_taken) error("read data in a write stream before the read's address was taken");
        if (s_axi_rresp !== OKAY || s_axi_rdata !== ID_VALUE) begin
          error($sformatf("read of ID in a write stream: response %0d data 0x%08h", s_axi_rresp, s_axi_rdata));
        end
        if (responses > STREAM_WRITES && !stopped) begin
          error($sformatf("read of ID offered in cycle %0d of a write stream waited for %0d write responses after its address was taken, at most %0d allowed",
                          read_cycle, responses, STREAM_WRITES));
        end
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_taken = 1'b1;

      wait_drive();
      if (read_taken) s_axi_arvalid = 1'b0;
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      if (write_offered && address_taken && data_taken) begin
        write_offered = 1'b0;
        outstanding++;
        values.push_back(value);
      end

      // The stream stops when the read starves, so that the port can drain.
      if (!read_done && !stopped && cycle - read_cycle >= STREAM_TIMEOUT) begin
        error($sformatf("read of ID offered in cycle %0d of a write stream has no data after %0d clk_half cycles, %0d write responses since its address was taken",
                        read_cycle, STREAM_TIMEOUT, responses));
        stopped = 1'b1;
      end
      if (cycle - read_cycle >= STREAM_TIMEOUT + TRANSFER_TIMEOUT) begin
        error("the register port did not drain after a write stream");
        break;
      end
    end

    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    note($sformatf("read offered in cycle %0d of a write stream: %0d write responses from its address to its data",
                   read_cycle, responses));
  endtask

  task automatic read_stream_cases();
    // a read offered with the first write, then at random points
    stream_case(0);
    for (int trial = 0; trial < 7; trial++) begin
      wait_half_cycles(4);
      stream_case(1 + random_below(20));
    end

    // the last write landed, then the reset value again
    read_expect(TONE_THRESHOLD_ADDRESS, configuration_value(TONE_THRESHOLD_ADDRESS), 32'hFFFF_FFFF, OKAY,
                "TONE_THRESHOLD after the write streams");
    register_write(TONE_THRESHOLD_ADDRESS, 32'd16);
    read_expect(TONE_THRESHOLD_ADDRESS, 32'd16, 32'hFFFF_FFFF, OKAY, "TONE_THRESHOLD restored");
  endtask

  task automatic test_read_stream();
    initial_reset();
    read_stream_cases();
  endtask

  // SRAM PINS AT A DATAPATH RESET
  // The SRAM models assert that every input changes only just after an edge
  // of its clock, so these cases fail there if a reset reaches a pin between
  // edges.
  // rst_n alone asserted in a chosen clk_core cycle of a firmware read of a
  // memory window (0 accumulator, 1 tap set, 2 state). Cycle 0 is the one in
  // which the bench raises the read's address. The lanes never run in this
  // test, so a read served OKAY must return what a later read returns.
  task automatic window_read_case(int window, int cycle, output int length);
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] again;
    logic [1:0] response;
    logic [1:0] again_response;
    bit aborted;
    bit again_aborted;
    string what;
    case (window)
      0: address = accumulator_address(random_below(8), random_below(64), random_below(2));
      1: address = tapset_address(random_below(4), random_below(256), random_below(2));
      default: address = state_address(random_below(8), random_below(64), random_below(2));
    endcase
    what = (cycle < 0) ? $sformatf("read of 0x%04h", address)
                       : $sformatf("rst_n in cycle %0d of a read of 0x%04h", cycle, address);
    length = 0;
    fork
      datapath_read(address, data, response, aborted);
      begin
        wait (s_axi_arvalid === 1'b1);
        if (cycle < 0) begin
          while (s_axi_arvalid === 1'b1 || read_busy) begin
            @(posedge clk_core);
            length++;
          end
        end else begin
          repeat (cycle) @(posedge clk_core);
          reset_assert(1'b1, 1'b0);
          reset_release(1'b1, 1'b0, RESET_CYCLES);
        end
      end
    join
    if (cycle >= 0) first_access(1'b1, 1'b0);
    if (aborted) return;

    if (response === SLVERR && data !== 32'h0) begin
      error($sformatf("%s: answered SLVERR with data 0x%08h", what, data));
    end else if (response === OKAY) begin
      datapath_read(address, again, again_response, again_aborted);
      if (!again_aborted && again_response === OKAY && again !== data) begin
        error($sformatf("%s: returned 0x%08h, read again 0x%08h", what, data, again));
      end
    end
  endtask

  task automatic sram_edge_cases();
    int length;
    int ignored;

    // each clk_core cycle of a tap-set write
    handover_case(1'b0, 1'b0, -1, length);
    note($sformatf("a tap-set second half takes %0d clk_core cycles from its address", length));
    for (int cycle = 0; cycle <= length; cycle++) begin
      handover_case(1'b1, 1'b0, cycle, ignored);
      wait_half_cycles(4 + random_below(4));
    end

    // each clk_core cycle of a read of each memory window
    for (int window = 0; window < 3; window++) begin
      window_read_case(window, -1, length);
      note($sformatf("a read of memory window %0d takes %0d clk_core cycles from its address", window, length));
      for (int cycle = 0; cycle <= length; cycle++) begin
        window_read_case(window, cycle, ignored);
        wait_half_cycles(4 + random_below(4));
      end
    end
  endtask

  task automatic test_sram_edges();
    initial_reset();
    sram_edge_cases();
  endtask
