// DIVRX combining partition testbench
`timescale 1ns / 1ps

module divrx_comb_tb;

  // Values per cycle, as built, from the define that the RTL's package
  // takes, since a netlist run has no package. Each path takes PATH_BEATS
  // beats, and the last one is short where LANES does not divide 256.
`ifdef DIVRX_LANES
  localparam int LANES = `DIVRX_LANES;
`else
  localparam int LANES = 3;
`endif
  localparam int PATH_VALUES = 256;
  localparam int PATH_BEATS = (PATH_VALUES + LANES - 1) / LANES;
  localparam int SYMBOL_BEATS = 2 * PATH_BEATS;
  localparam int BITS = 1024;
  localparam int READS = 512;
  localparam int READ_EDGES = 3;
  localparam int SWEEP_WAIT = 512;
  localparam int READ_GAP = 8;
  localparam int NEAR = 4;
  localparam int SUM_MAX = 4095;
  localparam int SUM_MIN = -4096;
  localparam int COUNT_MAX = 7;
  localparam int WATCHDOG_CYCLES = 400000;

  // value mixes
  localparam int MIXED = 0;
  localparam int SMALL = 1;
  localparam int EXTREME = 2;
  localparam int HIGH = 3;
  localparam int LOW = 4;

  // weight mixes
  localparam int ANY_WEIGHT = 0;
  localparam int HEAVY = 1;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        sym_valid = 1'b0;
  logic        sym_first = 1'b0;
  logic [LANES*12-1:0] sym_data = '0;
  logic [LANES-1:0]    sym_erase = '0;
  logic        psum_rd = 1'b0;
  logic        psum_valid;
  logic [31:0] psum_data;
  logic [1:0]  part_id = '0;
  logic        cfg_valid = 1'b0;
  logic [2:0]  cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  divrx_comb dut (
      .core_clk  (core_clk),
      .sym_valid (sym_valid),
      .sym_first (sym_first),
      .sym_data  (sym_data),
      .sym_erase (sym_erase),
      .psum_rd   (psum_rd),
      .psum_valid(psum_valid),
      .psum_data (psum_data),
      .core_rst_n(core_rst_n),
      .part_id   (part_id),
      .cfg_valid (cfg_valid),
      .cfg_addr  (cfg_addr),
      .cfg_data  (cfg_data),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
  );

  // run settings
  string test_name = "forward";
  int unsigned seed = 1;
  real core_period = 7.518;
  int errors = 0;
  int cycle = 0;
  int unsigned random_state = 1;

  // stimulus settings
  int value_mix = MIXED;
  int weight_mix = ANY_WEIGHT;
  int erase_percent = 10;
  int first_alone_percent = 5;
  int noise_write_percent = 5;
  int read_gap_percent = 20;
  int absent_noise_percent = 30;
  logic [34:0] pending_q[$];

  // reference of the partition
  int sum_ref[2][BITS];
  int count_ref[2][BITS];
  logic [31:0] shadow[5];
  logic [31:0] active[5];
  logic [4:0] shadow_set = '0;
  bit active_set = 0;
  int beat = SYMBOL_BEATS;
  int read_index = 0;
  int due_q[$];
  int index_q[$];
  logic [31:0] word_q[$];
  int recent[2][BITS/2][3];
  int last_half[2][BITS/2];
  bit in_reset = 1;
  int release_cycle = 0;
  int last_beat_cycle = -100;

  // what the stimulus reached
  int near[NEAR+1][2];
  int forwards[4][8];
  int crossings[4][4][2][2];
  int updates = 0;
  int erased = 0;
  int absent = 0;
  int absent_noise = 0;
  int clamps_high = 0;
  int clamps_low = 0;
  int count_limits = 0;
  int firsts_alone = 0;
  int firsts_inside = 0;
  int writes_at_first = 0;
  int writes_inside = 0;
  int ignored_writes = 0;
  int words_checked = 0;
  int words_nonzero = 0;
  int resets = 0;

  // Messages

  function automatic string stamp();
    return $sformatf("%10.1f ns %7d", $realtime, cycle);
  endfunction

  function automatic void note(string text);
    $display("%s  %s", stamp(), text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("%s  ERROR %s", stamp(), text);
    if (errors == 20) $display("%s  further errors are counted only", stamp());
  endfunction

  function automatic void require(bit reached, string what);
    if (!reached) fail({"stimulus never reached ", what});
  endfunction

  task automatic finish_run();
    $display("%s  %0d updates, %0d erased lanes, %0d idle lanes (%0d with noise), %0d words compared (%0d nonzero), %0d resets, %0d errors",
             stamp(), updates, erased, absent, absent_noise, words_checked, words_nonzero, resets, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Random numbers

  // xorshift, so that every simulator draws the same stimulus
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Interleaver

  function automatic int multiplier(int pattern);
    case (pattern)
      0: return 173;
      1: return 331;
      2: return 421;
      default: return 77;
    endcase
  endfunction

  function automatic int group_size(int pattern);
    return 1 << pattern;
  endfunction

  // value m of the path in a lane of beat q, which is subcarrier 4m + j
  function automatic int lane_value(int q, int lane);
    return LANES * (q % PATH_BEATS) + lane;
  endfunction

  function automatic bit lane_present(int q, int lane);
    return lane_value(q, lane) < PATH_VALUES;
  endfunction

  function automatic int coded_bit(logic [31:0] control, int q, int lane, int partition);
    int pattern, position, slice, subcarrier;
    pattern = int'(control[1:0]);
    position = int'(control[4:2]);
    slice = 2 * position + q / PATH_BEATS;
    subcarrier = 4 * lane_value(q, lane) + partition;
    return (multiplier(pattern) * subcarrier + slice * (512 >> pattern) + slice % 4) % BITS;
  endfunction

  function automatic int weight_of(int q, int lane, int partition);
    int path, subband;
    logic [31:0] weights;
    path = q / PATH_BEATS;
    subband = (4 * lane_value(q, lane) + partition) >> 6;
    weights = active[2 * path + subband / 8];
    return int'(weights[4 * (subband % 8) +: 4]);
  endfunction

  // Reference model, fed with the inputs that the partition samples

  function automatic void clear_model();
    for (int g = 0; g < 2; g++) begin
      for (int b = 0; b < BITS; b++) begin
        sum_ref[g][b] = 0;
        count_ref[g][b] = 0;
      end
      for (int w = 0; w < BITS / 2; w++) begin
        for (int i = 0; i < 3; i++) recent[g][w][i] = -100;
        last_half[g][w] = 0;
      end
    end
    shadow_set = '0;
    active_set = 0;
    beat = SYMBOL_BEATS;
    read_index = 0;
    due_q.delete();
    index_q.delete();
    word_q.delete();
  endfunction

  function automatic void add_copy(int g, int b, int u);
    int word, half, distance, total, seen;
    word = b >> 1;
    half = b & 1;
    seen = 0;
    for (int i = 0; i < 3; i++) begin
      distance = cycle - recent[g][word][i];
      if (distance >= 1 && distance <= 3) seen |= 1 << (distance - 1);
    end
    forwards[(b >> 2) % 4][seen]++;
    distance = cycle - recent[g][word][0];
    if (distance >= 1 && distance <= NEAR) begin
      near[distance][half != last_half[g][word]]++;
      if (distance <= 3) crossings[(b >> 2) % 4][distance][last_half[g][word]][half]++;
    end
    recent[g][word][2] = recent[g][word][1];
    recent[g][word][1] = recent[g][word][0];
    recent[g][word][0] = cycle;
    last_half[g][word] = half;

    total = sum_ref[g][b] + u;
    if (total > SUM_MAX) begin
      total = SUM_MAX;
      clamps_high++;
    end
    if (total < SUM_MIN) begin
      total = SUM_MIN;
      clamps_low++;
    end
    sum_ref[g][b] = total;
    if (count_ref[g][b] == COUNT_MAX) count_limits++;
    else count_ref[g][b]++;
    updates++;
  endfunction

  function automatic void take_beat();
    int g, value;
    if (cycle - release_cycle < SWEEP_WAIT) fail("bench: beat inside the zero sweep");
    if (sym_first) begin
      if (shadow_set != 5'h1f) fail("bench: symbol before every shadow register was written");
      active = shadow;
      active_set = 1;
      beat = 0;
    end
    if (!active_set || beat >= SYMBOL_BEATS) begin
      fail("bench: beat outside a symbol");
      return;
    end
    g = int'(active[4][5]);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_present(beat, lane)) begin
        absent++;
      end else if (sym_erase[lane]) begin
        erased++;
      end else begin
        value = int'(signed'(sym_data[12*lane+:12]));
        add_copy(g, coded_bit(active[4], beat, lane, int'(part_id)),
                 (value * weight_of(beat, lane, int'(part_id))) >>> 3);
      end
    end
    beat++;
    last_beat_cycle = cycle;
  endfunction

  function automatic logic [15:0] half_word(int g, int b);
    return {3'(count_ref[g][b]), 13'(sum_ref[g][b])};
  endfunction

  function automatic void take_read();
    int g;
    if (cycle - release_cycle < SWEEP_WAIT) fail("bench: read inside the zero sweep");
    if (cycle - last_beat_cycle < READ_GAP) fail("bench: read too soon after a beat");
    if (!active_set || active[4][5] != shadow[4][5]) fail("bench: read-out parity not settled");
    g = int'(active[4][5]);
    due_q.push_back(cycle + 1 + READ_EDGES);
    index_q.push_back(g * READS + read_index);
    word_q.push_back({half_word(g, 2 * read_index + 1), half_word(g, 2 * read_index)});
    for (int h = 0; h < 2; h++) begin
      sum_ref[g][2*read_index+h] = 0;
      count_ref[g][2*read_index+h] = 0;
    end
    read_index = (read_index + 1) % READS;
  endfunction

  function automatic void model_edge();
    if (!core_rst_n) begin
      clear_model();
      in_reset = 1;
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      release_cycle = cycle;
    end

    if (sym_valid) begin
      take_beat();
    end else if (sym_first) begin
      firsts_alone++;
      if (active_set && beat > 0 && beat < SYMBOL_BEATS) firsts_inside++;
    end

    if (psum_rd) take_read();

    if (cfg_valid) begin
      if (cfg_addr <= 3'd4) begin
        if (sym_valid && sym_first) writes_at_first++;
        else if (active_set && beat > 0 && beat < SYMBOL_BEATS) writes_inside++;
        shadow[cfg_addr] = cfg_data;
        shadow_set[cfg_addr] = 1'b1;
      end else begin
        ignored_writes++;
      end
    end
  endfunction

  function automatic void check_outputs();
    logic [31:0] expected;
    int index;
    if (!core_rst_n) return;
    if (due_q.size() > 0 && due_q[0] == cycle) begin
      expected = word_q.pop_front();
      index = index_q.pop_front();
      void'(due_q.pop_front());
      words_checked++;
      if (expected != '0) words_nonzero++;
      if (psum_valid !== 1'b1) begin
        fail($sformatf("read %0d of parity %0d: psum_valid %b, expected 1", index % READS, index / READS,
                       psum_valid));
      end else if (psum_data !== expected) begin
        fail($sformatf("read %0d of parity %0d: psum_data %h, expected %h (half 1 count %0d sum %0d, half 0 count %0d sum %0d)",
                       index % READS, index / READS, psum_data, expected, expected[31:29],
                       $signed(expected[28:16]), expected[15:13], $signed(expected[12:0])));
      end
    end else if (psum_valid !== 1'b0) begin
      fail($sformatf("psum_valid %b without a read", psum_valid));
    end
  endfunction

  // Drivers

  // The reference takes the inputs at the edge where the partition samples
  // them, and the outputs are compared half a period later. Drivers change
  // the inputs on the falling edge.
  always @(posedge core_clk) begin
    model_edge();
    cycle++;
  end

  always @(negedge core_clk) check_outputs();

  task automatic tick();
    @(negedge core_clk);
  endtask

  function automatic void config_noise();
    cfg_valid = 1'b0;
    cfg_addr = 3'(random32());
    cfg_data = random32();
    if (chance(noise_write_percent)) begin
      cfg_valid = 1'b1;
      cfg_addr = 3'(5 + random_below(3));
    end
  endfunction

  // Inputs of a cycle with no beat and no read carry random data.
  function automatic void rest_inputs();
    sym_valid = 1'b0;
    sym_first = chance(first_alone_percent);
    sym_data = (LANES*12)'({random32(), random32()});
    sym_erase = LANES'(random32());
    psum_rd = 1'b0;
    config_noise();
  endfunction

  task automatic idle(int cycles);
    for (int n = 0; n < cycles; n++) begin
      rest_inputs();
      tick();
    end
  endtask

  function automatic logic [11:0] next_value();
    int value;
    case (value_mix)
      SMALL: value = random_below(129) - 64;
      EXTREME: value = chance(50) ? 2047 : -2048;
      HIGH: value = 1500 + random_below(548);
      LOW: value = -2048 + random_below(548);
      default: begin
        case (random_below(8))
          0: value = 2047;
          1: value = -2048;
          2: value = random_below(17) - 8;
          default: value = int'(signed'(12'(random32())));
        endcase
      end
    endcase
    return 12'(value);
  endfunction

  function automatic logic [31:0] new_weights();
    logic [31:0] weights;
    weights = random32();
    if (weight_mix == HEAVY) begin
      for (int i = 0; i < 8; i++) weights[4*i+2+:2] = 2'b11;
    end
    return weights;
  endfunction

  function automatic logic [31:0] new_control(int pattern, int position, int parity);
    logic [31:0] control;
    control = random32();
    control[1:0] = 2'(pattern);
    control[4:2] = 3'(position);
    control[5] = 1'(parity);
    return control;
  endfunction

  function automatic logic [31:0] random_control(int parity);
    int pattern;
    pattern = random_below(4);
    return new_control(pattern, random_below(group_size(pattern)), parity);
  endfunction

  // Writes wait in pending_q until a driver puts them on cfg_*.
  function automatic void queue_config(logic [31:0] control);
    int order[5];
    int pick, swap;
    for (int i = 0; i < 5; i++) order[i] = i;
    for (int i = 4; i > 0; i--) begin
      pick = random_below(i + 1);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    for (int i = 0; i < 5; i++) begin
      if (chance(15)) pending_q.push_back({3'(order[i]), random32()});
      pending_q.push_back({3'(order[i]), order[i] == 4 ? control : new_weights()});
    end
  endfunction

  function automatic void queue_weights();
    int count, address;
    count = 1 + random_below(4);
    for (int i = 0; i < count; i++) begin
      address = random_below(4);
      pending_q.push_back({3'(address), new_weights()});
    end
  endfunction

  function automatic void emit_pending();
    if (pending_q.size() > 0) begin
      {cfg_addr, cfg_data} = pending_q.pop_front();
      cfg_valid = 1'b1;
    end
  endfunction

  task automatic flush_pending();
    while (pending_q.size() > 0) begin
      rest_inputs();
      if (!chance(30)) emit_pending();
      tick();
    end
  endtask

  // A symbol of length beats. With carry, the pending writes go out during
  // the symbol, from the cycle of its sym_first on, and reach the next one.
  // At beat gap_at the beats pause for gap_length cycles, with sym_first
  // raised alone in the first of them.
  task automatic send_symbol(int length, bit carry = 0, int gap_at = -1, int gap_length = 0);
    if (!carry) flush_pending();
    for (int q = 0; q < length; q++) begin
      if (q == gap_at) begin
        for (int n = 0; n < gap_length; n++) begin
          rest_inputs();
          sym_first = (n == 0) || chance(50);
          if (carry) emit_pending();
          tick();
        end
      end
      rest_inputs();
      sym_valid = 1'b1;
      sym_first = (q == 0);
      // The lanes past value 255 carry 0 with sym_erase set. Some get noise
      // instead, which the partition must ignore as well.
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_present(q, lane)) begin
          sym_data[12*lane+:12] = next_value();
          sym_erase[lane] = chance(erase_percent);
        end else if (chance(absent_noise_percent)) begin
          sym_data[12*lane+:12] = next_value();
          sym_erase[lane] = chance(50);
          absent_noise++;
        end else begin
          sym_data[12*lane+:12] = '0;
          sym_erase[lane] = 1'b1;
        end
      end
      if (carry) emit_pending();
      tick();
    end
  endtask

  // Short symbols back to back with one configuration, so that their first
  // beats update the same words a symbol length apart.
  task automatic restart_chain(int symbols, int longest, bit carry = 0);
    for (int s = 0; s < symbols; s++) begin
      if (carry && chance(50)) queue_weights();
      send_symbol(1 + random_below(longest), carry);
    end
  endtask

  function automatic int inverse(int value);
    for (int x = 1; x < BITS; x += 2) begin
      if (value * x % BITS == 1) return x;
    end
    return 0;
  endfunction

  // Symbol one ends on path 1 and symbol two starts on path 0, so a bit of
  // symbol two can share a word with a bit of symbol one. Returns the length
  // of symbol one that puts such a pair delta cycles apart in the given bank
  // and halves, or -1.
  function automatic int find_restart(logic [31:0] first_control, logic [31:0] second_control, int delta,
                                      int bank, int early_half, int late_half);
    int pattern, slice, late_bit, subcarrier, length;
    pattern = int'(first_control[1:0]);
    slice = 2 * int'(first_control[4:2]) + 1;
    for (int q = 0; q < delta; q++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        late_bit = coded_bit(second_control, q, lane, int'(part_id));
        if (late_bit % 2 != late_half || (late_bit >> 2) % 4 != bank) continue;
        // subcarrier of the early bit in path 1 of symbol one
        subcarrier = inverse(multiplier(pattern)) *
                     ((late_bit - late_bit % 2 + early_half - slice * (512 >> pattern) - slice % 4) % BITS + BITS) % BITS;
        if (subcarrier % 4 != int'(part_id)) continue;
        length = PATH_BEATS + subcarrier / 4 / LANES + delta - q;
        if (length <= SYMBOL_BEATS) return length;
      end
    end
    return -1;
  endfunction

  function automatic logic [31:0] legal_control(int combination, int parity);
    int pattern;
    // the 15 legal pairs of pattern and position
    pattern = combination == 0 ? 0 : combination < 3 ? 1 : combination < 7 ? 2 : 3;
    return new_control(pattern, combination - group_size(pattern) + 1, parity);
  endfunction

  // Does nothing where no pair of legal configurations has such a pair of
  // updates in this partition. The second configuration is written during
  // symbol one.
  task automatic slice_restart(int delta, int bank, int early_half, int late_half, int parity);
    logic [31:0] first_control, second_control;
    int length, first_start, second_start, saved;
    length = -1;
    first_start = random_below(15);
    second_start = random_below(15);
    for (int m = 0; m < 15 && length < 0; m++) begin
      first_control = legal_control((first_start + m) % 15, parity);
      for (int n = 0; n < 15 && length < 0; n++) begin
        second_control = legal_control((second_start + n) % 15, parity);
        length = find_restart(first_control, second_control, delta, bank, early_half, late_half);
      end
    end
    if (length < 0) return;
    queue_config(first_control);
    flush_pending();
    pending_q.push_back({3'd4, second_control});
    saved = erase_percent;
    erase_percent = 0;
    send_symbol(length, 1);
    send_symbol(delta + random_below(64));
    erase_percent = saved;
  endtask

  // Sets both parity bits to the read-out's, with an erased first beat where
  // the active one differs.
  task automatic settle_parity(int parity);
    logic [31:0] control;
    flush_pending();
    if (shadow[4][5] != 1'(parity)) begin
      control = shadow[4];
      control[5] = 1'(parity);
      pending_q.push_back({3'd4, control});
      flush_pending();
    end
    if (!active_set || active[4] != shadow[4]) begin
      rest_inputs();
      sym_valid = 1'b1;
      sym_first = 1'b1;
      sym_erase = '1;
      tick();
    end
  endtask

  task automatic drain();
    while (due_q.size() > 0) idle(1);
  endtask

  // Reads all 512 words of one parity, or the first reads of them when a
  // reset is to cut the read-out.
  task automatic read_out(int parity, int reads = READS);
    int checked, nonzero, failed;
    checked = words_checked;
    nonzero = words_nonzero;
    failed = errors;
    settle_parity(parity);
    while (cycle - last_beat_cycle < READ_GAP || (cycle - last_beat_cycle < 20 && chance(50))) idle(1);
    for (int n = 0; n < reads; n++) begin
      while (chance(read_gap_percent)) idle(1);
      rest_inputs();
      psum_rd = 1'b1;
      tick();
    end
    if (reads < READS) return;
    drain();
    note($sformatf("read-out of parity %0d: %0d words, %0d nonzero, %0d errors", parity,
                   words_checked - checked, words_nonzero - nonzero, errors - failed));
    idle(random_below(9));
  endtask

  // Resets the partition, lets the zero sweep run and writes every shadow
  // register before the sweep window ends.
  task automatic reset_partition(int partition);
    int length;
    length = 8 + random_below(5);
    pending_q.delete();
    for (int n = 0; n < length; n++) begin
      rest_inputs();
      core_rst_n = 1'b0;
      if (n == length / 2) part_id = 2'(partition);
      tick();
    end
    core_rst_n = 1'b1;
    resets++;
    note($sformatf("reset released, part_id %0d", partition));
    queue_config(random_control(random_below(2)));
    for (int n = 0; n < SWEEP_WAIT; n++) begin
      rest_inputs();
      if (n >= SWEEP_WAIT - 100 && chance(30)) emit_pending();
      tick();
    end
    flush_pending();
  endtask

  // Tests

  task automatic run_forward();
    for (int part = 0; part < 4; part++) begin
      reset_partition(part);
      for (int parity = 0; parity < 2; parity++) begin
        value_mix = MIXED;
        weight_mix = ANY_WEIGHT;
        erase_percent = 10;
        queue_config(random_control(parity));
        send_symbol(SYMBOL_BEATS);

        for (int n = 0; n < 60; n++) begin
          if (chance(80)) queue_config(random_control(parity));
          value_mix = n % 3 == 0 ? EXTREME : MIXED;
          erase_percent = n % 4 == 0 ? 40 : n % 4 == 1 ? 0 : 10;
          restart_chain(3 + random_below(8), 4);
          if (chance(30)) idle(1 + random_below(3));
        end

        value_mix = MIXED;
        erase_percent = 10;
        for (int bank = 0; bank < 4; bank++) begin
          for (int delta = 1; delta <= 3; delta++) begin
            for (int halves = 0; halves < 4; halves++) slice_restart(delta, bank, halves / 2, halves % 2, parity);
          end
        end

        weight_mix = HEAVY;
        queue_config(random_control(parity));
        value_mix = HIGH;
        restart_chain(12, 4);
        value_mix = LOW;
        restart_chain(12, 4);
        weight_mix = ANY_WEIGHT;
        value_mix = MIXED;
        send_symbol(SYMBOL_BEATS);
        note($sformatf("restarts into parity %0d done", parity));

        read_out(parity);
        read_out(parity);
      end
    end

    for (int bank = 0; bank < 4; bank++) begin
      for (int distance = 1; distance <= 3; distance++) begin
        for (int halves = 0; halves < 4; halves++)
          require(crossings[bank][distance][halves/2][halves%2] > 0,
                  $sformatf("an update of half %0d and then of half %0d of a word in bank %0d, %0d cycles apart",
                            halves / 2, halves % 2, bank, distance));
      end
      for (int m = 1; m < 8; m++)
        require(forwards[bank][m] > 0, $sformatf("bank %0d forwarding from distances %b", bank, 3'(m)));
    end
    require(near[4][0] > 0, "two updates of one half 4 cycles apart");
    require(clamps_high > 0 && clamps_low > 0, "a sum clamped at both ends");
    require(count_limits > 0, "a copy count held at 7");
  endtask

  task automatic run_groups();
    int order[4];
    int parity, pick, swap;
    reset_partition(1);
    parity = random_below(2);
    for (int i = 0; i < 4; i++) order[i] = i;
    for (int i = 3; i > 0; i--) begin
      pick = random_below(i + 1);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end

    // one group of each pattern, in alternating parity
    for (int i = 0; i < 4; i++) begin
      parity = 1 - parity;
      value_mix = i % 2 == 0 ? MIXED : SMALL;
      erase_percent = 5 + 5 * i;
      for (int t = 0; t < group_size(order[i]); t++) begin
        queue_config(new_control(order[i], t, parity));
        send_symbol(SYMBOL_BEATS);
        idle(random_below(4) == 0 ? 0 : random_below(6));
      end
      note($sformatf("group of pattern %0d into parity %0d done", order[i], parity));
      read_out(parity);
      read_out(parity);
    end

    // groups of both parities open at once
    value_mix = MIXED;
    erase_percent = 10;
    for (int t = 0; t < 2; t++) begin
      queue_config(new_control(2, t, 0));
      send_symbol(SYMBOL_BEATS);
    end
    for (int t = 0; t < 2; t++) begin
      queue_config(new_control(1, t, 1));
      send_symbol(SYMBOL_BEATS);
    end
    read_out(1);
    for (int t = 2; t < 4; t++) begin
      queue_config(new_control(2, t, 0));
      send_symbol(SYMBOL_BEATS);
    end
    read_out(0);
    read_out(1);
    read_out(0);
    note("interleaved groups of both parities done");

    // full-scale groups that drive sums into both clamps
    weight_mix = HEAVY;
    erase_percent = 3;
    for (int i = 0; i < 2; i++) begin
      parity = 1 - parity;
      value_mix = i == 0 ? HIGH : LOW;
      for (int t = 0; t < 8; t++) begin
        queue_config(new_control(3, t, parity));
        send_symbol(SYMBOL_BEATS);
      end
      read_out(parity);
      read_out(parity);
    end
    note("saturating groups done");

    require(clamps_high > 0 && clamps_low > 0, "a sum clamped at both ends");
  endtask

  task automatic run_config();
    int parity, length, gap_at;
    reset_partition(2);
    noise_write_percent = 25;
    first_alone_percent = 25;
    parity = 0;

    // writes inside a symbol, and sym_first alone in a pause of its beats
    for (int n = 0; n < 16; n++) begin
      queue_config(random_control(parity));
      length = n % 4 == 0 ? SYMBOL_BEATS : 20 + random_below(SYMBOL_BEATS - 19);
      gap_at = 12 + random_below(length - 12);
      send_symbol(length, 1, gap_at, 1 + random_below(4));
      if (chance(50)) idle(random_below(5));
    end
    flush_pending();
    send_symbol(SYMBOL_BEATS);
    note("symbols with writes and lone sym_first inside them done");
    read_out(parity);
    read_out(parity);

    // weight writes in the cycle of sym_first, which reach only the next symbol
    parity = 1;
    for (int n = 0; n < 30; n++) begin
      queue_config(random_control(parity));
      flush_pending();
      restart_chain(4 + random_below(6), 4, 1);
      idle(random_below(3));
    end
    flush_pending();
    note("weight writes beside restarts done");

    // control writes in the cycle of sym_first, which reach only the next symbol
    for (int n = 0; n < 20; n++) begin
      pending_q.push_back({3'd4, random_control(parity)});
      send_symbol(1 + random_below(8), 1);
    end
    send_symbol(SYMBOL_BEATS);
    note("control writes beside restarts done");
    read_out(parity);
    read_out(parity);

    require(firsts_inside > 0, "sym_first alone inside a symbol");
    require(writes_at_first > 0, "a shadow write in the cycle of sym_first");
    require(writes_inside > 0, "a shadow write inside a symbol");
    require(ignored_writes > 0, "a write to addresses 5 to 7");
  endtask

  task automatic run_reset();
    reset_partition(3);

    // a reset in the middle of a symbol, then both parities read as zero
    value_mix = MIXED;
    queue_config(random_control(0));
    send_symbol(SYMBOL_BEATS);
    restart_chain(6, 3);
    queue_config(random_control(1));
    send_symbol(SYMBOL_BEATS);
    queue_config(random_control(1));
    send_symbol(40 + random_below(SYMBOL_BEATS - 40));
    reset_partition(0);
    read_out(0);
    read_out(1);
    note("reset inside a symbol done");

    // a reset during forwarding
    queue_config(random_control(1));
    send_symbol(SYMBOL_BEATS);
    restart_chain(5, 2);
    reset_partition(1);
    read_out(1);
    read_out(0);
    note("reset during restarts done");

    // a reset that cuts a read-out, which then starts again at word 0
    queue_config(random_control(0));
    send_symbol(SYMBOL_BEATS);
    read_out(0, 100 + random_below(300));
    reset_partition(2);
    queue_config(random_control(0));
    send_symbol(SYMBOL_BEATS);
    restart_chain(8, 4);
    queue_config(random_control(1));
    send_symbol(SYMBOL_BEATS);
    read_out(0);
    read_out(1);
    read_out(0);
    read_out(1);
    note("reset inside a read-out done");
  endtask

  // Main sequence

  initial begin
    for (int d = 0; d <= NEAR; d++) begin
      near[d][0] = 0;
      near[d][1] = 0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int m = 0; m < 8; m++) forwards[bank][m] = 0;
      for (int d = 0; d < 4; d++) begin
        for (int h = 0; h < 4; h++) crossings[bank][d][h/2][h%2] = 0;
      end
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = (seed * 32'h9e37_79b9) ^ 32'h2545_f491;
    for (int i = 0; i < test_name.len(); i++) random_state = random_state * 31 + test_name[i];
    if (random_state == 0) random_state = 32'h1234_5679;
    note($sformatf("test %s, seed %0d, core period %0.3f ns, LANES %0d, %0d beats a symbol", test_name, seed,
                   core_period, LANES, SYMBOL_BEATS));
    clear_model();

    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(core_period * WATCHDOG_CYCLES);
        fail($sformatf("watchdog: run longer than %0d cycles", WATCHDOG_CYCLES));
        finish_run();
      end
    join_none

    case (test_name)
      "forward": run_forward();
      "groups": run_groups();
      "config": run_config();
      "reset": run_reset();
      default: fail({"unknown test ", test_name});
    endcase
    note($sformatf("near updates by distance 1 to 4, same half: %0d %0d %0d %0d, other half: %0d %0d %0d %0d",
                   near[1][0], near[2][0], near[3][0], near[4][0], near[1][1], near[2][1], near[3][1],
                   near[4][1]));
    for (int bank = 0; bank < 4; bank++) begin
      note($sformatf("bank %0d updates by earlier updates of the word 1, 2, 3 cycles before: none %0d, 1 %0d, 2 %0d, 1+2 %0d, 3 %0d, 1+3 %0d, 2+3 %0d, all %0d",
                     bank, forwards[bank][0], forwards[bank][1], forwards[bank][2], forwards[bank][3],
                     forwards[bank][4], forwards[bank][5], forwards[bank][6], forwards[bank][7]));
    end
    note($sformatf("%0d sums clamped high, %0d low, %0d counts held at 7, %0d lone sym_first (%0d inside a symbol)",
                   clamps_high, clamps_low, count_limits, firsts_alone, firsts_inside));
    finish_run();
  end

endmodule
