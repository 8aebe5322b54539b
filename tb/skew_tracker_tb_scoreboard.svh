  // REGISTER MAP
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] LANE_RUN_ADDRESS = 16'h0004;
  localparam logic [15:0] LANE_STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] BLOCK_PERIOD_ADDRESS = 16'h000C;
  localparam logic [15:0] LOOP_GAIN_ADDRESS = 16'h0010;
  localparam logic [15:0] TONE_THRESHOLD_ADDRESS = 16'h0014;
  localparam logic [15:0] LOCK_THRESHOLD_ADDRESS = 16'h0018;
  localparam logic [15:0] BANK_BLOCKS_ADDRESS = 16'h001C;
  localparam logic [15:0] RELOAD_DEPTH_ADDRESS = 16'h0020;
  localparam logic [31:0] ID_VALUE = 32'h5654_0001;

  function automatic logic [15:0] lane_tone_address(int lane);
    return 16'h0100 + 16'(16 * lane);
  endfunction

  function automatic logic [15:0] lane_interp_address(int lane);
    return 16'h0104 + 16'(16 * lane);
  endfunction

  function automatic logic [15:0] lane_bank_address(int lane);
    return 16'h0108 + 16'(16 * lane);
  endfunction

  function automatic logic [15:0] lane_states_address(int lane);
    return 16'h010C + 16'(16 * lane);
  endfunction

  function automatic logic [15:0] accumulator_address(int lane, int bin, int half);
    return 16'h1000 + 16'(512 * lane + 8 * bin + 4 * half);
  endfunction

  function automatic logic [15:0] tapset_address(int lookup, int entry, int half);
    return 16'h2000 + 16'(2048 * lookup + 8 * entry + 4 * half);
  endfunction

  function automatic logic [15:0] state_address(int lane, int slot, int half);
    return 16'h4000 + 16'(2048 * (lane / 4) + 512 * (lane % 4) + 8 * slot + 4 * half);
  endfunction

  // CONFIGURATION MIRROR
  logic [7:0] lane_run;
  int block_period;
  int kp_shift;
  int ki_shift;
  int tone_threshold;
  int lock_threshold;
  int bank_blocks;
  int reload_depth;

  function automatic void configuration_reset();
    for (int lane = 0; lane < lane_count; lane++) begin
      if (lane_run[lane]) lane_stopped(lane);
    end
    lane_run = 8'h00;
    block_period = 200;
    kp_shift = 4;
    ki_shift = 10;
    tone_threshold = 16;
    lock_threshold = 3072;
    bank_blocks = 16;
    reload_depth = 0;
    tap_held = 32'h0;
  endfunction

  function automatic logic [31:0] merge_strobe(logic [31:0] old_value, logic [31:0] data,
                                               logic [3:0] strobe);
    logic [31:0] merged;
    for (int byte_index = 0; byte_index < slot_count; byte_index++) begin
      merged[8 * byte_index +: 8] = strobe[byte_index] ? data[8 * byte_index +: 8]
                                                      : old_value[8 * byte_index +: 8];
    end
    return merged;
  endfunction

  function automatic logic [31:0] configuration_value(logic [15:0] address);
    case ({address[15:2], 2'b00})
      LANE_RUN_ADDRESS:       return {24'h0, lane_run};
      BLOCK_PERIOD_ADDRESS:   return 32'(block_period);
      LOOP_GAIN_ADDRESS:      return 32'(ki_shift << 8 | kp_shift);
      TONE_THRESHOLD_ADDRESS: return 32'(tone_threshold);
      LOCK_THRESHOLD_ADDRESS: return 32'(lock_threshold);
      BANK_BLOCKS_ADDRESS:    return 32'(bank_blocks);
      RELOAD_DEPTH_ADDRESS:   return 32'(reload_depth);
      default:                return 32'h0;
    endcase
  endfunction

  // Called after an OKAY write, with the value as the port stores it.
  function automatic void configuration_written(logic [15:0] address, logic [31:0] data,
                                                logic [3:0] strobe);
    logic [31:0] value;
    value = merge_strobe(configuration_value(address), data, strobe);
    case ({address[15:2], 2'b00})
      LANE_RUN_ADDRESS: begin
        for (int lane = 0; lane < lane_count; lane++) begin
          if (lane_run[lane] && !value[lane]) lane_stopped(lane);
          if (!lane_run[lane] && value[lane]) lane_started(lane);
        end
        lane_run = value[7:0];
      end
      BLOCK_PERIOD_ADDRESS:   block_period = (value[15:0] < 16) ? 16 : int'(value[15:0]);
      LOOP_GAIN_ADDRESS: begin
        kp_shift = int'(value[3:0]);
        ki_shift = int'(value[11:8]);
      end
      TONE_THRESHOLD_ADDRESS: tone_threshold = int'(value[15:0]);
      LOCK_THRESHOLD_ADDRESS: lock_threshold = int'(value[19:0]);
      BANK_BLOCKS_ADDRESS:    bank_blocks = (value[7:0] == 0) ? 1 : int'(value[7:0]);
      RELOAD_DEPTH_ADDRESS:   reload_depth = int'(value[5:0]);
      default: ;
    endcase
  endfunction

  // CASES
  // A rotated block rounds differently in the transform, so each case gives
  // the bins and tone of a capture starting on each of the eight words.
  logic [7:0] stream [8][128];
  logic [47:0] case_bins [8][8][64];     // lane, starting word, bin
  logic [15:0] case_phase [8][8];        // lane, starting word
  int case_metric [8];
  string lane_case [8];
  logic [8:0] file_samples [0:127];
  logic [48:0] file_bins [0:511];
  logic [24:0] file_tone [0:15];

  // Each entry is filled with an out-of-range marker first, so a missing
  // or short case file fails the run instead of leaving zeros.
  function automatic void load_case(int lane, string name);
    string stem;
    bit complete;
    stem = $sformatf("tests/cases/%s/lane%0d", name, lane);
    foreach (file_samples[index]) file_samples[index] = 9'h100;
    foreach (file_bins[index]) file_bins[index] = {1'b1, 48'h0};
    foreach (file_tone[index]) file_tone[index] = {1'b1, 24'h0};
    $readmemh({stem, "_samples.hex"}, file_samples);
    $readmemh({stem, "_bins_by_word.hex"}, file_bins);
    $readmemh({stem, "_tone_by_word.hex"}, file_tone);
    complete = 1'b1;
    foreach (file_samples[index]) if (file_samples[index][8] !== 1'b0) complete = 1'b0;
    foreach (file_bins[index]) if (file_bins[index][48] !== 1'b0) complete = 1'b0;
    foreach (file_tone[index]) if (file_tone[index][24] !== 1'b0) complete = 1'b0;
    if (!complete) begin
      error($sformatf("case files %s_*.hex are missing or short", stem));
      return;
    end
    for (int index = 0; index < samples_per_block; index++) stream[lane][index] = file_samples[index][7:0];
    for (int word = 0; word < lane_count; word++) begin
      for (int bin = 0; bin < bins_per_block; bin++) case_bins[lane][word][bin] = file_bins[64 * word + bin][47:0];
      case_phase[lane][word] = file_tone[2 * word][15:0];
    end
    case_metric[lane] = int'(file_tone[1][23:0]);
    for (int word = 1; word < lane_count; word++) begin
      if ((int'(file_tone[2 * word + 1][23:0]) >= 16) != (case_metric[lane] >= 16)) begin
        note($sformatf("%s lane %0d: presence depends on the starting word", name, lane));
      end
    end
    lane_case[lane] = name;
  endfunction

  function automatic void load_all(string name);
    for (int lane = 0; lane < lane_count; lane++) load_case(lane, name);
  endfunction

  function automatic bit tone_present(int lane);
    return case_metric[lane] >= tone_threshold;
  endfunction

  // SAMPLE STREAMS
  // The stream index moves only past words that were sent valid, so each
  // lane sees its block repeated without a break.
  int word_index [8];
  int gap_percent = 0;

  // Gaps are common to all lanes, so that every lane of a round starts its
  // capture on the same word of its block. They come in runs of eight words
  // and never near a capture pulse, which keeps the starting word the same
  // for every block. A pulse is expected about 11 clk_half cycles before the
  // first tapset_valid of a round, or one period after the datapath reset.
  int gap_left = 0;

  function automatic bit near_pulse();
    int reference;
    int offset;
    reference = (round_start_half > datapath_release_half) ? round_start_half - 11
                                                          : datapath_release_half + 2;
    offset = (half_count - reference) % block_period;
    if (offset < 0) offset += block_period;
    return offset < 12 || offset > block_period - 16;
  endfunction

  // Returns once the next capture pulse has passed, so that a running lane
  // with an empty buffer has armed on it.
  task automatic wait_pulse_passed();
    int reference;
    int offset;
    reference = (round_start_half > datapath_release_half) ? round_start_half - 11
                                                          : datapath_release_half + 2;
    offset = (half_count - reference) % block_period;
    if (offset < 0) offset += block_period;
    wait_half_cycles(block_period - offset + 8);
  endtask

  always @(negedge clk_core) begin
    bit valid;
    if (gap_left == 0 && gap_percent > 0 && !near_pulse() && random_below(800) < gap_percent) gap_left = 8;
    valid = gap_left == 0;
    if (gap_left > 0) gap_left--;
    for (int lane = 0; lane < lane_count; lane++) begin
      if (sample_valid[lane]) word_index[lane] = (word_index[lane] + 1) % 8;
      sample_valid[lane] = valid;
      for (int position = 0; position < subset_count; position++) begin
        sample_data[128 * lane + 8 * position +: 8] = stream[lane][16 * word_index[lane] + position];
      end
    end
  end

  // ARITHMETIC FROM THE PLAN
  function automatic longint wrap16(longint value);
    logic signed [15:0] wrapped;
    wrapped = value[15:0];
    return longint'(wrapped);
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    return (value > high) ? high : (value < low) ? low : value;
  endfunction

  function automatic longint signed16(logic [15:0] value);
    logic signed [15:0] signed_value;
    signed_value = value;
    return longint'(signed_value);
  endfunction

  function automatic longint abs64(longint value);
    return (value < 0) ? -value : value;
  endfunction

  // Accumulated word of a bin after a number of identical blocks.
  function automatic logic [63:0] accumulated_word(int lane, int word, int bin, int blocks);
    longint power;
    longint tone_re;
    longint tone_im;
    logic [19:0] power_field;
    logic [21:0] re_field;
    logic [21:0] im_field;
    power = longint'(case_bins[lane][word][bin][47:32]) * blocks;
    tone_re = signed16(case_bins[lane][word][bin][31:16]) * blocks;
    tone_im = signed16(case_bins[lane][word][bin][15:0]) * blocks;
    power_field = (power > 20'hF_FFFF) ? 20'hF_FFFF : power[19:0];
    re_field = 22'(saturate(tone_re, 22));
    im_field = 22'(saturate(tone_im, 22));
    return {power_field, re_field, im_field};
  endfunction

  // Errors of one combiner round for the lanes of a carrier in members.
  function automatic void carrier_errors(int carrier, bit [3:0] members, int word, output longint lane_error [4]);
    int count;
    int reference;
    longint difference [4];
    longint difference_sum;
    count = 0;
    reference = -1;
    difference_sum = 0;
    for (int slot = 0; slot < slot_count; slot++) begin
      lane_error[slot] = 0;
      if (members[slot]) begin
        count++;
        if (reference < 0) reference = slot;
      end
    end
    if (count == 0) return;
    for (int slot = 0; slot < slot_count; slot++) begin
      if (members[slot]) begin
        difference[slot] = wrap16(longint'(case_phase[4 * carrier + slot][word])
                                  - longint'(case_phase[4 * carrier + reference][word]));
        difference_sum += difference[slot];
      end
    end
    for (int slot = 0; slot < slot_count; slot++) begin
      if (members[slot]) lane_error[slot] = (12 / count) * (count * difference[slot] - difference_sum);
    end
  endfunction

  function automatic void loop_update(longint integral, longint phase, longint lane_error,
                                      output longint next_integral, output longint next_phase);
    next_integral = saturate(integral + lane_error * (longint'(1) <<< (16 - ki_shift)), 32);
    next_phase = (phase + lane_error * (longint'(1) <<< (16 - kp_shift)) + next_integral)
                 & 64'hFFFF_FFFF;
  endfunction

  // LANE STATE
  longint loop_integral [8];
  longint loop_phase [8];
  bit loop_locked [8];
  bit lock_known [8];
  int saved_count [8];
  int saved_pointer [8];
  longint saved_integral [8][64];
  longint saved_phase [8][64];
  bit previous_present [8];
  int tone_results [8];
  bit tone_count_known [8];
  bit tone_owed [8];                     // a stopped lane still finishes its block in progress
  int stop_half [8];
  bit tone_register_known [8];
  int stop_rounds [8];                   // carrier rounds since the run bit cleared
  int restart_rounds [8];                // carrier rounds since the run bit was set
  int restart_quarter [8];
  bit rejoining [8];
  int pending_kind [8];                  // held error: 0 none, 1 certain, 2 possible
  longint pending_integral [8];
  longint pending_phase [8];
  bit pending_locked [8];
  bit reload_due [8];
  int reloads_seen [8];
  int updates_seen [8];
  longint last_error [8];

  // STARTING WORD
  // The datapath reset release alone decides the capture's starting word,
  // which then holds until the next datapath reset. Every word that explains
  // all rounds since that reset keeps a loop state of its own, so a later
  // round or LANE_TONE read can settle the word with the lanes' history intact.
  bit [7:0] epoch_words;                 // words that explain every round since the reset
  int epoch_word;                        // the word whose state is in loop_integral and the rest
  longint word_integral [8][8];          // lane, word
  longint word_phase [8][8];
  bit word_locked [8][8];
  longint word_error [8][8];
  int word_saved_count [8][8];
  int word_saved_pointer [8][8];
  longint word_saved_integral [8][8][64];
  longint word_saved_phase [8][8][64];

  // ROUNDS
  bit [3:0] round_lanes [2];
  bit round_open [2];
  int round_first_quarter [2];
  int round_quarter [8];
  logic [7:0] round_delay [8];
  logic [63:0] round_taps [8];
  int rounds_closed [2];
  int round_word [2];                    // starting word of the last round
  bit [7:0] word_mask [2];               // starting words that explain the last round
  int round_start_half = -1000;          // first tapset_valid of the latest round
  int lane_word [8];
  int lane_offset [8];
  bit lane_offset_known [8];
  bit scoreboard_on = 1'b0;

  // THROUGHPUT
  bit measuring = 1'b0;
  int last_tapset_half [8];
  int longest_interval = 0;

  // TAP-SET MIRROR
  logic [63:0] tap_table [4][256];
  bit tap_known [4][256];
  int tap_written_half [4][256];
  logic [31:0] tap_held;
  int prewrite_queue [$];
  bit prewrite_on = 1'b0;

  // Gives every word the lane's present state, after a change that does not
  // depend on the word.
  function automatic void share_state(int lane);
    for (int word = 0; word < lane_count; word++) begin
      word_integral[lane][word] = loop_integral[lane];
      word_phase[lane][word] = loop_phase[lane];
      word_locked[lane][word] = loop_locked[lane];
      word_error[lane][word] = last_error[lane];
      word_saved_count[lane][word] = saved_count[lane];
      word_saved_pointer[lane][word] = saved_pointer[lane];
      word_saved_integral[lane][word] = saved_integral[lane];
      word_saved_phase[lane][word] = saved_phase[lane];
    end
  endfunction

  function automatic void adopt_word(int word);
    epoch_word = word;
    for (int carrier = 0; carrier < carrier_count; carrier++) round_word[carrier] = word;
    for (int lane = 0; lane < lane_count; lane++) begin
      loop_integral[lane] = word_integral[lane][word];
      loop_phase[lane] = word_phase[lane][word];
      loop_locked[lane] = word_locked[lane][word];
      last_error[lane] = word_error[lane][word];
      saved_count[lane] = word_saved_count[lane][word];
      saved_pointer[lane] = word_saved_pointer[lane][word];
      saved_integral[lane] = word_saved_integral[lane][word];
      saved_phase[lane] = word_saved_phase[lane][word];
      lane_word[lane] = word;
    end
  endfunction

  function automatic void scoreboard_reset();
    for (int lane = 0; lane < lane_count; lane++) begin
      loop_integral[lane] = 0;
      loop_phase[lane] = 0;
      loop_locked[lane] = 1'b0;
      lock_known[lane] = 1'b1;
      saved_count[lane] = 0;
      saved_pointer[lane] = 0;
      previous_present[lane] = 1'b0;
      tone_results[lane] = 0;
      tone_count_known[lane] = 1'b1;
      tone_owed[lane] = 1'b0;
      tone_register_known[lane] = 1'b0;
      rejoining[lane] = 1'b1;
      restart_rounds[lane] = 0;
      pending_kind[lane] = 0;
      reload_due[lane] = 1'b0;
      lane_offset_known[lane] = 1'b0;
      last_tapset_half[lane] = -1;
    end
    round_start_half = -1000;
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      round_open[carrier] = 1'b0;
      round_lanes[carrier] = '0;
    end
    epoch_words = 8'hFF;
    epoch_word = round_word[0];
    for (int lane = 0; lane < lane_count; lane++) share_state(lane);
  endfunction

  // LANE RUN CHANGES
  function automatic void lane_stopped(int lane);
    stop_rounds[lane] = 0;
    stop_half[lane] = half_count;
    if (!scoreboard_on || datapath_reset) return;
    if (rejoining[lane] && 2 * (quarter_count - restart_quarter[lane]) < block_period + 10) begin
      tone_count_known[lane] = 1'b0;
    end else begin
      tone_owed[lane] = 1'b1;
    end
  endfunction

  function automatic void lane_started(int lane);
    restart_rounds[lane] = 0;
    restart_quarter[lane] = quarter_count;
    rejoining[lane] = 1'b1;
    if (tone_present(lane)) reload_due[lane] = 1'b0;
    if (!tone_present(lane)) begin
      reload_due[lane] = reload_due[lane] || previous_present[lane];
      previous_present[lane] = 1'b0;
      tone_count_known[lane] = 1'b0;
      tone_register_known[lane] = 1'b0;
    end
  endfunction

  // LOOKUP CHECK
  function automatic int check_interp(int lane, longint phase, logic [7:0] delay,
                                      logic [63:0] taps, string what, bit report);
    int lookup;
    int entry;
    int mismatches;
    lookup = lane / 2;
    entry = int'(phase[23:16]);
    mismatches = 0;
    if (delay !== phase[31:24]) begin
      mismatches++;
      if (report) error($sformatf("%s: lane %0d tapset_delay 0x%02h, expected 0x%02h (interp_phase 0x%04h)",
                                  what, lane, delay, phase[31:24], phase[31:16]));
    end
    if (tap_known[lookup][entry] && half_count - tap_written_half[lookup][entry] > 8
        && taps !== tap_table[lookup][entry]) begin
      mismatches++;
      if (report) error($sformatf("%s: lane %0d tapset_taps 0x%016h, expected entry %0d 0x%016h",
                                  what, lane, taps, entry, tap_table[lookup][entry]));
    end
    return mismatches;
  endfunction

  function automatic void save_state(int lane, longint integral, longint phase);
    saved_integral[lane][saved_pointer[lane]] = integral;
    saved_phase[lane][saved_pointer[lane]] = phase;
    saved_pointer[lane] = (saved_pointer[lane] + 1) % 64;
    if (saved_count[lane] < 64) saved_count[lane]++;
  endfunction

  // TAPSET EVENTS
  function automatic void take_tapset(int lane, logic [7:0] delay, logic [63:0] taps);
    int carrier;
    int slot;
    longint integral;
    longint phase;
    carrier = lane / 4;
    slot = lane % 4;
    if (measuring && last_tapset_half[lane] >= 0) begin
      if (half_count - last_tapset_half[lane] > longest_interval) begin
        longest_interval = half_count - last_tapset_half[lane];
      end
    end
    last_tapset_half[lane] = half_count;

    // held error delivered after a restart
    if (pending_kind[lane] != 0) begin
      if (!lane_run[lane]) error($sformatf("lane %0d: held error delivered while its run bit is clear", lane));
      void'(check_interp(lane, pending_phase[lane], delay, taps, "held error", 1'b1));
      loop_integral[lane] = pending_integral[lane];
      loop_phase[lane] = pending_phase[lane];
      loop_locked[lane] = pending_locked[lane];
      lock_known[lane] = 1'b1;
      if (pending_locked[lane]) save_state(lane, pending_integral[lane], pending_phase[lane]);
      share_state(lane);
      pending_kind[lane] = 0;
      updates_seen[lane]++;
      return;
    end

    // state reload of a lane whose tone is absent
    if (!tone_present(lane)) begin
      int slot_index;
      if (!reload_due[lane]) begin
        error($sformatf("lane %0d: tapset_valid with its tone absent and no reload due", lane));
        return;
      end
      if (saved_count[lane] == 0) begin
        error($sformatf("lane %0d: reload with no saved state", lane));
        reload_due[lane] = 1'b0;
        return;
      end
      slot_index = (saved_pointer[lane] - 1 - ((reload_depth < saved_count[lane] - 1)
                    ? reload_depth : saved_count[lane] - 1) + 128) % 64;
      integral = saved_integral[lane][slot_index];
      phase = saved_phase[lane][slot_index];
      void'(check_interp(lane, phase, delay, taps, $sformatf("reload from slot %0d", slot_index), 1'b1));
      loop_integral[lane] = integral;
      loop_phase[lane] = phase;
      lock_known[lane] = 1'b0;
      reload_due[lane] = 1'b0;
      reloads_seen[lane]++;
      share_state(lane);
      return;
    end

    if (!round_open[carrier]) begin
      round_open[carrier] = 1'b1;
      round_first_quarter[carrier] = quarter_count;
      round_start_half = half_count;
      round_lanes[carrier] = '0;
    end
    if (round_lanes[carrier][slot]) error($sformatf("lane %0d: two tapset pulses in one round", lane));
    round_lanes[carrier][slot] = 1'b1;
    round_quarter[lane] = quarter_count;
    round_delay[lane] = delay;
    round_taps[lane] = taps;
  endfunction

  // Mismatches of the observed lanes if the round had these members.
  function automatic int round_mismatches(int carrier, bit [3:0] members, bit [3:0] observed, int word, bit report);
    longint lane_error [4];
    longint integral;
    longint phase;
    int mismatches;
    int lane;
    mismatches = 0;
    carrier_errors(carrier, members, word, lane_error);
    for (int slot = 0; slot < slot_count; slot++) begin
      lane = 4 * carrier + slot;
      if (observed[slot]) begin
        loop_update(word_integral[lane][word], word_phase[lane][word], lane_error[slot], integral, phase);
        mismatches += check_interp(lane, phase, round_delay[lane], round_taps[lane],
                                   $sformatf("round %0d of carrier %0d, word %0d, error %0d",
                                             rounds_closed[carrier], carrier, word, lane_error[slot]),
                                   report);
      end
    end
    return mismatches;
  endfunction

  function automatic int count_ones(bit [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  // A lane whose run bit cleared may or may not have finished one more
  // block, and its error may be held until it runs again. Every choice of
  // such lanes is tried, and the one that explains the observed lanes wins.
  // The capture's starting word is common to both carriers, so each
  // carrier's round records every word that explains it, and the round is
  // applied with a word that explains both when one does.
  int word_found [2][8];                 // member choices that explain the round
  bit [3:0] word_best [2][8];

  function automatic void explain_round(int carrier);
    bit [3:0] observed;
    bit [3:0] possible;
    int lane;
    observed = round_lanes[carrier];
    possible = '0;
    for (int slot = 0; slot < slot_count; slot++) begin
      lane = 4 * carrier + slot;
      if (!observed[slot] && tone_present(lane) && pending_kind[lane] == 0
          && !lane_run[lane] && stop_rounds[lane] < 2) begin
        possible[slot] = 1'b1;
      end
    end
    word_mask[carrier] = '0;
    for (int word = 0; word < lane_count; word++) begin
      word_found[carrier][word] = 0;
      word_best[carrier][word] = '0;
      if (!epoch_words[word]) continue;
      for (int subset = 0; subset < subset_count; subset++) begin
        if ((4'(subset) & ~possible) == 0
            && round_mismatches(carrier, observed | 4'(subset), observed, word, 1'b0) == 0) begin
          if (word_found[carrier][word] == 0 || count_ones(4'(subset)) > count_ones(word_best[carrier][word])) begin
            word_best[carrier][word] = 4'(subset);
          end
          word_found[carrier][word]++;
        end
      end
      if (word_found[carrier][word] > 0) word_mask[carrier][word] = 1'b1;
    end
  endfunction

  function automatic void close_round(int carrier, bit [7:0] allowed);
    bit [3:0] observed;
    bit [3:0] chosen;
    bit [3:0] members;
    int matching;
    int word;
    longint lane_error [4];
    longint integral;
    longint phase;
    int lane;

    // the last round's word first
    observed = round_lanes[carrier];
    if ((word_mask[carrier] & allowed) == 0) allowed = 8'hFF;
    word_mask[carrier] &= allowed;
    matching = 0;
    chosen = '0;
    for (int attempt = 0; attempt < lane_count && matching == 0; attempt++) begin
      word = (round_word[carrier] + attempt) % 8;
      if (word_mask[carrier][word] && allowed[word]) begin
        chosen = word_best[carrier][word];
        matching = word_found[carrier][word];
      end
    end
    if (matching == 0) begin
      word = round_word[carrier];
      void'(round_mismatches(carrier, observed, observed, word, 1'b1));
    end else begin
      epoch_words = ((epoch_words & word_mask[carrier]) != 0) ? epoch_words & word_mask[carrier] : word_mask[carrier];
      if (word != epoch_word) adopt_word(word);
    end
    round_word[carrier] = word;

    // alignment of the lanes in the round
    for (int slot = 0; slot < slot_count; slot++) begin
      lane = 4 * carrier + slot;
      if (observed[slot]) begin
        if (!lane_offset_known[lane]) begin
          lane_offset[lane] = round_quarter[lane] - round_first_quarter[carrier];
          lane_offset_known[lane] = 1'b1;
        end else if (round_quarter[lane] - round_first_quarter[carrier] != lane_offset[lane]) begin
          error($sformatf("lane %0d: tapset_valid %0d clk_quarter cycles after its carrier's first, %0d before",
                          lane, round_quarter[lane] - round_first_quarter[carrier], lane_offset[lane]));
        end
      end
    end
    for (int slot = 1; slot < slot_count; slot++) begin
      lane = 4 * carrier + slot;
      if (lane_offset_known[lane] && lane_offset_known[lane - slot + (slot % 2)]
          && lane_offset[lane] != lane_offset[4 * carrier + (slot % 2)]) begin
        error($sformatf("lane %0d: tapset_valid not in the same cycle as lane %0d",
                        lane, 4 * carrier + (slot % 2)));
      end
    end

    // apply the round
    members = observed | chosen;
    carrier_errors(carrier, members, word, lane_error);
    // The block that a lane finishes after its stop can close its round after
    // the lane was started again, so that round does not end the rejoin.
    for (int slot = 0; slot < slot_count; slot++) begin
      bit owed;
      lane = 4 * carrier + slot;
      if (members[slot]) begin
        loop_update(loop_integral[lane], loop_phase[lane], lane_error[slot], integral, phase);
        last_error[lane] = lane_error[slot];
        lane_word[lane] = word;
        previous_present[lane] = 1'b1;
        tone_register_known[lane] = 1'b1;
        tone_results[lane]++;
        owed = tone_owed[lane];
        tone_owed[lane] = 1'b0;
        if (observed[slot]) begin
          loop_integral[lane] = integral;
          loop_phase[lane] = phase;
          loop_locked[lane] = abs64(lane_error[slot]) <= lock_threshold;
          lock_known[lane] = 1'b1;
          if (loop_locked[lane]) save_state(lane, integral, phase);
          if (!owed) rejoining[lane] = 1'b0;
          updates_seen[lane]++;
          queue_prediction(lane, integral, phase, lane_error[slot]);
        end else begin
          pending_kind[lane] = (matching > 1) ? 2 : 1;
          pending_integral[lane] = integral;
          pending_phase[lane] = phase;
          pending_locked[lane] = abs64(lane_error[slot]) <= lock_threshold;
          if (matching > 1) tone_count_known[lane] = 1'b0;
        end
      end
    end

    // the same round from each other word's own state
    for (int other = 0; other < lane_count; other++) begin
      bit [3:0] other_members;
      longint other_error [4];
      if (!epoch_words[other] && other != word) continue;
      other_members = (other == word) ? members : observed | word_best[carrier][other];
      carrier_errors(carrier, other_members, other, other_error);
      for (int slot = 0; slot < slot_count; slot++) begin
        lane = 4 * carrier + slot;
        if (!observed[slot]) continue;
        loop_update(word_integral[lane][other], word_phase[lane][other], other_error[slot], integral, phase);
        word_integral[lane][other] = integral;
        word_phase[lane][other] = phase;
        word_error[lane][other] = other_error[slot];
        word_locked[lane][other] = abs64(other_error[slot]) <= lock_threshold;
        if (word_locked[lane][other]) begin
          word_saved_integral[lane][other][word_saved_pointer[lane][other]] = integral;
          word_saved_phase[lane][other][word_saved_pointer[lane][other]] = phase;
          word_saved_pointer[lane][other] = (word_saved_pointer[lane][other] + 1) % 64;
          if (word_saved_count[lane][other] < 64) word_saved_count[lane][other]++;
        end
      end
    end

    // lanes that should have taken part
    for (int slot = 0; slot < slot_count; slot++) begin
      lane = 4 * carrier + slot;
      if (lane_run[lane] && tone_present(lane) && !members[slot] && pending_kind[lane] == 0) begin
        if (!rejoining[lane] || restart_rounds[lane] >= 2) begin
          error($sformatf("lane %0d: running with its tone present but missing from round %0d of carrier %0d",
                          lane, rounds_closed[carrier], carrier));
        end
      end
      if (lane_run[lane] && reload_due[lane] && saved_count[lane] > 0 && restart_rounds[lane] >= 2) begin
        error($sformatf("lane %0d: tone dropped out with %0d saved states but no reload came",
                        lane, saved_count[lane]));
        reload_due[lane] = 1'b0;
      end
      if (reload_due[lane] && saved_count[lane] == 0 && restart_rounds[lane] >= 2) reload_due[lane] = 1'b0;
      stop_rounds[lane]++;
      restart_rounds[lane]++;
    end

    rounds_closed[carrier]++;
    round_open[carrier] = 1'b0;
    round_lanes[carrier] = '0;
  endfunction

  // Predicts the lane's next lookup, so that its tap-set entry can be
  // written in time and every lookup is checked.
  function automatic void queue_prediction(int lane, longint integral, longint phase, longint lane_error);
    longint next_integral;
    longint next_phase;
    int lookup;
    int entry;
    if (!prewrite_on) return;
    loop_update(integral, phase, lane_error, next_integral, next_phase);
    lookup = lane / 2;
    entry = int'(next_phase[23:16]);
    if (!tap_known[lookup][entry]) prewrite_queue.push_back(256 * lookup + entry);
  endfunction

  function automatic void predict_first_round();
    longint lane_error [4];
    bit [3:0] members;
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      members = '0;
      for (int slot = 0; slot < slot_count; slot++) begin
        members[slot] = tone_present(4 * carrier + slot);
      end
      // the starting word is not known yet, so every word's entry is written
      for (int word = 0; word < lane_count; word++) begin
        carrier_errors(carrier, members, word, lane_error);
        for (int slot = 0; slot < slot_count; slot++) begin
          if (members[slot]) begin
            queue_prediction(4 * carrier + slot, loop_integral[4 * carrier + slot],
                             loop_phase[4 * carrier + slot], lane_error[slot]);
          end
        end
      end
    end
  endfunction

  // TAPSET MONITOR
  // Outputs on clk_quarter are sampled once a cycle, before the edge that
  // ends it, and must not move inside the cycle.
  logic [7:0] valid_early;
  logic [63:0] delay_early;
  logic [511:0] taps_early;

  always @(negedge clk_core) begin
    if (phase_known && phase_is(2'd0)) begin
      valid_early = tapset_valid;
      delay_early = tapset_delay;
      taps_early = tapset_taps;
    end
    if (phase_known && phase_is(2'd3) && quarter_count > 2) begin
      if (!rst_n && half_count - datapath_reset_half > 6 && tapset_valid !== 8'h00) begin
        error($sformatf("tapset_valid 0x%02h while rst_n is asserted", tapset_valid));
      end
      if (rst_n && half_count - datapath_release_half > 2) begin
        if ($isunknown(tapset_valid)) error("tapset_valid is unknown");
        if (tapset_valid !== valid_early || tapset_delay !== delay_early || tapset_taps !== taps_early) begin
          error("tap-set outputs changed inside a clk_quarter cycle");
        end
      end
      if (scoreboard_on && rst_n && half_count - datapath_reset_half > 6) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          if (tapset_valid[lane] === 1'b1) begin
            take_tapset(lane, tapset_delay[8 * lane +: 8], tapset_taps[64 * lane +: 64]);
          end
        end
      end
      begin
        bit [1:0] due;
        bit [7:0] common;
        common = 8'hFF;
        for (int carrier = 0; carrier < carrier_count; carrier++) begin
          due[carrier] = round_open[carrier] && quarter_count - round_first_quarter[carrier] >= 3;
          if (due[carrier]) begin
            explain_round(carrier);
            common &= word_mask[carrier];
          end
        end
        for (int carrier = 0; carrier < carrier_count; carrier++) begin
          if (due[carrier]) close_round(carrier, common);
        end
      end
      // the last block of a stopped lane whose round showed no tapset_valid
      for (int lane = 0; lane < lane_count; lane++) begin
        if (tone_owed[lane] && half_count - stop_half[lane] > block_period + 24) begin
          tone_results[lane]++;
          tone_owed[lane] = 1'b0;
        end
      end
      for (int lane = 0; lane < lane_count; lane++) begin
        if (pending_kind[lane] != 0 && lane_run[lane] && quarter_count - restart_quarter[lane] > 24) begin
          if (pending_kind[lane] == 1) begin
            error($sformatf("lane %0d: held error not delivered after its restart", lane));
          end
          pending_kind[lane] = 0;
        end
      end
    end
  end

  // WAITS ON THE SCOREBOARD
  task automatic wait_rounds(int carrier, int count);
    int target;
    int waited;
    target = rounds_closed[carrier] + count;
    waited = 0;
    while (rounds_closed[carrier] < target) begin
      wait_quarter_sample();
      waited++;
      if (waited > (count + 2) * block_period) begin
        error($sformatf("carrier %0d: no round for %0d clk_quarter cycles", carrier, waited));
        return;
      end
    end
    wait_half_cycles(10);
  endtask

  // A stopping lane reports idle just after its last tone, before that tone's
  // round reaches the tap-set outputs, so the round must be scored before
  // the lane's case can change.
  task automatic wait_last_round(int lane);
    repeat (12) wait_quarter_sample();
    while (round_open[lane / 4]) wait_quarter_sample();
  endtask

  task automatic wait_idle(logic [7:0] mask);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      register_read(LANE_STATUS_ADDRESS, status);
      if ((status[7:0] & mask) == mask) return;
      wait_half_cycles(12);
    end
    error($sformatf("lanes 0x%02h did not report idle", mask));
  endtask

  // LANE REGISTER CHECKS
  // Run right after a round, when no lane updates for most of a block.
  // A lane's registers change with the tone of the next block, about 16
  // clk_half cycles before its tapset_valid, so each lane is read well before
  // that or after the next round.
  localparam int LANE_READ_BUDGET = 64;  // clk_half cycles for one lane's reads

  task automatic wait_read_window();
    int start_round;
    int waited;
    if (lane_run == 0 || half_count + LANE_READ_BUDGET < round_start_half + block_period) return;
    start_round = round_start_half;
    waited = 0;
    while (round_start_half == start_round && waited < 3 * block_period) begin
      wait_half_cycles(1);
      waited++;
    end
    wait_half_cycles(10);
  endtask

  task automatic check_lane_registers(logic [7:0] lanes);
    logic [31:0] data;
    logic [31:0] status;
    bit [7:0] consistent;
    for (int lane = 0; lane < lane_count; lane++) begin
      if (!lanes[lane]) continue;
      wait_read_window();
      register_read(LANE_STATUS_ADDRESS, status);
      if (tone_register_known[lane] && pending_kind[lane] == 0) begin
        register_read(lane_tone_address(lane), data);
        consistent = '0;
        for (int word = 0; word < lane_count; word++) begin
          if (epoch_words[word] && data[15:0] === case_phase[lane][word]) consistent[word] = 1'b1;
        end
        if (consistent == 0 || data[16] !== tone_present(lane)) begin
          error($sformatf("lane %0d: LANE_TONE 0x%08h, expected phase 0x%04h present %0d",
                          lane, data, case_phase[lane][lane_word[lane]], tone_present(lane)));
        end else begin
          epoch_words = consistent;
          if (!consistent[epoch_word]) begin
            for (int word = lane_count - 1; word >= 0; word--) if (consistent[word]) lane_word[lane] = word;
            adopt_word(lane_word[lane]);
          end
        end
        if (tone_count_known[lane] && data[31:24] !== 8'(tone_results[lane])) begin
          error($sformatf("lane %0d: LANE_TONE counts %0d tone results, expected %0d",
                          lane, data[31:24], tone_results[lane] % 256));
        end
        if (status[8 + lane] !== tone_present(lane)) begin
          error($sformatf("lane %0d: LANE_STATUS present bit %b", lane, status[8 + lane]));
        end
      end
      register_read(lane_interp_address(lane), data);
      if (data[15:0] !== loop_phase[lane][31:16]) begin
        error($sformatf("lane %0d: LANE_INTERP phase 0x%04h, expected 0x%04h",
                        lane, data[15:0], loop_phase[lane][31:16]));
      end
      if (lock_known[lane] && (data[16] !== loop_locked[lane] || status[16 + lane] !== loop_locked[lane])) begin
        error($sformatf("lane %0d: lock flag %b (LANE_STATUS %b), expected %b",
                        lane, data[16], status[16 + lane], loop_locked[lane]));
      end
      register_read(lane_states_address(lane), data);
      if (data[6:0] !== 7'(saved_count[lane])) begin
        error($sformatf("lane %0d: LANE_STATES %0d, expected %0d", lane, data[6:0], saved_count[lane]));
      end
      if (lane_run[lane] && !rejoining[lane] && status[lane] !== 1'b0) begin
        error($sformatf("lane %0d: idle while running", lane));
      end
    end
  endtask

  // TAP-SET WRITES
  task automatic tapset_write(int lookup, int entry, logic [63:0] word);
    logic [1:0] first_response;
    logic [1:0] second_response;
    bit first_aborted;
    bit second_aborted;
    int start_half;
    start_half = half_count;
    axi_write(tapset_address(lookup, entry, 0), word[31:0], 4'hF, first_response, first_aborted);
    if (!first_aborted && first_response === OKAY) tap_held = word[31:0];
    axi_write(tapset_address(lookup, entry, 1), word[63:32], 4'hF, second_response, second_aborted);
    if (!first_aborted && !second_aborted && first_response === OKAY && second_response === OKAY) begin
      tap_table[lookup][entry] = word;
      tap_known[lookup][entry] = 1'b1;
      tap_written_half[lookup][entry] = half_count;
      return;
    end
    tap_known[lookup][entry] = 1'b0;
    if (!first_aborted && !second_aborted && rst_n && datapath_reset_half < start_half - 2
        && datapath_release_half < start_half - 8) begin
      error($sformatf("tap-set write of lookup %0d entry %0d answered %0d and %0d",
                      lookup, entry, first_response, second_response));
    end
  endtask

  function automatic logic [63:0] random_word();
    return {32'(random_below(2)) ^ random_state, 32'(random_below(2)) ^ random_state};
  endfunction

  task automatic prewriter();
    int item;
    while (prewrite_on) begin
      if (prewrite_queue.size() > 0 && !port_reset && !datapath_reset) begin
        item = prewrite_queue.pop_front();
        if (!tap_known[item / 256][item % 256]) tapset_write(item / 256, item % 256, random_word());
      end else begin
        wait_half_cycles(4);
      end
    end
  endtask

  // END OF RUN
  function automatic void finish_checks();
    for (int lane = 0; lane < lane_count; lane++) begin
      if (lane_run[lane] && reload_due[lane] && saved_count[lane] > 0 && restart_rounds[lane] >= 2) begin
        error($sformatf("lane %0d: reload never came", lane));
      end
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      $display("bench: lane %0d %0d updates, %0d reloads, %0d saved states, interp_phase 0x%04h",
               lane, updates_seen[lane], reloads_seen[lane], saved_count[lane], loop_phase[lane][31:16]);
    end
  endfunction
