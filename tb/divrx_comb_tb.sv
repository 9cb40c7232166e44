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

  // Memory test. A test takes one operation per cycle and a few cycles of
  // start, quiet time and compare, so its length is bounded loosely.
  localparam int BIST_OPERATIONS = 4 * 2560 + 5 * 256;
  localparam int BIST_SLACK = 40;
  localparam int BIST_LONGEST = BIST_OPERATIONS + BIST_SLACK;
  localparam int BIST_HOLD = 600;
  localparam int ACCUMULATION_EDGES = 6;

  // value mixes
  localparam int MIXED = 0;
  localparam int SMALL = 1;
  localparam int EXTREME = 2;
  localparam int HIGH = 3;
  localparam int LOW = 4;

  // weight mixes
  localparam int ANY_WEIGHT = 0;
  localparam int HEAVY = 1;

  // memory test states
  localparam int BIST_IDLE = 0;
  localparam int BIST_RUN = 1;
  localparam int BIST_DONE = 2;
  localparam int BIST_LOST = 3;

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
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;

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
      .scan_out  (scan_out),
      .bist_start(bist_start),
      .bist_done (bist_done),
      .bist_fail (bist_fail)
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

  // reference of the memory test
  int bist_state = BIST_IDLE;
  bit bist_armed = 0;
  bit bist_used = 0;
  logic bist_result = 1'b0;
  bit bist_waiting = 0;
  int bist_edges = 0;
  int bist_start_cycle = 0;
  int bist_cycles = 0;
  int bist_tests = 0;
  int bist_passes = 0;
  int test_mode_percent = 0;
  int loose_q[$];

  // set by an edge with scan_en at 1, cleared by a core reset
  bit shifted = 0;

  // what the function was doing at each start
  int starts_idle = 0;
  int starts_beat = 0;
  int starts_accumulating = 0;
  int starts_reading = 0;
  int starts_sweeping = 0;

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
    loose_q.delete();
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
    if (bist_state != BIST_IDLE) begin
      loose_q.push_back(cycle + 1 + READ_EDGES);
      return;
    end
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

  // A start needs bist_start at 0 on an edge after the reset, the first one
  // aside, since in the chip that sample is the reset value of the top's pin
  // register. Only the first rise after a reset counts. The test begins on
  // the next edge with scan_en at 0, so each edge of scan_en before it moves
  // bist_done one cycle later. Reads in flight at the start are abandoned,
  // so their outputs are no longer judged.
  function automatic void bist_edge();
    if (!core_rst_n) begin
      bist_state = BIST_IDLE;
      bist_armed = 0;
      bist_used = 0;
      bist_waiting = 0;
      bist_edges = 0;
      return;
    end
    bist_edges++;

    if (bist_state == BIST_RUN && bist_waiting) begin
      if (scan_en) begin
        if (!bist_start) fail("bench: bist_start fell before the test began");
        bist_start_cycle++;
      end else begin
        bist_waiting = 0;
      end
    end

    if (!bist_start) begin
      if (bist_edges >= 2) bist_armed = 1;
    end else if (bist_armed && !bist_used) begin
      bist_used = 1;
      bist_state = BIST_RUN;
      bist_start_cycle = cycle;
      bist_waiting = 1;
      bist_tests++;
      if (cycle - release_cycle < SWEEP_WAIT / 2) starts_sweeping++;
      else if (sym_valid) starts_beat++;
      else if (cycle - last_beat_cycle <= ACCUMULATION_EDGES) starts_accumulating++;
      else if (psum_rd || due_q.size() > 0) starts_reading++;
      else starts_idle++;
      while (due_q.size() > 0) begin
        loose_q.push_back(due_q.pop_front());
        void'(index_q.pop_front());
        void'(word_q.pop_front());
      end
    end
  endfunction

  function automatic void model_edge();
    bist_edge();
    if (!core_rst_n) begin
      clear_model();
      in_reset = 1;
      shifted = 0;
      return;
    end

    // On a netlist this edge shifts every scan chain, the test registers
    // included, so no output is defined until the next core reset.
    if (scan_en) shifted = 1;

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
    if (!core_rst_n || shifted) return;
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
    end else if (loose_q.size() > 0 && loose_q[0] == cycle) begin
      void'(loose_q.pop_front());
    end else if (psum_valid !== 1'b0) begin
      fail($sformatf("psum_valid %b without a read", psum_valid));
    end
  endfunction

  // bist_done and bist_fail in every cycle from the reset on, until an edge
  // with scan_en at 1
  function automatic void check_bist();
    int taken, longest;
    if (in_reset) begin
      if (bist_done !== 1'b0 || bist_fail !== 1'b0)
        fail($sformatf("bist_done %b, bist_fail %b in reset, expected 0", bist_done, bist_fail));
      return;
    end
    if (!core_rst_n || shifted) return;
    taken = cycle - 1 - bist_start_cycle;
    case (bist_state)
      BIST_RUN: begin
        longest = BIST_LONGEST;
        if (bist_done === 1'b1) begin
          bist_state = BIST_DONE;
          note($sformatf("bist_done after %0d cycles, bist_fail %b", taken, bist_fail));
          if (taken < BIST_OPERATIONS || taken > longest)
            fail($sformatf("memory test took %0d cycles, expected %0d to %0d", taken, BIST_OPERATIONS, longest));
          bist_result = bist_fail;
          if (bist_fail !== 1'b0) fail($sformatf("bist_fail %b at bist_done, expected 0", bist_fail));
          else bist_passes++;
          if (bist_cycles == 0) begin
            bist_cycles = taken;
            $display("FIGURE bist_cycles %0d", taken);
          end else if (taken != bist_cycles) begin
            fail($sformatf("memory test took %0d cycles, the first one of this run %0d", taken, bist_cycles));
          end
        end else if (bist_done !== 1'b0) begin
          fail($sformatf("bist_done %b during the test", bist_done));
        end else if (taken > longest) begin
          fail($sformatf("no bist_done %0d cycles after the start", taken));
          bist_state = BIST_LOST;
        end else if (bist_fail !== 1'b0) begin
          fail($sformatf("bist_fail %b during a test of fault-free memories", bist_fail));
        end
      end
      BIST_DONE: begin
        if (bist_done !== 1'b1 || bist_fail !== bist_result)
          fail($sformatf("bist_done %b, bist_fail %b after the test, expected them held at 1 and %b", bist_done,
                         bist_fail, bist_result));
      end
      BIST_IDLE: begin
        if (bist_done !== 1'b0 || bist_fail !== 1'b0)
          fail($sformatf("bist_done %b, bist_fail %b with no test since the reset", bist_done, bist_fail));
      end
      default: ;
    endcase
  endfunction

  // Drivers

  // The reference takes the inputs at the edge where the partition samples
  // them, and the outputs are compared half a period later. Drivers change
  // the inputs on the falling edge.
  always @(posedge core_clk) begin
    model_edge();
    cycle++;
  end

  always @(negedge core_clk) begin
    check_outputs();
    check_bist();
  end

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
  // register before the sweep window ends. With first_low, bist_start is 0
  // on the first edge after the release only.
  task automatic reset_partition(int partition, bit first_low = 0);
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
      if (first_low && n < 2) bist_start = n == 1;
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

  // Memory test

  // Raises bist_start for the next edge, which must start a test.
  task automatic raise_start();
    bist_start = 1'b1;
    rest_inputs();
    tick();
    if (bist_state != BIST_RUN) fail("bench: bist_start rose but no test is due");
  endtask

  // Waits for bist_done with the function idle. bist_start falls and rises
  // again on as many random cycles, and falls for good high_cycles after the
  // start when that is given.
  task automatic await_done(int changes = 0, int high_cycles = -1);
    int at[$];
    int flipped, elapsed;
    logic level;
    for (int i = 0; i < changes; i++) at.push_back(1 + random_below(BIST_OPERATIONS - 20));
    at.sort();
    flipped = 0;
    while (bist_state == BIST_RUN) begin
      elapsed = cycle - bist_start_cycle;
      rest_inputs();
      level = high_cycles < 0 || elapsed <= high_cycles;
      if (at.size() > 0 && elapsed >= at[0]) begin
        void'(at.pop_front());
        flipped = 1 + random_below(4);
      end
      bist_start = flipped > 0 ? !level : level;
      if (flipped > 0) flipped--;
      if (test_mode_percent > 0 && chance(test_mode_percent)) test_mode = !test_mode;
      tick();
    end
    test_mode = 1'b0;
  endtask

  // Holds the function idle for a number of cycles, with as many falls and
  // rises of bist_start, which must not start a test.
  task automatic hold_start(int cycles, int changes);
    int at[$];
    for (int i = 0; i < changes; i++) at.push_back(random_below(cycles - 8));
    at.sort();
    for (int n = 0; n < cycles; n++) begin
      rest_inputs();
      if (at.size() > 0 && n >= at[0]) begin
        void'(at.pop_front());
        bist_start = ~bist_start;
        tick();
        rest_inputs();
        bist_start = ~bist_start;
      end
      tick();
    end
  endtask

  // Collects psum_data of the valid outputs of one pass of reads.
  task automatic read_pass(ref logic [31:0] words[$]);
    words.delete();
    for (int n = 0; n < READS + READ_EDGES + 2; n++) begin
      rest_inputs();
      psum_rd = n < READS;
      tick();
      if (psum_valid === 1'b1) words.push_back(psum_data);
    end
  endtask

  // After the test the function reaches no memory until a reset, so a
  // read-out clears nothing and a second one returns the same words.
  task automatic read_twice();
    logic [31:0] first[$];
    logic [31:0] second[$];
    int differ;
    read_pass(first);
    read_pass(second);
    differ = 0;
    for (int n = 0; n < first.size() && n < second.size(); n++) differ += first[n] !== second[n];
    if (first.size() != second.size() || differ > 0)
      fail($sformatf("read-outs after the test differ: %0d and %0d words, %0d differ", first.size(), second.size(),
                     differ));
    note($sformatf("two read-outs after the test: %0d words each, %0d differ", first.size(), differ));
  endtask

  // Idles until the test has run for elapsed cycles.
  task automatic idle_until(int elapsed);
    while (cycle - bist_start_cycle < elapsed) idle(1);
  endtask

  task automatic require_pass(string what);
    if (bist_state != BIST_DONE) fail({"no bist_done after ", what});
    note({what, " done"});
  endtask

  // Runs symbols and read-outs of both parities until the given number of
  // cycles has passed since the reset, starting with the zero sweep's result.
  task automatic workload_for(int cycles);
    int parity;
    read_out(0);
    read_out(1);
    parity = random_below(2);
    while (cycle - release_cycle < cycles) begin
      queue_config(random_control(parity));
      send_symbol(SYMBOL_BEATS);
      restart_chain(2 + random_below(6), 4);
      send_symbol(SYMBOL_BEATS);
      read_out(parity);
      parity = 1 - parity;
    end
    read_out(parity);
    read_out(1 - parity);
  endtask

  // A core reset, then the zero sweep's result and a normal workload.
  task automatic return_to_function();
    int parity;
    bist_start = 1'b0;
    reset_partition(random_below(4));
    read_out(0);
    read_out(1);
    parity = random_below(2);
    queue_config(random_control(parity));
    send_symbol(SYMBOL_BEATS);
    restart_chain(4 + random_below(6), 4);
    queue_config(random_control(parity));
    send_symbol(SYMBOL_BEATS);
    read_out(parity);
    read_out(parity);
    note("workload after the test done");
  endtask

  // Starts the test at a given beat of a symbol; beats go on for up to
  // three cycles, as they would in flight from the top.
  task automatic start_in_symbol();
    int at, length;
    queue_config(random_control(random_below(2)));
    flush_pending();
    at = 8 + random_below(SYMBOL_BEATS - 16);
    length = at + 1 + random_below(4);
    fork
      send_symbol(length);
      begin
        repeat (at) tick();
        bist_start = 1'b1;
      end
    join
    if (bist_state != BIST_RUN) fail("bench: no test started inside the symbol");
  endtask

  // Starts the test while the last beats of a symbol are still being
  // accumulated.
  task automatic start_in_accumulation();
    queue_config(random_control(random_below(2)));
    send_symbol(SYMBOL_BEATS);
    restart_chain(2 + random_below(4), 3);
    idle(random_below(3));
    raise_start();
  endtask

  // Starts the test on an edge with a read, after some of a read-out; reads
  // go on for up to two cycles.
  task automatic start_in_readout();
    int parity;
    parity = random_below(2);
    queue_config(random_control(parity));
    send_symbol(SYMBOL_BEATS);
    read_out(parity, 20 + random_below(READS - 40));
    rest_inputs();
    psum_rd = 1'b1;
    bist_start = 1'b1;
    tick();
    for (int n = random_below(3); n > 0; n--) begin
      rest_inputs();
      psum_rd = 1'b1;
      tick();
    end
    if (bist_state != BIST_RUN) fail("bench: no test started inside the read-out");
  endtask

  // Starts the test during the zero sweep after a reset.
  task automatic start_in_sweep();
    bist_start = 1'b0;
    pending_q.delete();
    for (int n = 0; n < 8 + random_below(5); n++) begin
      rest_inputs();
      core_rst_n = 1'b0;
      tick();
    end
    core_rst_n = 1'b1;
    resets++;
    idle(4 + random_below(200));
    raise_start();
  endtask

  task automatic run_bist();
    reset_partition(random_below(4));

    // one test with bist_start held, then falls and rises after it
    idle(1 + random_below(20));
    raise_start();
    await_done();
    require_pass("test with bist_start held");
    hold_start(BIST_HOLD, 0);
    hold_start(BIST_HOLD, 3);
    note("bist_start after the test ignored");
    read_twice();

    // bist_start held through a reset starts nothing
    reset_partition(random_below(4));
    workload_for(BIST_LONGEST + 200);
    note("bist_start held through a reset ignored");

    // nor does a 0 on the first edge after the reset alone
    reset_partition(random_below(4), 1);
    workload_for(BIST_LONGEST + 200);
    note("bist_start at 0 on the first edge after a reset alone ignored");

    // a new rise starts a test that ignores falls and rises
    bist_start = 1'b0;
    idle(1 + random_below(4));
    raise_start();
    await_done(4);
    require_pass("test with falls and rises of bist_start");
    hold_start(BIST_HOLD, 2);

    return_to_function();
  endtask

  task automatic run_bist_modes();
    reset_partition(random_below(4));

    // a start with the function idle and both parities in use
    queue_config(random_control(0));
    send_symbol(SYMBOL_BEATS);
    queue_config(random_control(1));
    send_symbol(SYMBOL_BEATS);
    idle(ACCUMULATION_EDGES + random_below(20));
    raise_start();
    await_done(0, random_below(30));
    require_pass("test started with the function idle");

    reset_partition(random_below(4));
    start_in_symbol();
    await_done(0, random_below(30));
    require_pass("test started inside a symbol");

    reset_partition(random_below(4));
    start_in_accumulation();
    await_done(0, random_below(30));
    require_pass("test started during an accumulation");

    reset_partition(random_below(4));
    start_in_readout();
    await_done(0, random_below(30));
    require_pass("test started inside a read-out");

    start_in_sweep();
    await_done(0, random_below(30));
    require_pass("test started during the zero sweep");

    return_to_function();

    require(starts_idle > 0, "a test started with the function idle");
    require(starts_beat > 0, "a test started on a beat");
    require(starts_accumulating > 0, "a test started during an accumulation");
    require(starts_reading > 0, "a test started during a read-out");
    require(starts_sweeping > 0, "a test started during the zero sweep");
  endtask

  task automatic run_bist_abort();
    reset_partition(random_below(4));
    raise_start();
    await_done(0, random_below(30));
    require_pass("test before the aborts");

    // a reset in the start's quiet cycles, then no test
    reset_partition(random_below(4));
    idle(1 + random_below(10));
    raise_start();
    idle(random_below(8));
    bist_start = 1'b0;
    reset_partition(random_below(4));
    workload_for(BIST_LONGEST + 200);
    note("reset early in the test done");

    // a reset in the middle with bist_start held, then no test until a rise
    idle(1 + random_below(10));
    raise_start();
    idle_until(100 + random_below(BIST_OPERATIONS - 200));
    reset_partition(random_below(4));
    workload_for(BIST_LONGEST + 200);
    bist_start = 1'b0;
    idle(1 + random_below(4));
    raise_start();
    await_done(0, random_below(30));
    require_pass("test after a reset in the middle");

    // a reset in the last cycles before bist_done
    reset_partition(random_below(4));
    idle(1 + random_below(10));
    raise_start();
    idle_until(bist_cycles - random_below(12));
    bist_start = 1'b0;
    reset_partition(random_below(4));
    workload_for(BIST_LONGEST + 200);
    note("reset late in the test done");
  endtask

  // After a shift the outputs say nothing, so wait a fixed time, long enough
  // for the RTL to finish the test, and never for bist_done. A core reset
  // must then clear bist_done and bist_fail, and a new test must pass.
  task automatic repeat_after_shift(string what);
    int high_cycles;
    high_cycles = 1 + random_below(30);
    while (cycle - bist_start_cycle < BIST_LONGEST) begin
      rest_inputs();
      if (cycle - bist_start_cycle > high_cycles) bist_start = 1'b0;
      tick();
    end
    bist_start = 1'b0;
    note({what, ": outputs not judged until the reset"});
    reset_partition(random_below(4));
    raise_start();
    await_done(0, random_below(30));
    require_pass({"test repeated after ", what});
    return_to_function();
  endtask

  task automatic run_bist_scan();
    // a test with test_mode toggling
    reset_partition(random_below(4));
    raise_start();
    test_mode_percent = 2;
    await_done(0, random_below(30));
    test_mode_percent = 0;
    require_pass("test with test_mode toggling");

    // scan_en in the middle of the test, in its last cycles, and on the one
    // edge after the test began
    for (int place = 0; place < 3; place++) begin
      reset_partition(random_below(4));
      raise_start();
      case (place)
        0: idle_until(100 + random_below(BIST_OPERATIONS - 200));
        1: idle_until(bist_cycles - 10 - random_below(6));
        default: idle(1);
      endcase
      note($sformatf("scan_en from the test's edge %0d", cycle - bist_start_cycle));
      for (int n = place == 2 ? 1 : 1 + random_below(8); n > 0; n--) begin
        rest_inputs();
        scan_en = 1'b1;
        tick();
      end
      scan_en = 1'b0;
      case (place)
        0: repeat_after_shift("a test cut by scan_en");
        1: repeat_after_shift("a test cut by scan_en in its last cycles");
        default: repeat_after_shift("a test cut by scan_en on its second edge");
      endcase
    end

    // A rise under scan_en waits for it to fall. The edges under scan_en
    // shift a netlist's chains as well, so that test is not judged either.
    reset_partition(random_below(4));
    scan_en = 1'b1;
    idle(1 + random_below(4));
    bist_start = 1'b1;
    idle(1 + random_below(6));
    scan_en = 1'b0;
    if (bist_state != BIST_RUN) fail("bench: no start under scan_en");
    repeat_after_shift("a test started under scan_en");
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
      "bist": run_bist();
      "bist_modes": run_bist_modes();
      "bist_abort": run_bist_abort();
      "bist_scan": run_bist_scan();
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
