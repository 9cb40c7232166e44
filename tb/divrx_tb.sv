// DIVRX top-level testbench
`timescale 1ns / 1ps

module divrx_tb;
  import divrx_tb_pkg::*;

  // llr_ready modes
  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_RANDOM = 2;

  // orders of a double reset
  localparam int TOGETHER = 0;
  localparam int CORE_FIRST = 1;
  localparam int FEC_FIRST = 2;

  localparam int SYMBOL_CYCLES_LIMIT = 1089;

  // Values per cycle into each partition, and the cycles of the buffer read
  // that accumulates one symbol. The count comes from the build's define,
  // as in the RTL's package, because a netlist run has no package.
`ifdef DIVRX_LANES
  localparam int LANES = `DIVRX_LANES;
`else
  localparam int LANES = 3;
`endif
  localparam int READ_CYCLES = 2 * ((256 + LANES - 1) / LANES);
  localparam bit BOTH_PORTS = LANES == 3;
  localparam real FEC_PERIOD = 10.0;

  // Memory test length in core edges, from the first edge that sees
  // bist_start at 1 to the first that sees bist_done at 1. Beside the
  // operations it holds the pin registers, the four quiet cycles ahead of
  // the first operation, the stage register and the four after the last.
  // At LANES 3 the top's sequence is the longest. At 1 and 2 every level
  // runs the partition's, and the partitions run one edge behind the top.
  localparam int BIST_OPERATIONS = BOTH_PORTS ? 4 * 2560 + 7 * 256 : 4 * 2560 + 5 * 256;
  localparam int BIST_CYCLES = BIST_OPERATIONS + (BOTH_PORTS ? 11 : 12);

  // edges after the start at which eq_ready may still be 1
  localparam int BIST_HOLD_EDGES = 3;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        eq_valid = 1'b0;
  logic        eq_ready;
  logic [47:0] eq_data = '0;
  logic        eq_cfg = 1'b0;
  logic        eq_last = 1'b0;
  logic        fec_clk = 1'b0;
  logic        fec_rst_n = 1'b0;
  logic        llr_valid;
  logic        llr_ready = 1'b0;
  logic [31:0] llr_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  divrx dut (
      .core_clk  (core_clk),
      .core_rst_n(core_rst_n),
      .eq_valid  (eq_valid),
      .eq_ready  (eq_ready),
      .eq_data   (eq_data),
      .eq_cfg    (eq_cfg),
      .eq_last   (eq_last),
      .fec_clk   (fec_clk),
      .fec_rst_n (fec_rst_n),
      .llr_valid (llr_valid),
      .llr_ready (llr_ready),
      .llr_data  (llr_data),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in),
      .scan_out  (scan_out),
      .bist_start(bist_start),
      .bist_done (bist_done),
      .bist_fail (bist_fail)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 7.518;
  real core_half = 3.759;
  real fec_phase = 0.0;
  real core_edge_time = 0.0;
  real fec_edge_time = 0.0;
  bit powered = 0;
  bit finished = 0;
  bit outputs_undefined = 0;
  int errors = 0;

  divrx_model model = new();

  // core side
  logic [49:0] stim_q[$];
  logic [47:0] packet_q[$];
  int unsigned core_cycle = 0;
  int unsigned beats_taken = 0;
  int unsigned data_symbols = 0;
  int unsigned core_resets = 0;
  logic core_ready_before = 1'b0;
  bit core_reset_edge = 0;
  bit core_ready_seen = 0;
  bit after_wrong_length = 0;
  int unsigned symbols_wrong_seen = 0;
  bit beat_taken = 0;
  int valid_gap_percent = 0;
  bit spacing_known = 0;
  int unsigned last_first_cycle = 0;
  int unsigned max_spacing = 0;
  int unsigned pattern_spacing[4] = '{0, 0, 0, 0};
  bit check_spacing = 0;

  // eq_ready low stretches, and the end of the latest data symbol
  logic ready_last_edge = 1'b0;
  int unsigned symbol_end_cycle = 0;
  int unsigned fall_cycle = 0;
  int unsigned rise_cycle = 0;

  // scoreboard
  expected_t expected_q[$];
  int epoch = 0;
  int emit_group = -1;
  int emit_word = 0;
  int unsigned words_received = 0;
  int unsigned old_words_after_reset = 0;
  int unsigned groups_received = 0;
  int last_word_group = -1;
  int last_word_index = -1;
  int unsigned first_word_cycle = 0;
  int unsigned last_word_cycle = 0;

  // Cut groups. A double reset with a short overlap may clear the pointers,
  // so the groups of epochs below loose_below may end without a closing word.
  int cut_words = -1;
  int loose_below = 0;
  int unsigned closings_received = 0;
  real closing_time = 0.0;
  bit port_open = 0;
  int port_group = -1;

  // FEC side
  int unsigned fec_cycle = 0;
  int ready_mode = READY_ON;
  int ready_run = 0;
  bit stop_armed = 0;
  int stop_group = 0;
  int stop_word = 0;
  bit take_limited = 0;
  int unsigned take_limit = 0;
  real take_time = 0.0;
  bit hold_valid = 0;
  int fec_edges_in_reset = 0;
  real core_reset_time = 0.0;
  real fec_reset_time = 0.0;
  logic fec_valid_before = 1'b0;
  bit fec_reset_edge = 0;
  logic [31:0] hold_data = '0;

  // vector replay
  bit vector_active = 0;
  int vector_words = 0;
  int vector_model_index = 0;
  int vector_rx_index = 0;
  logic [51:0] vector_stim[16384];
  logic [32:0] vector_llr[4096];
  logic [32:0] vector_count[2];

  // memory test monitor
  bit bist_low_before = 0;
  bit bist_started = 0;
  bit bist_running = 0;
  int unsigned bist_edge = 0;
  int unsigned bist_start_edge = 0;
  int unsigned release_edges = 0;
  int bist_cycles = -1;
  int bist_figure = -1;
  int unsigned bist_tests = 0;
  int unsigned bist_completed = 0;
  int unsigned bist_aborted = 0;
  int unsigned bist_cut = 0;
  logic bist_done_before = 1'b0;
  logic bist_fail_before = 1'b0;

  // spacing after a group start mark inside an open group (review row V4)
  int unsigned early_reads_seen = 0;
  int mark_watch = 0;
  bit mark_queued = 0;
  int unsigned mark_in_group_spacings = 0;
  int unsigned mark_in_group_max = 0;

  function automatic string stamp();
    return $sformatf("%10.1f ns", $realtime);
  endfunction

  function automatic void note(string text);
    if (!finished) $display("%s  %s", stamp(), text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (finished) return;
    if (errors <= 25) $display("%s  ERROR %s", stamp(), text);
    if (errors == 25) $display("%s  further errors are counted only", stamp());
  endfunction

  task automatic finish_run();
    if (test_name == "workload") $display("FIGURE symbol_cycles %0d", max_spacing);
    if (test_name == "mark" && mark_in_group_spacings > 0) $display("FIGURE mark_in_group_cycles %0d", mark_in_group_max);
    if (test_name == "vectors" && bist_figure >= 0) $display("FIGURE bist_cycles %0d", bist_figure);
    if (bist_tests > 0)
      $display("%s  %0d memory tests started, %0d done, %0d aborted by a core reset", stamp(), bist_tests,
               bist_completed, bist_aborted);
    if (bist_cut > 0) $display("%s  %0d memory tests cut by scan_en", stamp(), bist_cut);
    $display("%s  %0d beats, %0d data symbols (%0d discarded, %0d of the wrong length), %0d values erased",
             stamp(), beats_taken, data_symbols, model.symbols_discarded, model.symbols_wrong, model.values_erased);
    $display("%s  %0d core resets, %0d groups, %0d words and %0d closing words received, %0d errors",
             stamp(), core_resets, groups_received, words_received, closings_received, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    finished = 1;
    $finish;
  endtask

  task automatic abort(string text);
    fail(text);
    finish_run();
  endtask

  // Clocks

  task automatic run_core_clock();
    forever begin
      #(core_half);
      core_clk = ~core_clk;
      core_edge_time = $realtime;
    end
  endtask

  task automatic run_fec_clock();
    #(fec_phase);
    forever begin
      fec_clk = ~fec_clk;
      fec_edge_time = $realtime;
      #(FEC_PERIOD / 2.0);
    end
  endtask

  // Keep asynchronous reset edges off the clock edges, where the order of
  // events inside one time step would decide the outcome.
  function automatic bit near_edge(real margin);
    real now;
    now = $realtime;
    if (now - core_edge_time < margin || core_edge_time + core_half - now < margin) return 1;
    if (now - fec_edge_time < margin || fec_edge_time + FEC_PERIOD / 2.0 - now < margin) return 1;
    return 0;
  endfunction

  task automatic avoid_edges(real margin = 0.15);
    while (near_edge(margin)) #0.1;
  endtask

  // Core-side driver and monitor

  always @(posedge core_clk) begin
    core_cycle++;
    if (outputs_undefined) begin
      ready_last_edge = 1'b0;
    end else if (core_rst_n !== 1'b1) begin
      if (powered && eq_ready !== 1'b0) fail($sformatf("eq_ready is %b while core_rst_n is low", eq_ready));
    end else if (powered) begin
      if (eq_ready !== 1'b0 && eq_ready !== 1'b1) fail($sformatf("eq_ready is %b", eq_ready));
      if (eq_ready !== core_ready_before && !core_reset_edge)
        fail($sformatf("eq_ready changed with the inputs of its own cycle at core cycle %0d", core_cycle));
      if (eq_valid && eq_ready === 1'b1) begin
        take_beat();
        beat_taken = 1;
      end

      if (eq_ready === 1'b1) core_ready_seen = 1;
      if (eq_ready === 1'b0 && ready_last_edge === 1'b1) fall_cycle = core_cycle;
      if (eq_ready === 1'b1 && ready_last_edge === 1'b0) rise_cycle = core_cycle;
      ready_last_edge = eq_ready;

      // A configuration beat between symbols of the right length is held off
      // only by the accumulation read of both buffer ports, once the core
      // domain has left reset.
      if (eq_valid && eq_cfg && eq_ready !== 1'b1 && core_ready_seen && !after_wrong_length
          && model.beats_in == 0 && !model.discarding && !in_read_window() && !bist_started)
        fail($sformatf("configuration beat (address %h) held off at core cycle %0d", eq_data[47:40], core_cycle));
    end else begin
      ready_last_edge = 1'b0;
    end
  end

  // The read that accumulates a symbol starts after the symbol's last beat,
  // and eq_ready is 0 through it when it reads both buffer ports.
  function automatic bit in_read_window();
    return BOTH_PORTS && fall_cycle > symbol_end_cycle && rise_cycle <= fall_cycle
           && core_cycle - fall_cycle < READ_CYCLES;
  endfunction

  // Memory test monitor. It applies the start rule at the pins: a start is
  // bist_start at 1 on an edge after one at 0, with scan_en at 0, once per
  // core reset. The edges just after a release are not taken as a 0, since
  // the reset synchronizer may still hold the level there.
  always @(posedge core_clk) begin
    bist_edge++;
    if (!powered) begin
      release_edges = 0;
    end else if (core_rst_n !== 1'b1) begin
      release_edges = 0;
      bist_low_before = 0;
      if (!outputs_undefined && (bist_done !== 1'b0 || bist_fail !== 1'b0))
        fail($sformatf("bist_done %b and bist_fail %b while core_rst_n is low", bist_done, bist_fail));
    end else begin
      release_edges++;
      if (!outputs_undefined) begin
        if ((bist_done !== 1'b0 && bist_done !== 1'b1) || (bist_fail !== 1'b0 && bist_fail !== 1'b1)) begin
          fail($sformatf("bist_done %b and bist_fail %b at core edge %0d", bist_done, bist_fail, bist_edge));
        end else begin
          if (bist_done_before === 1'b1 && bist_done === 1'b0) fail("bist_done fell without a core reset");
          if (bist_fail_before === 1'b1 && bist_fail === 1'b0) fail("bist_fail fell without a core reset");
          if (bist_fail === 1'b1 && bist_fail_before !== 1'b1)
            fail($sformatf("bist_fail rose at core edge %0d with fault-free memories", bist_edge));
          if (bist_done === 1'b1 && bist_done_before !== 1'b1) begin
            if (!bist_running) begin
              fail($sformatf("bist_done rose at core edge %0d with no memory test running", bist_edge));
            end else begin
              bist_running = 0;
              bist_completed++;
              bist_cycles = bist_edge - bist_start_edge;
              if (bist_cycles != BIST_CYCLES)
                fail($sformatf("memory test done after %0d core cycles, %0d expected", bist_cycles, BIST_CYCLES));
            end
          end
        end
      end

      if (bist_start === 1'b1 && bist_low_before && scan_en === 1'b0 && !bist_started) begin
        bist_started = 1;
        bist_running = 1;
        bist_start_edge = bist_edge;
        bist_tests++;
      end
      bist_low_before = bist_start === 1'b0 && release_edges > 2;

      // the function stays held until the next core reset
      if (!outputs_undefined && bist_started && bist_edge - bist_start_edge >= BIST_HOLD_EDGES && eq_ready !== 1'b0)
        fail($sformatf("eq_ready is %b %0d core cycles after the memory test started", eq_ready,
                       bist_edge - bist_start_edge));
    end
    bist_done_before = bist_done;
    bist_fail_before = bist_fail;
  end

  always @(negedge core_clk) begin
    core_ready_before = eq_ready;
    core_reset_edge = 0;
    if (beat_taken) eq_valid = 1'b0;
    beat_taken = 0;
    if (finished || eq_valid) begin
    end else if (stim_q.size() > 0 && (valid_gap_percent == 0 || random_range(0, 99) >= valid_gap_percent)) begin
      eq_valid = 1'b1;
      {eq_cfg, eq_last, eq_data} = stim_q[0];
    end else begin
      eq_cfg = random_word() % 2;
      eq_last = random_word() % 2;
      eq_data = {random_word(), random_word()};
    end
  end

  function automatic void take_beat();
    logic [49:0] beat;
    bit first;
    beat = stim_q.pop_front();
    beats_taken++;
    if (beat !== {eq_cfg, eq_last, eq_data}) fail("bench fault: the beat taken is not the one queued");
    first = model.take(beat[49], beat[48], beat[47:0]);

    // any beat may wait after a symbol of the wrong length
    if (first) after_wrong_length = 0;
    if (model.symbols_wrong != symbols_wrong_seen) after_wrong_length = 1;
    symbols_wrong_seen = model.symbols_wrong;

    // spacing of data symbols
    if (!beat[49] && model.beats_in == 0 && !model.discarding) symbol_end_cycle = core_cycle;
    if (first) begin
      data_symbols++;
      if (spacing_known) begin
        if (core_cycle - last_first_cycle > max_spacing) max_spacing = core_cycle - last_first_cycle;
        if (core_cycle - last_first_cycle > pattern_spacing[model.pattern])
          pattern_spacing[model.pattern] = core_cycle - last_first_cycle;
        if (check_spacing && core_cycle - last_first_cycle > SYMBOL_CYCLES_LIMIT)
          fail($sformatf("data symbol %0d starts %0d core cycles after the previous one",
                         data_symbols, core_cycle - last_first_cycle));
      end
      if (spacing_known && mark_watch > 0) begin
        if (mark_queued) begin
          mark_in_group_spacings++;
          if (core_cycle - last_first_cycle > mark_in_group_max) mark_in_group_max = core_cycle - last_first_cycle;
        end
        mark_watch--;
        mark_queued = symbol_queued(SYMBOL_BEATS - 1);
      end
      last_first_cycle = core_cycle;
      spacing_known = 1;
    end

    // A mark that reads out an open group delays the next two symbols. Each
    // spacing counts only if its symbol was queued in time, so that no idle
    // input is measured.
    if (model.early_reads != early_reads_seen) begin
      early_reads_seen = model.early_reads;
      mark_watch = 2;
      mark_queued = symbol_queued(0);
    end
    collect_words();
  endfunction

  // a data beat queued at the given place or later
  function automatic bit symbol_queued(int from);
    for (int i = from; i < stim_q.size(); i++) if (!stim_q[i][49]) return 1;
    return 0;
  endfunction

  // move the model's new words to the scoreboard
  function automatic void collect_words();
    expected_t entry;
    while (model.words.size() > 0) begin
      entry.data = model.words.pop_front();
      entry.group = model.group_words.pop_front();
      if (entry.group != emit_group) begin
        emit_group = entry.group;
        emit_word = 0;
      end
      entry.word = emit_word;
      entry.epoch = epoch;
      emit_word++;
      if (vector_active) begin
        if (vector_model_index >= vector_words)
          fail($sformatf("bench model gives word %0d, the vector file has %0d", vector_model_index, vector_words));
        else if (entry.data !== vector_llr[vector_model_index][31:0])
          fail($sformatf("bench model and vector file differ at word %0d: model %h, file %h",
                         vector_model_index, entry.data, vector_llr[vector_model_index][31:0]));
        vector_model_index++;
      end
      expected_q.push_back(entry);
    end
  endfunction

  // FEC-side driver and monitor

  always @(posedge fec_clk) begin
    fec_cycle++;
    if (outputs_undefined) begin
      hold_valid = 0;
    end else if (fec_rst_n !== 1'b1) begin
      // llr_valid falls within four edges, and a word taken before is delivered
      fec_edges_in_reset++;
      if (powered && fec_edges_in_reset <= 4 && llr_valid === 1'b1 && llr_ready) receive_word(llr_data);
      else if (powered && fec_edges_in_reset > 4 && llr_valid !== 1'b0)
        fail($sformatf("llr_valid is %b at the FEC edge %0d after fec_rst_n fell", llr_valid, fec_edges_in_reset));
      hold_valid = 0;
    end else if (powered) begin
      if (llr_valid !== 1'b0 && llr_valid !== 1'b1) fail($sformatf("llr_valid is %b", llr_valid));
      if (llr_valid !== fec_valid_before && !fec_reset_edge)
        fail($sformatf("llr_valid changed with the inputs of its own cycle at FEC cycle %0d", fec_cycle));
      if (hold_valid && llr_valid !== 1'b1)
        fail($sformatf("llr_valid fell without a transfer at FEC cycle %0d", fec_cycle));
      else if (hold_valid && llr_data !== hold_data)
        fail($sformatf("llr_data changed from %h to %h while llr_ready was 0 at FEC cycle %0d",
                       hold_data, llr_data, fec_cycle));
      if (llr_valid === 1'b1 && llr_ready) receive_word(llr_data);
      hold_valid = (llr_valid === 1'b1) && !llr_ready;
      hold_data = llr_data;
    end
  end

  always @(negedge fec_clk) begin
    fec_valid_before = llr_valid;
    fec_reset_edge = 0;
    case (ready_mode)
      READY_ON: llr_ready = 1'b1;
      READY_OFF: llr_ready = 1'b0;
      default: begin
        // long runs of 0 between short runs of 1
        if (ready_run == 0) begin
          llr_ready = !llr_ready;
          if (llr_ready) ready_run = random_range(1, 40);
          else if (random_range(0, 9) == 0) ready_run = random_range(200, 800);
          else ready_run = random_range(1, 60);
        end
        ready_run--;
      end
    endcase
  end

  function automatic void drop_epoch(int old);
    while (expected_q.size() > 0 && expected_q[0].epoch == old) void'(expected_q.pop_front());
  endfunction

  // a group cut after its first word whose closing word did not come
  function automatic void lose_closing(expected_t head, string seen);
    if (head.epoch < loose_below)
      note($sformatf("group %0d cut after %0d words, its closing word cleared with the pointers", head.group, head.word));
    else
      fail($sformatf("group %0d, cut after %0d words, has no closing word: %s", head.group, head.word, seen));
    port_open = 0;
  endfunction

  function automatic void receive_word(logic [31:0] data);
    expected_t head;
    bit closing;

    // A core reset cuts the stream of its epoch after the last committed
    // word, and a group cut after its first word ends with the closing word.
    closing = 0;
    while (!closing && expected_q.size() > 0 && expected_q[0].epoch != epoch && expected_q[0].data !== data) begin
      head = expected_q[0];
      drop_epoch(head.epoch);
      cut_words = head.word;
      if (head.word > 0) begin
        if (data === CLOSING_WORD) closing = 1;
        else lose_closing(head, $sformatf("got %h at FEC cycle %0d", data, fec_cycle));
      end
    end

    words_received++;
    if (take_limited && words_received >= take_limit) begin
      take_limited = 0;
      take_time = $realtime;
      ready_mode = READY_OFF;
    end

    if (closing) begin
      closings_received++;
      closing_time = $realtime;
      if (!port_open) fail($sformatf("closing word at FEC cycle %0d with no group open at the port", fec_cycle));
      port_open = 0;
      note($sformatf("closing word after %0d words of group %0d", head.word, head.group));
      return;
    end
    if (data === CLOSING_WORD) begin
      fail($sformatf("closing word at FEC cycle %0d with no group cut", fec_cycle));
      return;
    end

    if (vector_active) begin
      if (vector_rx_index >= vector_words)
        fail($sformatf("word %h received beyond the %0d words of the vector file", data, vector_words));
      else if (data !== vector_llr[vector_rx_index][31:0])
        fail($sformatf("vector word %0d: expected %h, got %h", vector_rx_index, vector_llr[vector_rx_index][31:0], data));
      vector_rx_index++;
    end

    if (expected_q.size() == 0) begin
      fail($sformatf("unexpected word %h at FEC cycle %0d", data, fec_cycle));
      return;
    end
    head = expected_q.pop_front();
    if (head.epoch != epoch) old_words_after_reset++;
    if (data !== head.data)
      fail($sformatf("group %0d word %0d: expected %h, got %h at FEC cycle %0d (core cycle %0d)",
                     head.group, head.word, head.data, data, fec_cycle, core_cycle));

    // every group with a word at the port ends with exactly one word with bit 31
    if (port_open && head.group != port_group)
      fail($sformatf("group %0d ended at the FEC port without a word with bit 31", port_group));
    port_open = !data[31];
    port_group = head.group;

    last_word_group = head.group;
    last_word_index = head.word;
    if (head.word == 0) first_word_cycle = core_cycle;
    if (head.word == GROUP_WORDS - 1) begin
      last_word_cycle = core_cycle;
      groups_received++;
      if (head.data[30]) note($sformatf("group %0d received, read out early", head.group));
      else note($sformatf("group %0d received", head.group));
    end
    if (stop_armed && head.group == stop_group && head.word == stop_word) begin
      stop_armed = 0;
      ready_mode = READY_OFF;
    end
  endfunction

  // Settle the latest cut once its closing word is due. Returns the words of
  // the cut group delivered, or -1 if no group was cut.
  function automatic int settle_cut();
    expected_t head;
    while (expected_q.size() > 0 && expected_q[0].epoch != epoch) begin
      head = expected_q[0];
      drop_epoch(head.epoch);
      cut_words = head.word;
      if (head.word > 0) lose_closing(head, "none came");
    end
    return cut_words;
  endfunction

  function automatic bit words_pending();
    return expected_q.size() > 0 && expected_q[expected_q.size()-1].epoch == epoch;
  endfunction

  // Resets

  function automatic void drop_earlier_epochs();
    while (expected_q.size() > 0 && expected_q[0].epoch != epoch) void'(expected_q.pop_front());
  endfunction

  // withdraw every queued beat, the one on the bus included
  function automatic void clear_input();
    stim_q.delete();
    eq_valid = 1'b0;
    beat_taken = 0;
  endfunction

  function automatic void start_core_reset();
    core_rst_n = 1'b0;
    cut_words = -1;
    core_reset_edge = 1;
    core_reset_time = $realtime;
    core_ready_seen = 0;
    after_wrong_length = 0;
    core_resets++;
    epoch++;
    old_words_after_reset = 0;
    if (bist_running) begin
      bist_aborted++;
      note("memory test aborted by the core reset");
    end
    bist_running = 0;
    bist_started = 0;
    mark_watch = 0;
    model.reset();
    symbols_wrong_seen = model.symbols_wrong;
    clear_input();
    spacing_known = 0;
  endfunction

  function automatic void start_fec_reset();
    fec_rst_n = 1'b0;
    fec_reset_edge = 1;
    fec_reset_time = $realtime;
    fec_edges_in_reset = 0;
    hold_valid = 0;
  endfunction

  // What is queued during a core reset, so that it is offered in the first
  // cycle after: a mark packet, a symbol without a mark and then the mark,
  // or the mark and a one-beat symbol that completes at once.
  localparam int AFTER_NOTHING = 0;
  localparam int AFTER_MARK = 1;
  localparam int AFTER_DISCARD = 2;
  localparam int AFTER_SHORT = 3;

  task automatic core_reset_pulse(int after, int pattern);
    avoid_edges();
    start_core_reset();
    if (after == AFTER_DISCARD) put_symbol(NOISE);
    if (after != AFTER_NOTHING) begin
      put_mark();
      put_pattern(pattern);
      end_packet();
    end
    if (after == AFTER_SHORT) put_symbol(NOISE, 1);
    #(8.0 * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic fec_reset_pulse(bit take = 1);
    avoid_edges();
    start_fec_reset();
    if (take) ready_mode = READY_ON;
    #(8.0 * FEC_PERIOD);
    fec_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(int order, real overlap, int pattern);
    real core_length;
    real fec_length;
    real core_at;
    real fec_at;
    core_length = 8.0 * core_period;
    fec_length = 8.0 * FEC_PERIOD;
    core_at = 0.0;
    fec_at = 0.0;
    if (order == CORE_FIRST) fec_at = core_length - overlap;
    if (order == FEC_FIRST) core_at = fec_length - overlap;
    avoid_edges();
    if (order == TOGETHER) note("both resets together");
    else if (order == CORE_FIRST) note("both resets, core first");
    else note("both resets, FEC first");
    fork
      begin
        // the later reset may only move earlier, so the overlap never shrinks
        if (core_at > 0.0) begin
          #(core_at - 0.4);
          avoid_edges();
        end
        start_core_reset();
        put_mark();
        put_pattern(pattern);
        end_packet();
        #(core_length);
        core_rst_n = 1'b1;
      end
      begin
        if (fec_at > 0.0) begin
          #(fec_at - 0.4);
          avoid_edges();
        end
        start_fec_reset();
        ready_mode = READY_ON;
        #(fec_length);
        fec_rst_n = 1'b1;
      end
    join
    settle_double_reset(core_length, fec_length);
  endtask

  // An overlap of 2 ns or more clears both pointers, so no word written
  // before it may follow. A shorter one clears both or neither, and the
  // words already committed are then allowed as a prefix.
  function automatic void settle_double_reset(real core_length, real fec_length);
    real overlap;
    real start;
    real stop;
    start = core_reset_time > fec_reset_time ? core_reset_time : fec_reset_time;
    stop = core_reset_time + core_length < fec_reset_time + fec_length ?
           core_reset_time + core_length : fec_reset_time + fec_length;
    overlap = stop - start;
    if (overlap >= 2.0) begin
      drop_earlier_epochs();
      port_open = 0;
      note($sformatf("resets overlapped by %0.2f ns, both pointers cleared", overlap));
    end else begin
      loose_below = epoch;
      note($sformatf("resets overlapped by %0.2f ns, both pointers or neither cleared", overlap));
    end
  endfunction

  // Stimulus

  function automatic void put_field(logic [7:0] address, logic [31:0] value);
    packet_q.push_back({address, 8'(random_word()), value});
  endfunction

  function automatic void put_mark();
    put_field(ADDR_MARK, random_word());
  endfunction

  function automatic void put_clip(int clip);
    put_field(ADDR_CLIP, {24'(random_word()), 8'(clip)});
  endfunction

  function automatic void put_pattern(int pattern);
    put_field(ADDR_PATTERN, {30'(random_word()), 2'(pattern)});
  endfunction

  function automatic void put_shift(int shift);
    put_field(ADDR_SHIFT, {29'(random_word()), 3'(shift)});
  endfunction

  function automatic void put_weights(int beat, logic [31:0] value);
    put_field(ADDR_WEIGHTS + 8'(beat), value);
  endfunction

  function automatic void put_random_weights();
    for (int a = 0; a < 4; a++) put_weights(a, random_word());
  endfunction

  function automatic void put_unknown();
    logic [7:0] address;
    case (random_range(0, 5))
      0: address = 8'h00;
      1: address = 8'h05;
      2: address = 8'h0f;
      3: address = 8'h14;
      4: address = 8'h90;
      default: address = 8'hff;
    endcase
    put_field(address, random_word());
  endfunction

  function automatic void end_packet();
    for (int n = 0; n < packet_q.size(); n++) stim_q.push_back({1'b1, n == packet_q.size() - 1, packet_q[n]});
    packet_q.delete();
  endfunction

  // Push a data symbol of the given length. Beyond 512 beats the last beat
  // is marked only on the final extra beat. A packet prepared beforehand can
  // be placed before a given beat.
  function automatic void put_symbol(int kind, int beats = SYMBOL_BEATS, int packet_at = -1);
    logic [47:0] data[$];
    symbol_source::make(kind, beats, data);
    for (int q = 0; q < beats; q++) begin
      if (q == packet_at) end_packet();
      stim_q.push_back({1'b0, q == beats - 1, data[q]});
    end
  endfunction

  // Waits

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_fec(int cycles);
    repeat (cycles) @(negedge fec_clk);
  endtask

  // The waits give up after a stretch without progress.
  task automatic wait_input(int limit = 20000);
    int cycles;
    int unsigned taken;
    cycles = 0;
    taken = beats_taken;
    while (stim_q.size() > 0) begin
      @(negedge core_clk);
      cycles++;
      if (beats_taken != taken) cycles = 0;
      taken = beats_taken;
      if (cycles > limit) abort($sformatf("input stalled, %0d beats not taken", stim_q.size()));
    end
  endtask

  // keep the input busy by queueing the next stage before this one runs out
  task automatic wait_backlog(int beats);
    while (stim_q.size() > beats) @(negedge core_clk);
  endtask

  task automatic wait_beats_in(int beats);
    int cycles;
    cycles = 0;
    while (model.beats_in < beats) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 20000) abort("input stalled inside a symbol");
    end
  endtask

  task automatic wait_words(int limit = 40000);
    int cycles;
    int unsigned received;
    cycles = 0;
    received = words_received;
    while (words_pending()) begin
      @(negedge fec_clk);
      cycles++;
      if (words_received != received) cycles = 0;
      received = words_received;
      if (cycles > limit) begin
        abort($sformatf("%0d words not received, next is group %0d word %0d", expected_q.size(),
                        expected_q[0].group, expected_q[0].word));
      end
    end
  endtask

  task automatic wait_received(int group, int word);
    int cycles;
    cycles = 0;
    while (last_word_group < group || (last_word_group == group && last_word_index < word)) begin
      @(negedge fec_clk);
      cycles++;
      if (cycles > 40000) abort($sformatf("group %0d word %0d not received", group, word));
    end
  endtask

  // Place the next reset at a given fraction of the FEC period after an
  // FEC edge, so that the runs sweep the core edges across that period.
  task automatic wait_phase(int step);
    @(posedge fec_clk);
    #(0.4 + 1.25 * real'(step % 8));
  endtask

  // Announce a part of a run once the input has nearly caught up, while
  // keeping eq_valid high.
  task automatic section(string text);
    wait_backlog(200);
    note(text);
  endtask

  // End the current stream with every word received and nothing extra.
  task automatic drain();
    wait_input();
    wait_words();
    ready_mode = READY_ON;
    wait_core(400);
    if (llr_valid === 1'b1) fail("llr_valid is 1 with no word expected");
    void'(settle_cut());
    if (port_open) fail($sformatf("group %0d is open at the FEC port with no word due", port_group));
  endtask

  // Leave exactly the last n words of the next group in the FIFO, with the
  // FEC side stopped after taking the others.
  task automatic fill_fifo(int n, int kind);
    stop_group = model.groups;
    stop_word = GROUP_WORDS - 1 - n;
    stop_armed = 1;
    ready_mode = READY_ON;
    put_pattern(0);
    end_packet();
    put_symbol(kind);
    while (ready_mode != READY_OFF) @(negedge fec_clk);
    wait_core(200);
  endtask

  // Power-up

  task automatic power_up();
    core_rst_n = 1'b0;
    fec_rst_n = 1'b0;
    ready_mode = READY_ON;
    #(16.0 * FEC_PERIOD + 0.3);
    powered = 1;
    avoid_edges();
    core_rst_n = 1'b1;
    #(0.7 + real'(random_range(0, 30)) * 0.1);
    avoid_edges();
    fec_rst_n = 1'b1;
    note("resets released");
  endtask

  // Runs

  task automatic run_workload();
    int patterns[5] = '{0, 1, 2, 3, 0};
    int symbols[5] = '{4, 4, 4, 8, 2};
    check_spacing = 1;
    put_mark();
    put_clip(4);
    put_random_weights();
    end_packet();
    for (int stage = 0; stage < 5; stage++) begin
      wait_backlog(300);
      note($sformatf("pattern %0d, %0d symbols at full rate", patterns[stage], symbols[stage]));
      put_pattern(patterns[stage]);
      end_packet();
      for (int s = 0; s < symbols[stage]; s++) begin
        put_clip(random_range(0, 3) * 3);
        put_weights(random_range(0, 3), random_word());
        end_packet();
        put_symbol(s % 3 == 2 ? IMPULSE : NOISE);
      end
    end
    drain();
    for (int p = 0; p < 4; p++)
      note($sformatf("pattern %0d: largest symbol spacing %0d core cycles", p, pattern_spacing[p]));
    note($sformatf("largest symbol spacing %0d core cycles, LANES %0d", max_spacing, LANES));
  endtask

  task automatic run_backpressure();
    int offsets[7] = '{0, 1, 2, 4, 7, 13, 31};

    // random stalls on both sides
    note("random llr_ready and eq_valid");
    ready_mode = READY_RANDOM;
    valid_gap_percent = 20;
    put_mark();
    put_clip(6);
    end_packet();
    for (int s = 0; s < 8; s++) begin
      if (s == 3) begin
        put_pattern(1);
        end_packet();
      end
      put_symbol(s % 2 ? IMPULSE : NOISE);
    end
    put_pattern(0);
    end_packet();
    put_symbol(NOISE);
    wait_input();
    wait_words();
    valid_gap_percent = 0;

    // a whole read-out held at each fill offset, then released
    for (int i = 0; i < 7; i++) begin
      int group;
      note($sformatf("llr_ready held low through a read-out with %0d words ahead", offsets[i]));
      drain();
      group = model.groups;
      stop_group = group;
      stop_word = GROUP_WORDS - 1 - offsets[i];
      stop_armed = 1;
      put_random_weights();
      end_packet();
      put_symbol(NOISE);
      put_shift(random_range(2, 5));
      end_packet();
      put_symbol(LOUD);
      put_symbol(IMPULSE);
      while (ready_mode != READY_OFF) @(negedge fec_clk);
      wait_core(1400 + random_range(0, 200));
      ready_mode = READY_ON;
    end
    drain();
  endtask

  task automatic run_config();
    int clips[6] = '{1, 2, 4, 9, 255, 0};
    check_spacing = 1;

    section("two packets before a symbol");
    put_mark();
    put_clip(3);
    put_weights(0, random_word());
    put_weights(1, random_word());
    end_packet();
    put_weights(2, random_word());
    put_weights(3, random_word());
    put_shift(5);
    end_packet();
    put_symbol(IMPULSE);

    section("three packets before a symbol, with a clip change");
    put_clip(0);
    put_unknown();
    end_packet();
    put_shift(3);
    put_random_weights();
    end_packet();
    put_clip(9);
    put_unknown();
    put_clip(2);
    end_packet();
    put_symbol(IMPULSE);

    section("packet inside a symbol");
    put_clip(7);
    put_shift(5);
    put_weights(2, random_word());
    put_symbol(IMPULSE, SYMBOL_BEATS, random_range(1, 510));

    section("clip factor changed every symbol");
    for (int s = 0; s < 6; s++) begin
      put_clip(clips[s]);
      end_packet();
      put_symbol(IMPULSE);
    end

    section("pattern requests inside an open group");
    put_pattern(2);
    put_shift(4);
    end_packet();
    put_symbol(NOISE);
    put_symbol(NOISE);
    put_pattern(3);
    end_packet();
    put_symbol(NOISE);
    put_pattern(1);
    end_packet();
    put_random_weights();
    put_clip(5);
    end_packet();
    put_symbol(IMPULSE);
    put_symbol(NOISE);
    put_symbol(NOISE);

    section("weights and LLR shift changed every symbol");
    for (int s = 0; s < 4; s++) begin
      put_random_weights();
      put_shift(random_range(0, 7));
      end_packet();
      put_symbol(s == 2 ? LOUD : NOISE);
    end

    section("every partition but one erased");
    put_clip(1);
    put_pattern(3);
    end_packet();
    for (int s = 0; s < 8; s++) put_symbol(ONE_PARTITION + 3);
    for (int s = 0; s < 8; s++) put_symbol(ONE_PARTITION + s / 2);

    section("repeated and unknown fields");
    put_pattern(0);
    put_unknown();
    put_clip(200);
    put_shift(7);
    put_weights(1, random_word());
    put_unknown();
    put_clip(3);
    put_shift(2);
    put_weights(1, random_word());
    put_unknown();
    end_packet();
    put_symbol(IMPULSE);
    drain();
  endtask

  task automatic run_vectors();
    string cases[5] = '{"basic", "patterns", "clip_r10", "badlen", "mark_early"};
    valid_gap_percent = 5;
    ready_mode = READY_RANDOM;
    for (int c = 0; c < 5; c++) play_case(cases[c], c > 0);
  endtask

  task automatic play_case(string name, bit after_reset);
    string path;
    int beats;
    path = {"tests/cases/", name};

    // Fill with values that no file line can give, so that a missing or
    // short file is seen in a two-state simulator too.
    for (int i = 0; i < 2; i++) vector_count[i] = '1;
    $readmemh({path, ".count.hex"}, vector_count);
    if (vector_count[0][32] !== 1'b0 || vector_count[1][32] !== 1'b0) abort({"cannot read ", path, ".count.hex"});
    beats = int'(vector_count[0][31:0]);
    vector_words = int'(vector_count[1][31:0]);
    if (beats < 1 || beats > 16383 || vector_words > 4095) abort({"bad counts in ", path, ".count.hex"});
    for (int i = 0; i <= beats; i++) vector_stim[i] = '1;
    for (int i = 0; i <= vector_words; i++) vector_llr[i] = '1;
    $readmemh({path, ".stim.hex"}, vector_stim);
    $readmemh({path, ".llr.hex"}, vector_llr);
    if (vector_stim[beats-1][51:50] !== 2'b00 || vector_stim[beats][51:50] !== 2'b11)
      abort({path, ".stim.hex does not hold the number of beats that its count gives"});
    if ((vector_words > 0 && vector_llr[vector_words-1][32] !== 1'b0) || vector_llr[vector_words][32] !== 1'b1)
      abort({path, ".llr.hex does not hold the number of words that its count gives"});

    // each case starts from a core reset, as the model does
    if (after_reset) core_reset_pulse(AFTER_NOTHING, 0);
    note($sformatf("case %s: %0d beats, %0d words", name, beats, vector_words));
    vector_model_index = 0;
    vector_rx_index = 0;
    vector_active = 1;
    for (int i = 0; i < beats; i++) stim_q.push_back(vector_stim[i][49:0]);
    wait_input();
    if (vector_model_index != vector_words)
      fail($sformatf("bench model gives %0d words for %s, the file %0d", vector_model_index, name, vector_words));
    wait_words();
    if (vector_rx_index != vector_words)
      fail($sformatf("%0d words received for %s, the file has %0d", vector_rx_index, name, vector_words));
    drain();
    vector_active = 0;
  endtask

  // reset in one of several states, then a mark and a new group
  task automatic run_core_reset();
    put_mark();
    put_clip(4);
    end_packet();
    put_symbol(NOISE);
    drain();

    for (int i = 0; i < 16; i++) begin
      int after;
      int variant;
      int fill;
      int group;
      int pattern;
      variant = i % 8;
      pattern = random_range(0, 1);
      after = i % 3 == 2 ? AFTER_DISCARD : i % 5 == 1 ? AFTER_SHORT : AFTER_MARK;
      if (after == AFTER_SHORT) pattern = 0;
      case (variant)
        0: begin
          note("core reset inside a symbol");
          ready_mode = READY_ON;
          put_symbol(NOISE);
          put_symbol(NOISE);
          wait_beats_in(random_range(1, 200));
          wait_beats_in(random_range(300, 511));
          wait_phase(i);
          core_reset_pulse(after, pattern);
        end
        1: begin
          note("core reset during a read-out, llr_ready high");
          ready_mode = READY_ON;
          group = model.groups;
          put_symbol(NOISE);
          put_symbol(NOISE);
          wait_received(group, random_range(5, 190));
          wait_phase(i);
          core_reset_pulse(after, pattern);
        end
        2: begin
          note("core reset with the FIFO full and llr_ready low");
          drain();
          ready_mode = READY_OFF;
          put_pattern(0);
          end_packet();
          put_symbol(NOISE);
          wait_input();
          wait_core(1500);
          wait_phase(i);
          core_reset_pulse(after, pattern);
          wait_core(100);
          ready_mode = READY_ON;
          wait_fec(80);
          if (old_words_after_reset < 31)
            fail($sformatf("%0d words of a full FIFO delivered after a core reset, 31 or more expected",
                           old_words_after_reset));
        end
        3: begin
          note("core reset while a full FIFO drains");
          drain();
          ready_mode = READY_OFF;
          put_pattern(0);
          end_packet();
          put_symbol(NOISE);
          wait_input();
          wait_core(1500);
          ready_mode = READY_ON;
          wait_fec(18 + i % 6);
          wait_phase(i);
          core_reset_pulse(after, pattern);
        end
        4, 5, 6: begin
          fill = variant == 4 ? 1 : variant == 5 ? 3 : 31;
          note($sformatf("core reset at FIFO fill %0d, then llr_ready high", fill));
          drain();
          fill_fifo(fill, NOISE);
          put_symbol(NOISE);
          wait_beats_in(random_range(10, 500));
          wait_phase(i);
          ready_mode = READY_ON;
          core_reset_pulse(after, pattern);
        end
        default: begin
          note("core reset inside a configuration packet");
          ready_mode = READY_ON;
          wait_input();
          group = beats_taken;
          put_random_weights();
          put_clip(3);
          put_shift(3);
          end_packet();
          while (beats_taken < group + 3) @(negedge core_clk);
          #(core_half * 0.3);
          core_reset_pulse(after, pattern);
        end
      endcase

      for (int s = 0; s < group_size(pattern); s++) put_symbol(s ? IMPULSE : NOISE);
      drain();
    end
    note($sformatf("%0d cut groups ended by a closing word", closings_received));
    if (closings_received == 0) fail("no core reset cut a read-out after its first word");
  endtask

  task automatic run_fec_reset();
    put_mark();
    put_clip(3);
    end_packet();
    put_symbol(NOISE);
    drain();

    for (int i = 0; i < 12; i++) begin
      int variant;
      int fill;
      int group;
      variant = i % 4;
      case (variant)
        0: begin
          note("FEC reset during a read-out");
          ready_mode = READY_ON;
          group = model.groups;
          put_symbol(NOISE);
          put_symbol(NOISE);
          wait_received(group, random_range(5, 190));
          wait_phase(i);
          fec_reset_pulse();
        end
        1: begin
          fill = (i == 1) ? 1 : (i == 5) ? 3 : 31;
          note($sformatf("FEC reset at FIFO fill %0d", fill));
          drain();
          fill_fifo(fill, IMPULSE);
          put_symbol(NOISE);
          wait_beats_in(random_range(10, 500));
          wait_phase(i);
          fec_reset_pulse();
        end
        2: begin
          note("FEC reset with the FIFO full and the read-out stalled");
          drain();
          ready_mode = READY_OFF;
          put_symbol(NOISE);
          put_symbol(NOISE);
          wait_input();
          wait_core(400);
          wait_phase(i);
          fec_reset_pulse();
        end
        default: begin
          note("FEC reset while a full FIFO drains");
          drain();
          ready_mode = READY_OFF;
          put_symbol(NOISE);
          wait_input();
          wait_core(1500);
          ready_mode = READY_ON;
          wait_fec(15 + i);
          wait_phase(i);
          fec_reset_pulse();
        end
      endcase
      put_symbol(LOUD);
      drain();
    end
  endtask

  task automatic run_both_reset();
    int group;
    real overlaps[6] = '{2.0, 0.6, 3.0, 5.0, 9.0, 45.0};
    put_mark();
    put_clip(5);
    end_packet();
    put_symbol(NOISE);
    drain();

    for (int i = 0; i < 24; i++) begin
      int order;
      int state;
      int fill;
      order = i % 3;
      state = (i / 3) % 4;
      case (state)
        0, 1, 2: begin
          fill = state == 0 ? 1 : state == 1 ? 3 : 31;
          note($sformatf("FIFO filled to %0d, core inside a symbol", fill));
          fill_fifo(fill, NOISE);
          put_symbol(NOISE);
          wait_beats_in(random_range(1, 511));
        end
        default: begin
          note("read-out under random llr_ready");
          ready_mode = READY_RANDOM;
          group = model.groups;
          put_symbol(NOISE);
          put_symbol(NOISE);
          wait_received(group, random_range(5, 120));
        end
      endcase
      wait_phase(i);
      both_reset_pulse(order, overlaps[(i / 3) % 6], i % 2);

      // no word is valid until the new group is read out
      wait_core(100);
      if (llr_valid !== 1'b0) fail("llr_valid is 1 after both resets with no word written");
      if (state == 2) ready_mode = READY_OFF;
      for (int s = 0; s < group_size(i % 2); s++) put_symbol(NOISE);
      if (state == 2) begin
        wait_input();
        wait_core(1500);
        ready_mode = READY_ON;
      end
      drain();
    end

    // Bypass the reset synchronizers with each reset alone. The clear
    // handshake of a double reset relies on the synchronizers to hold both
    // domains in reset, so it is not exercised in test_mode.
    note("test_mode, core reset alone");
    test_mode = 1'b1;
    put_pattern(1);
    end_packet();
    put_symbol(NOISE);
    put_symbol(NOISE);
    wait_beats_in(200);
    avoid_edges(0.8);
    start_core_reset();
    put_mark();
    end_packet();
    #(8.0 * core_period);
    avoid_edges(0.8);
    core_rst_n = 1'b1;
    put_symbol(NOISE);
    put_symbol(IMPULSE);
    drain();

    note("test_mode, FEC reset alone");
    group = model.groups;
    put_symbol(NOISE);
    put_symbol(NOISE);
    wait_received(group, random_range(20, 150));
    avoid_edges(0.8);
    start_fec_reset();
    #(8.0 * FEC_PERIOD);
    avoid_edges(0.8);
    fec_rst_n = 1'b1;
    drain();
    test_mode = 1'b0;
  endtask

  task automatic run_mark();
    ready_mode = READY_ON;

    section("symbol without a mark after reset is discarded");
    put_symbol(NOISE);
    put_pattern(1);
    put_mark();
    end_packet();
    put_symbol(NOISE);
    put_symbol(NOISE);
    drain();

    section("core reset inside a two-symbol group, then a mark");
    put_symbol(LOUD);
    put_symbol(NOISE);
    wait_beats_in(300);
    wait_phase(3);
    core_reset_pulse(AFTER_DISCARD, 1);
    put_symbol(NOISE);
    put_symbol(IMPULSE);
    drain();

    section("core reset right after the first symbol of a group");
    put_mark();
    end_packet();
    put_symbol(LOUD);
    wait_input();
    wait_core(random_range(1, 300));
    core_reset_pulse(AFTER_MARK, 1);
    put_symbol(NOISE);
    put_symbol(NOISE);
    drain();

    section("marks inside open groups");
    put_mark();
    put_pattern(2);
    end_packet();
    put_symbol(NOISE);
    put_symbol(NOISE);
    put_mark();
    put_pattern(3);
    put_shift(3);
    end_packet();
    put_symbol(NOISE);
    put_mark();
    put_pattern(1);
    end_packet();
    put_symbol(IMPULSE);
    put_symbol(NOISE);
    put_mark();
    end_packet();
    put_symbol(NOISE);
    put_mark();
    put_pattern(0);
    end_packet();
    put_symbol(NOISE);
    drain();

    section("symbols of the wrong length");
    put_pattern(1);
    put_shift(4);
    end_packet();
    put_symbol(NOISE);
    put_symbol(NOISE, 300);
    put_symbol(NOISE, 512 + 9);
    put_symbol(NOISE);
    put_pattern(0);
    end_packet();
    put_symbol(NOISE, 1);
    put_symbol(NOISE, 511);
    put_symbol(NOISE, 256);
    put_symbol(NOISE, 512 + 300);
    put_symbol(NOISE);
    put_clip(5);
    put_symbol(NOISE, 512 + 20, 515);
    put_symbol(IMPULSE);
    put_pattern(1);
    end_packet();
    put_symbol(NOISE);
    put_mark();
    put_symbol(NOISE, SYMBOL_BEATS, 200);
    put_symbol(NOISE);
    put_pattern(0);
    end_packet();
    drain();

    // The one-beat symbol ends while the full one still waits for its read,
    // so its configuration takes the pending slot as that read starts and
    // before the full symbol's sym_first. Every weight beat changes, so the
    // full symbol's LLRs show any shadow register that loads out of turn.
    section("new weights for a one-beat symbol behind a full one");
    for (int s = 0; s < 2; s++) begin
      put_random_weights();
      end_packet();
      put_symbol(s ? IMPULSE : NOISE);
      put_random_weights();
      put_shift(s ? 3 : 5);
      end_packet();
      put_symbol(NOISE, 1);
    end
    drain();

    section("full-scale symbol with clip factor 1");
    put_clip(1);
    end_packet();
    put_symbol(FULL_SCALE);

    section("saturated partial sums");
    put_clip(0);
    put_pattern(3);
    put_shift(7);
    for (int a = 0; a < 4; a++) put_weights(a, 32'hffff_ffff);
    end_packet();
    for (int s = 0; s < 8; s++) put_symbol(s % 3 == 1 ? NOISE : LOUD);
    put_pattern(2);
    put_shift(0);
    end_packet();
    for (int s = 0; s < 4; s++) put_symbol(QUIET);
    drain();

    note($sformatf("%0d symbol spacings after a mark inside an open group, the largest %0d core cycles",
                   mark_in_group_spacings, mark_in_group_max));
    if (mark_in_group_spacings == 0) fail("no symbol spacing measured after a mark inside an open group");
  endtask

  // Offer the next beat in every cycle of the accumulation read (review
  // finding R6). The read is found by the fall of eq_ready after the
  // symbol's last beat, and each offset is measured from that fall.
  task automatic run_buffer_window();
    int patterns[4] = '{1, 3, 0, 2};
    int covered[2][READ_CYCLES];
    int delay;
    int offset;
    int target;
    int windows;
    int missing;
    int stretch_low;
    int stretch_high;
    int rise_low[2];
    int rise_high[2];
    int symbols_sent;
    int filling;
    bit config_first;

    for (int k = 0; k < 2; k++)
      for (int o = 0; o < READ_CYCLES; o++) covered[k][o] = 0;
    ready_mode = READY_ON;
    delay = 26;
    windows = 0;
    stretch_low = 1 << 30;
    stretch_high = 0;
    rise_low = '{1 << 30, 1 << 30};
    rise_high = '{0, 0};
    put_mark();
    put_pattern(patterns[0]);
    put_clip(4);
    put_random_weights();
    end_packet();
    put_symbol(NOISE);
    symbols_sent = 1;

    // Sweep from a few cycles before the read to just after it, then fill
    // the offsets that a moved read left out. Without both ports there is
    // no window, and a coarse sweep over the read is enough.
    target = -6;
    filling = 0;
    while (1) begin
      int unsigned offer_cycle;
      int unsigned end_cycle;
      bit window_seen;

      if (target > READ_CYCLES + 1) begin
        if (!BOTH_PORTS) break;
        missing = -1;
        for (int o = READ_CYCLES - 1; o >= 0; o--) if (covered[0][o] + covered[1][o] == 0) missing = o;
        if (missing < 0 || filling > 40) break;
        filling++;
        target = missing;
      end
      config_first = windows % 2;
      if (windows % 48 == 47) begin
        put_pattern(patterns[(windows / 48 + 1) % 4]);
        end_packet();
      end

      // hold the next item back until its offset
      wait_input();
      end_cycle = symbol_end_cycle;
      while (int'(core_cycle) + 1 < int'(end_cycle) + delay + target) @(negedge core_clk);
      #(core_half / 2.0);
      if (config_first) begin
        put_clip(random_range(0, 255));
        put_weights(random_range(0, 3), random_word());
        put_shift(random_range(2, 6));
        put_clip(random_range(0, 6));
        end_packet();
      end
      offer_cycle = core_cycle + 1;
      put_symbol(windows % 5 == 4 ? IMPULSE : NOISE);
      symbols_sent++;

      // wait for the read of the symbol before and the end of its window
      window_seen = 0;
      for (int n = 0; n < (BOTH_PORTS ? 3000 : 0) && !window_seen; n++) begin
        @(negedge core_clk);
        window_seen = fall_cycle > end_cycle && rise_cycle > fall_cycle;
      end
      if (BOTH_PORTS && !window_seen)
        fail($sformatf("eq_ready did not fall and rise after the symbol that ended at core cycle %0d", end_cycle));
      if (window_seen) begin
        int stretch;
        int rise;
        bit waiting;
        stretch = rise_cycle - fall_cycle;
        offset = int'(offer_cycle) - int'(fall_cycle);
        delay = fall_cycle - end_cycle;
        if (stretch < stretch_low) stretch_low = stretch;
        if (stretch > stretch_high) stretch_high = stretch;

        // Beat 0 of the next symbol taken before the fall leaves beat 1
        // waiting on its buffer word, and that beat is released one cycle
        // after the read ends instead of with the read's end.
        waiting = last_first_cycle > end_cycle && last_first_cycle < fall_cycle;
        rise = rise_cycle - end_cycle;
        if (rise < rise_low[waiting]) rise_low[waiting] = rise;
        if (rise > rise_high[waiting]) rise_high[waiting] = rise;
        if (stretch < READ_CYCLES)
          fail($sformatf("eq_ready low for %0d cycles at the read after core cycle %0d, %0d expected", stretch, end_cycle,
                         READ_CYCLES));
        if (offset >= 0 && offset < READ_CYCLES) covered[config_first][offset]++;
        if (windows % 20 == 0 || filling > 0 || stretch != READ_CYCLES)
          note($sformatf("window %0d: read %0d cycles after the last beat, eq_ready low for %0d cycles, %s beat offered at %0d",
                         windows, delay, stretch, config_first ? "configuration" : "data", offset));
      end
      windows++;
      target += BOTH_PORTS ? 1 : 9;
    end
    drain();

    missing = 0;
    for (int o = 0; o < READ_CYCLES; o++) if (covered[0][o] + covered[1][o] == 0) missing++;
    if (BOTH_PORTS)
      note($sformatf("%0d windows, eq_ready low for %0d to %0d cycles, %0d of %0d offsets reached", windows,
                     stretch_low, stretch_high, READ_CYCLES - missing, READ_CYCLES));
    else note($sformatf("%0d symbols offered across the read with one buffer port, LANES %0d", windows, LANES));
    if (BOTH_PORTS && missing > 0) fail($sformatf("%0d offsets of the read window never reached", missing));

    // eq_ready rises a fixed number of cycles after the last beat
    if (BOTH_PORTS) begin
      note($sformatf("eq_ready rises %0d to %0d cycles after the last beat, %0d to %0d with a beat waiting",
                     rise_low[0], rise_high[0], rise_low[1], rise_high[1]));
      if (rise_high[0] == 0 || rise_high[1] == 0) fail("the read windows did not reach both cases of the rise");
      else if (rise_low[0] != rise_high[0] || rise_low[1] != rise_high[1] || rise_low[1] != rise_low[0] + 1)
        fail("eq_ready did not rise at the read's end, and one cycle later with a beat waiting");
    end
    if (model.symbols_wrong != 0) fail($sformatf("%0d symbols of the wrong length, so beats were lost or added", model.symbols_wrong));
    if (data_symbols != symbols_sent)
      fail($sformatf("%0d data symbols taken, %0d sent", data_symbols, symbols_sent));
  endtask

  // Closing word runs. Each group is one symbol of pattern 0, and each
  // symbol is offered 600 cycles after the latest release, so that its
  // read-out starts a fixed number of cycles after its last beat.

  int first_arrival = 0;
  int last_arrival = 0;

  task automatic read_group(output int group, output int unsigned end_cycle);
    group = model.groups;
    put_symbol(NOISE);
    wait_input();
    end_cycle = symbol_end_cycle;
  endtask

  // time the arrival of a group's first and last words from its last beat
  task automatic time_read_out();
    int group;
    int unsigned end_cycle;
    read_group(group, end_cycle);
    wait_received(group, GROUP_WORDS - 1);
    first_arrival = first_word_cycle - end_cycle;
    last_arrival = last_word_cycle - end_cycle;
    note($sformatf("first word at the port %0d core cycles after the last beat, last word %0d",
                   first_arrival, last_arrival));
    wait_core(600);
  endtask

  task automatic start_closing(string text);
    drain();
    note(text);
    put_mark();
    put_pattern(0);
    end_packet();
    wait_input();
    wait_core(600);
    if (first_arrival == 0) time_read_out();
  endtask

  // Settle a core reset that cut a read-out with llr_ready high. Gives the
  // words of the cut group delivered, GROUP_WORDS for a group that completed.
  task automatic settle_reset(int unsigned closings, output int delivered);
    int due;
    wait_core(100);
    delivered = settle_cut();
    if (delivered < 0) delivered = GROUP_WORDS;
    due = delivered > 0 && delivered < GROUP_WORDS;
    if (int'(closings_received - closings) != due)
      fail($sformatf("%0d closing words after a group cut after %0d words, %0d expected",
                     closings_received - closings, delivered, due));
    wait_core(500);
  endtask

  // Stall a group's read-out on a full FIFO once the FEC side has taken the
  // given number of its words.
  task automatic stall_group(int taken, output int group);
    group = model.groups;
    ready_mode = READY_OFF;
    if (taken > 0) begin
      take_limit = words_received + taken;
      take_limited = 1;
      ready_mode = READY_ON;
    end
    put_symbol(NOISE);
    wait_input();
    wait_core(1000);
    if (take_limited) fail($sformatf("the FEC side took fewer than %0d words", taken));
    if (llr_valid !== 1'b1) fail("llr_valid is 0 with the read-out stalled on a full FIFO");
  endtask

  // let the FEC side take a number of words, then hold llr_ready low
  task automatic take_words(int count);
    take_limit = words_received + count;
    take_limited = 1;
    ready_mode = READY_ON;
    while (take_limited) @(negedge fec_clk);
  endtask

  // offer the next group and wait well past the start of its read-out
  task automatic offer_next();
    put_symbol(NOISE);
    wait_input();
    wait_core(1000);
  endtask

  // take every word after a cut with the FIFO full
  task automatic finish_stalled(int unsigned closings, int words, int old_words);
    int delivered;
    ready_mode = READY_ON;
    wait_words();
    delivered = settle_cut();
    if (delivered != words || old_words_after_reset != old_words || closings_received - closings != 1)
      fail($sformatf("%0d words of the cut group, %0d of them after the reset, and %0d closing words; %0d, %0d and 1 expected",
                     delivered, old_words_after_reset, closings_received - closings, words, old_words));
  endtask

  task automatic run_closing_before_first();
    int delivered;
    int previous;
    int lost;
    int cut;
    start_closing("core resets swept across the commit of a group's first word");
    previous = 0;
    lost = 0;
    cut = 0;
    for (int offset = first_arrival - 16; offset < first_arrival; offset++) begin
      int group;
      int unsigned end_cycle;
      int unsigned closings;
      closings = closings_received;
      read_group(group, end_cycle);
      while (int'(core_cycle) < int'(end_cycle) + offset) @(negedge core_clk);
      core_reset_pulse(AFTER_MARK, 0);
      settle_reset(closings, delivered);
      note($sformatf("reset %0d cycles after the last beat: %0d words of group %0d delivered", offset, delivered, group));
      if (delivered == 0) lost++;
      else cut++;
      if (delivered < previous) fail("a later reset left fewer words of its group");
      previous = delivered;
    end
    if (lost == 0 || cut == 0) fail($sformatf("%0d groups lost whole and %0d cut, both expected", lost, cut));
    drain();
  endtask

  task automatic run_closing_after_last();
    int delivered;
    int previous;
    int complete;
    int cut;
    start_closing("core resets swept across the commit of a group's last word");
    previous = 0;
    complete = 0;
    cut = 0;
    for (int offset = last_arrival - 16; offset < last_arrival; offset++) begin
      int group;
      int unsigned end_cycle;
      int unsigned closings;
      closings = closings_received;
      read_group(group, end_cycle);
      while (int'(core_cycle) < int'(end_cycle) + offset) @(negedge core_clk);
      core_reset_pulse(AFTER_MARK, 0);
      settle_reset(closings, delivered);
      note($sformatf("reset %0d cycles after the last beat: %0d words of group %0d delivered", offset, delivered, group));
      if (delivered == GROUP_WORDS) complete++;
      else cut++;
      if (delivered < previous) fail("a later reset left fewer words of its group");
      previous = delivered;
    end
    if (complete == 0 || cut == 0) fail($sformatf("%0d groups complete and %0d cut, both expected", complete, cut));
    drain();
  endtask

  task automatic run_closing_middle();
    int words[6] = '{0, 1, 2, 60, 130, 195};
    start_closing("core resets between a group's first and last words");
    for (int i = 0; i < 6; i++) begin
      int group;
      int unsigned end_cycle;
      int unsigned closings;
      int delivered;
      closings = closings_received;
      read_group(group, end_cycle);
      wait_received(group, words[i]);
      wait_phase(i);
      core_reset_pulse(AFTER_MARK, 0);
      settle_reset(closings, delivered);
      note($sformatf("reset after word %0d arrived: %0d words of group %0d delivered", words[i], delivered, group));
      if (delivered <= words[i] || delivered >= GROUP_WORDS)
        fail($sformatf("%0d words delivered, %0d to %0d expected", delivered, words[i] + 1, GROUP_WORDS - 1));
    end
    drain();
  endtask

  // A read-out from an empty FIFO stops with 32 complete words, and one
  // whose first word was taken stops with 31 and a partial one.
  task automatic run_closing_full();
    int group;
    int unsigned closings;
    start_closing("core reset with 32 complete words in the FIFO and llr_ready low");
    closings = closings_received;
    stall_group(0, group);
    core_reset_pulse(AFTER_MARK, 0);
    offer_next();
    note("FEC side takes one word, which frees a word for the closing word");
    take_words(1);
    wait_core(300);
    finish_stalled(closings, 32, 32);

    start_closing("core reset with 31 complete words and a partial one in the FIFO, llr_ready low");
    closings = closings_received;
    stall_group(1, group);
    core_reset_pulse(AFTER_MARK, 0);
    offer_next();
    finish_stalled(closings, 32, 31);
    drain();
  endtask

  task automatic run_closing_waiting();
    int group;
    int unsigned closings;
    start_closing("second core reset while the closing word waits on a full FIFO");
    closings = closings_received;
    stall_group(0, group);
    core_reset_pulse(AFTER_NOTHING, 0);
    wait_core(200);
    core_reset_pulse(AFTER_MARK, 0);
    offer_next();
    finish_stalled(closings, 32, 32);

    // The FEC side frees one word, and the closing word is committed a few
    // core edges later, once the read pointer has crossed.
    for (int i = 0; i < 8; i++) begin
      real delay;
      delay = 5.0 * real'(i + 1);
      start_closing($sformatf("second core reset %0.1f ns after the FEC side frees a word for the closing word", delay));
      closings = closings_received;
      stall_group(0, group);
      core_reset_pulse(AFTER_MARK, 0);
      wait_core(300);
      take_words(1);
      if (take_time + delay > $realtime) #(take_time + delay - $realtime);
      core_reset_pulse(AFTER_MARK, 0);
      offer_next();
      finish_stalled(closings, 32, 31);
    end
    drain();
  endtask

  task automatic run_closing_twice();
    int earlier;
    int later;
    start_closing("two core resets in a row, the second swept across the closing word");
    earlier = 0;
    later = 0;
    for (int i = 0; i < 16; i++) begin
      int group;
      int unsigned end_cycle;
      int unsigned closings;
      int delivered;
      real gap;
      real released;
      gap = core_period * 0.5 * real'(i + 1);
      closings = closings_received;
      read_group(group, end_cycle);
      wait_received(group, random_range(5, 150));
      core_reset_pulse(AFTER_NOTHING, 0);
      #(gap);
      core_reset_pulse(AFTER_MARK, 0);
      released = $realtime;
      settle_reset(closings, delivered);
      if (delivered == 0 || delivered == GROUP_WORDS) fail($sformatf("%0d words delivered of a cut group", delivered));
      if (closing_time < released) begin
        earlier++;
        note($sformatf("second reset %0.2f ns after the first release, closing word before it", gap));
      end else begin
        later++;
        note($sformatf("second reset %0.2f ns after the first release, closing word after it", gap));
      end
    end
    if (earlier == 0 || later == 0)
      fail($sformatf("closing word %0d times before the second reset and %0d times after it, both expected", earlier, later));
    drain();
  endtask

  task automatic run_closing_both_reset();
    int orders[5] = '{TOGETHER, CORE_FIRST, FEC_FIRST, CORE_FIRST, FEC_FIRST};
    real overlaps[5] = '{2.0, 2.0, 3.0, 9.0, 45.0};
    int group;
    int unsigned end_cycle;
    int unsigned closings;
    start_closing("both resets across a cut read-out");
    for (int i = 0; i < 6; i++) begin
      closings = closings_received;
      if (i < 5) begin
        read_group(group, end_cycle);
        wait_received(group, random_range(5, 150));
        wait_phase(i);
        both_reset_pulse(orders[i], overlaps[i], 0);
      end else begin
        note("both resets while a closing word waits on a full FIFO");
        stall_group(0, group);
        core_reset_pulse(AFTER_NOTHING, 0);
        wait_core(300);
        both_reset_pulse(TOGETHER, 5.0, 0);
      end
      wait_core(400);
      if (llr_valid !== 1'b0) fail("llr_valid is 1 after both resets with no word written");
      if (closings_received != closings) fail("closing word after both resets");
      wait_core(200);
    end

    // a short overlap clears both pointers or neither
    closings = closings_received;
    read_group(group, end_cycle);
    wait_received(group, random_range(5, 150));
    both_reset_pulse(CORE_FIRST, 0.6, 0);
    wait_core(100);
    note($sformatf("%0d words of group %0d delivered, %0d closing words", settle_cut(), group,
                   closings_received - closings));
    drain();
  endtask

  task automatic run_closing_fec_reset();
    int group;
    int unsigned end_cycle;
    int unsigned closings;
    start_closing("FEC resets alone during a read-out");
    for (int i = 0; i < 3; i++) begin
      closings = closings_received;
      read_group(group, end_cycle);
      wait_received(group, i == 0 ? 0 : random_range(5, 190));
      wait_phase(i);
      fec_reset_pulse();
      wait_words();
      if (last_word_group != group || last_word_index != GROUP_WORDS - 1)
        fail($sformatf("group %0d did not complete after an FEC reset", group));
      if (closings_received != closings) fail("closing word after an FEC reset alone");
      wait_core(200);
    end

    // With llr_ready low through the FEC reset, the oldest word is read
    // again from the storage after the release.
    for (int take = 1; take >= 0; take--) begin
      start_closing($sformatf("FEC reset with llr_ready %0d while a closing word waits on a full FIFO", take));
      closings = closings_received;
      stall_group(0, group);
      core_reset_pulse(AFTER_MARK, 0);
      wait_core(300);
      fec_reset_pulse(take);
      wait_core(200);
      offer_next();
      finish_stalled(closings, 32, 32);
    end
    drain();
  endtask

  task automatic run_closing();
    run_closing_before_first();
    run_closing_after_last();
    run_closing_middle();
    run_closing_full();
    run_closing_waiting();
    run_closing_twice();
    run_closing_both_reset();
    run_closing_fec_reset();
  endtask

  // Memory test phases. Each run adds its own case after its other parts,
  // and every case ends with a core reset and a group checked against the
  // model, so that the function is seen to return after the test.

  task automatic bist_begin(string text);
    note(text);
    if (bist_start !== 1'b0) begin
      @(negedge core_clk);
      bist_start = 1'b0;
    end
    @(negedge core_clk);
    bist_start = 1'b1;
    @(negedge core_clk);
    if (!bist_running) fail("bench fault: bist_start rose outside the start rule");
  endtask

  task automatic bist_wait(bit fail_expected);
    int cycles;
    cycles = 0;
    while (bist_running) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > BIST_CYCLES + 2000) abort($sformatf("bist_done still 0 after %0d core cycles", cycles));
    end
    if (bist_fail !== fail_expected)
      fail($sformatf("bist_fail is %b at bist_done, %b expected", bist_fail, fail_expected));
    note($sformatf("memory test done after %0d core cycles, bist_fail %b", bist_cycles, bist_fail));
  endtask

  task automatic bist_return(int pattern);
    note($sformatf("core reset, then a group of pattern %0d", pattern));
    core_reset_pulse(AFTER_MARK, pattern);
    for (int s = 0; s < group_size(pattern); s++) put_symbol(s % 2 ? IMPULSE : NOISE);
    drain();
  endtask

  // The FIFO holds 32 complete words of a stalled read-out, and exactly
  // these reach the FEC side once llr_ready rises during the test.
  task automatic bist_stalled_read_out();
    int group;
    int unsigned received;
    int unsigned closings;
    drain();
    put_pattern(0);
    end_packet();
    closings = closings_received;
    stall_group(0, group);
    received = words_received;
    bist_begin("memory test with a read-out stalled on a full FIFO");
    wait_core(random_range(200, 2000));
    ready_mode = READY_ON;
    wait_fec(200);
    if (words_received - received != 32)
      fail($sformatf("%0d words delivered after the start, the 32 of the full FIFO expected", words_received - received));
    received = words_received;
    bist_wait(0);
    if (words_received != received || llr_valid !== 1'b0) fail("LLR word written during the memory test");
    bist_return(1);
    if (closings_received != closings + 1) fail("no closing word for the read-out that the memory test cut");
  endtask

  task automatic bist_during_input();
    int unsigned taken;
    int unsigned received;
    drain();
    put_symbol(NOISE);
    put_symbol(IMPULSE);
    wait_beats_in(random_range(20, 480));
    received = words_received;
    bist_begin($sformatf("memory test started at beat %0d of a symbol", model.beats_in));
    wait_core(BIST_HOLD_EDGES);
    taken = beats_taken;
    bist_wait(0);
    if (eq_valid !== 1'b1) fail("bench fault: no beat offered during the memory test");
    if (beats_taken != taken) fail($sformatf("%0d beats taken during the memory test", beats_taken - taken));
    if (words_received != received) fail("LLR word written during the memory test");
    bist_return(2);
  endtask

  task automatic bist_idle();
    drain();
    wait_core(50);
    bist_begin("memory test with the function idle");
    bist_wait(0);
    bist_figure = bist_cycles;
    play_case("basic", 1);
  endtask

  // a core reset aborts the test, and bist_start held through it starts nothing
  task automatic bist_core_reset();
    drain();
    bist_begin("core reset during a memory test, bist_start held at 1 through it");
    wait_core(random_range(100, BIST_CYCLES - 200));
    core_reset_pulse(AFTER_MARK, 1);
    put_symbol(NOISE);
    put_symbol(IMPULSE);
    drain();
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("bist_done or bist_fail set after an aborted test");

    // the new start holds the function, and a second reset aborts it too
    bist_begin("memory test after bist_start fell and rose again");
    wait_core(random_range(100, 1000));
    bist_return(0);
  endtask

  task automatic bist_start_changes();
    drain();
    bist_begin("bist_start lowered and raised during a memory test");
    for (int i = 0; i < 4; i++) begin
      wait_core(random_range(1, 2500));
      bist_start = ~bist_start;
    end
    bist_wait(0);

    note("bist_start lowered and raised after the test");
    for (int i = 0; i < 4; i++) begin
      wait_core(random_range(1, 60));
      bist_start = ~bist_start;
    end
    wait_core(300);
    if (bist_done !== 1'b1) fail("bist_done fell after bist_start changed");

    note("core reset with bist_start held at 1");
    core_reset_pulse(AFTER_MARK, 0);
    put_symbol(NOISE);
    drain();

    // raise bist_start again while the reset is asserted
    bist_begin("core reset in the first cycles of a memory test");
    wait_core(random_range(1, 8));
    bist_start = 1'b0;
    fork
      core_reset_pulse(AFTER_MARK, 1);
      begin
        #(4.0 * core_period);
        bist_start = 1'b1;
      end
    join
    put_symbol(NOISE);
    put_symbol(LOUD);
    drain();
    bist_start = 1'b0;
  endtask

  // The FIFO holds 32 words with llr_ready low. An FEC reset inside the
  // test delivers them all after its release, and the test completes.
  task automatic bist_fec_reset();
    int group;
    int unsigned received;
    int unsigned closings;
    drain();
    closings = closings_received;
    stall_group(0, group);
    received = words_received;
    bist_begin("memory test with 32 words in the FIFO");
    wait_core(random_range(300, 6000));
    note("FEC reset during the memory test");
    fec_reset_pulse(random_range(0, 1));
    ready_mode = READY_ON;
    wait_fec(200);
    if (words_received - received != 32)
      fail($sformatf("%0d words delivered after the start, the 32 of the full FIFO expected", words_received - received));
    received = words_received;
    bist_wait(0);
    if (words_received != received) fail("LLR word written during the memory test");
    bist_return(0);
    if (closings_received != closings + 1) fail("no closing word for the read-out that the memory test cut");
  endtask

  task automatic bist_test_mode();
    drain();
    bist_begin("test_mode raised during a memory test");
    wait_core(random_range(100, 6000));
    test_mode = 1'b1;
    bist_wait(0);
    test_mode = 1'b0;
    bist_return(1);

    bist_begin("both resets during a memory test");
    wait_core(random_range(100, 3000));
    both_reset_pulse(random_range(0, 2), 5.0, 0);
    wait_core(100);
    if (llr_valid !== 1'b0) fail("llr_valid is 1 after both resets with no word written");
    put_symbol(NOISE);
    drain();
  endtask

  // On the netlists scan_en shifts every flop on the chains, the test
  // registers and FIFO pointers included, so the outputs go unchecked from
  // the pulse until both resets. The RTL sets the fail flags instead.
  task automatic bist_scan_enable();
    drain();
    bist_begin("scan_en raised during a memory test");
    wait_core(random_range(100, 8000));
    outputs_undefined = 1;
    bist_running = 0;
    bist_cut++;
    scan_en = 1'b1;
    wait_core(random_range(1, 40));
    scan_en = 1'b0;
    note("memory test cut by scan_en, outputs unchecked until both resets");
    wait_core(50);

    // return to function through both resets together
    both_reset_pulse(TOGETHER, 0.0, 0);
    outputs_undefined = 0;
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b and bist_fail %b after both resets", bist_done, bist_fail));
    drain();

    // repeat the test in full
    bist_begin("memory test repeated after both resets");
    bist_wait(0);
    core_reset_pulse(AFTER_MARK, 0);
    put_symbol(NOISE);
    drain();
  endtask

  // A symbol of pattern 0 is read for accumulation, and the test starts
  // inside that read, so none of its words may come.
  task automatic bist_during_accumulation();
    int unsigned end_cycle;
    int unsigned received;
    int cycles;
    drain();
    put_pattern(0);
    end_packet();
    put_symbol(NOISE);
    wait_input();
    end_cycle = symbol_end_cycle;
    cycles = 0;
    if (BOTH_PORTS) begin
      while (fall_cycle <= end_cycle && cycles < 1000) begin
        @(negedge core_clk);
        cycles++;
      end
      wait_core(random_range(4, READ_CYCLES - 24));
      if (!in_read_window()) fail("bench fault: the memory test starts outside the accumulation read");
    end else begin
      while (core_cycle < end_cycle + 26 + READ_CYCLES / 2) @(negedge core_clk);
    end
    received = words_received;
    bist_begin($sformatf("memory test started %0d core cycles after the symbol's last beat", core_cycle - end_cycle));
    bist_wait(0);
    if (words_received != received)
      fail($sformatf("%0d words of the abandoned symbol delivered", words_received - received));
    bist_return(2);
  endtask

  // Words committed before the start drain at one per FEC cycle, so none
  // may come 60 FEC cycles after the start.
  task automatic bist_during_read_out();
    int group;
    int unsigned end_cycle;
    int unsigned received;
    int unsigned closings;
    int delivered;
    start_closing("memory test during a read-out with llr_ready high");
    closings = closings_received;
    read_group(group, end_cycle);
    wait_received(group, random_range(5, 150));
    received = words_received;
    bist_begin($sformatf("memory test started after word %0d of group %0d", last_word_index, group));
    wait_fec(60);
    note($sformatf("%0d words delivered after the start", words_received - received));
    received = words_received;
    bist_wait(0);
    if (words_received != received)
      fail($sformatf("%0d words delivered later than 60 FEC cycles after the start", words_received - received));
    core_reset_pulse(AFTER_MARK, 0);
    settle_reset(closings, delivered);
    put_symbol(NOISE);
    drain();
  endtask

  // Start one cycle wide, inside the zero sweep after a core reset
  task automatic bist_in_sweep();
    drain();
    core_reset_pulse(AFTER_NOTHING, 0);
    wait_core(20);
    bist_begin("memory test started inside the zero sweep, bist_start at 1 for one cycle");
    bist_start = 1'b0;
    bist_wait(0);
    bist_return(1);
  endtask

  task automatic run_memory_test();
    check_spacing = 0;
    case (test_name)
      "backpressure": bist_stalled_read_out();
      "config": bist_during_input();
      "vectors": bist_idle();
      "core_reset": if (seed % 2) bist_core_reset(); else bist_start_changes();
      "fec_reset": bist_fec_reset();
      "both_reset": if (seed / 2 % 2) bist_test_mode(); else bist_scan_enable();
      "mark": bist_during_accumulation();
      "closing": bist_during_read_out();
      "buffer_window": bist_in_sweep();
      default: ;
    endcase
  endtask

  // Main sequence

  initial begin
    int limit_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    core_half = core_period / 2.0;
    random_seed(seed);
    for (int i = 0; i < test_name.len(); i++) void'(random_range(0, test_name[i]));
    fec_phase = 0.3 + real'(random_range(0, 930)) / 100.0;
    limit_us = 4000;
    $display("%s  test %s, seed %0d, core period %0.3f ns, FEC phase %0.2f ns, LANES %0d",
             stamp(), test_name, seed, core_period, fec_phase, LANES);
    fork
      run_core_clock();
      run_fec_clock();
      begin
        #(real'(limit_us) * 1000.0);
        abort($sformatf("watchdog: run longer than %0d us", limit_us));
      end
    join_none

    power_up();
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "config": run_config();
      "vectors": run_vectors();
      "core_reset": run_core_reset();
      "fec_reset": run_fec_reset();
      "both_reset": run_both_reset();
      "mark": run_mark();
      "buffer_window": run_buffer_window();
      "closing": run_closing();
      "closing_before_first": run_closing_before_first();
      "closing_after_last": run_closing_after_last();
      "closing_middle": run_closing_middle();
      "closing_full": run_closing_full();
      "closing_waiting": run_closing_waiting();
      "closing_twice": run_closing_twice();
      "closing_both_reset": run_closing_both_reset();
      "closing_fec_reset": run_closing_fec_reset();
      default: fail({"unknown test ", test_name});
    endcase
    run_memory_test();
    finish_run();
  end

endmodule
