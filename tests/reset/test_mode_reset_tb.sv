// Reset of both domains in test mode
`timescale 1ns/1ps
module test_mode_reset_tb;

  localparam realtime FEC_HALF = 5.0;
  localparam realtime STOP_GAP = 40.0;
  localparam int MAX_BEATS = 1024;
  localparam int MAX_WORDS = 256;
  localparam int WATCH_EDGES = 320;
  localparam int QUIET_EDGES = 2000;
  localparam int EDGE_LIMIT = 40000;
  localparam int READY_LIMIT = 5000;
  localparam realtime SETTLE = 0.1;
  localparam int IDLE_CORE_EDGES = 200;

  logic        core_clk = 1'b0;
  logic        fec_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fec_rst_n = 1'b0;
  logic        eq_valid = 1'b0;
  logic [47:0] eq_data = '0;
  logic        eq_cfg = 1'b0;
  logic        eq_last = 1'b0;
  logic        llr_ready = 1'b0;
  logic        test_mode = 1'b0;
  wire         eq_ready;
  wire         llr_valid;
  wire  [31:0] llr_data;
  wire  [8:0]  scan_out;

  logic [49:0] stimulus [MAX_BEATS];
  logic [31:0] expected_word [MAX_WORDS];
  int          beats;
  int          expected_words;
  realtime     core_half;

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
      .bist_start(1'b0),
      .bist_done (),
      .bist_fail (),
      .scan_en   (1'b0),
      .test_mode (test_mode),
      .scan_in   (9'd0),
      .scan_out  (scan_out)
  );

  // cases of the run
  `include "test_mode_cases.svh"

  // clocks that can be stopped low
  bit core_run = 1'b1;
  bit fec_run = 1'b1;
  bit core_parked = 1'b0;
  bit fec_parked = 1'b0;

  initial begin
    realtime core_period;
    if (!$value$plusargs("period_ns=%f", core_period)) $fatal(1, "no +period_ns given");
    core_half = core_period / 2.0;
    forever begin
      core_parked = !core_run;
      wait (core_run);
      core_parked = 1'b0;
      #(core_half) core_clk = 1'b1;
      #(core_half) core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      fec_parked = !fec_run;
      wait (fec_run);
      fec_parked = 1'b0;
      #(FEC_HALF) fec_clk = 1'b1;
      #(FEC_HALF) fec_clk = 1'b0;
    end
  end

  // words at the FEC side, stale while watching
  bit watching = 1'b0;
  bit first_edge_free = 1'b0;
  int stale = 0;
  int valid_edges = 0;
  int first_valid = -1;
  int watch_edges = 0;
  int words = 0;
  int wrong = 0;
  logic [31:0] first_stale;
  int first_edge_taken = 0;
  int first_edge_wrong = 0;

  // The word shown when the resets are asserted may be taken at the first
  // edge of the overlap, so that edge is left out of the stale count there.
  always @(posedge fec_clk) begin
    if (watching) begin
      watch_edges++;
      if (first_edge_free && watch_edges == 1) begin
        if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
          if (words >= expected_words || llr_data !== expected_word[words]) first_edge_wrong++;
          first_edge_taken++;
        end
      end else if (llr_valid !== 1'b0) begin
        if (valid_edges == 0) first_valid = watch_edges;
        valid_edges++;
        if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
          if (stale == 0) first_stale = llr_data;
          stale++;
        end
      end
    end else if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
      if (words >= expected_words || llr_data !== expected_word[words]) wrong++;
      words++;
    end
  end

  // llr_valid between edges, from the assertion
  bit level_watch = 1'b0;
  int valid_changes = 0;
  realtime asserted_at = 0.0;
  realtime first_change = -1.0;

  function automatic void check_level();
    if (watching && level_watch && llr_valid !== 1'b0) begin
      if (valid_changes == 0) first_change = $realtime - asserted_at;
      valid_changes++;
    end
  endfunction

  always @(llr_valid) check_level();

  // The watch ends at the first field the LLR stage writes, since a word
  // taken after that may be a new one.
  always @(posedge core_clk) begin
    if (watching && dut.u_llr_fifo.field_enable !== 5'd0) watching = 1'b0;
  end

  task automatic stop_clocks();
    core_run = 1'b0;
    fec_run = 1'b0;
    wait (core_parked && fec_parked);
  endtask

  task automatic start_clocks();
    core_run = 1'b1;
    fec_run = 1'b1;
  endtask

  // offer the beats at the falling edge
  task automatic offer(string name);
    int waited;
    for (int i = 0; i < beats; i++) begin
      @(negedge core_clk);
      eq_valid = 1'b1;
      {eq_cfg, eq_last, eq_data} = stimulus[i];
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (eq_ready !== 1'b1 && waited < READY_LIMIT);
      if (eq_ready !== 1'b1) $fatal(1, "%s: beat %0d not taken in %0d cycles", name, i, READY_LIMIT);
    end
    @(negedge core_clk);
    eq_valid = 1'b0;
  endtask

  // one packet and symbol, counted until the output is quiet
  task automatic load(string name);
    int quiet;
    int edges;
    words = 0;
    wrong = 0;
    offer(name);
    quiet = 0;
    edges = 0;
    while ((words == 0 || quiet < QUIET_EDGES) && edges < EDGE_LIMIT) begin
      @(posedge fec_clk);
      edges++;
      quiet = llr_valid === 1'b0 ? quiet + 1 : 0;
    end
    $display("case %s words %0d wrong %0d", name, words, wrong);
  endtask

  // Take a group's words up to the last ones, enter test mode and stop
  // both clocks with those words waiting and the first of them shown.
  task automatic load_part(int index);
    string name;
    int held;
    int edges;
    int idle;
    name = case_name[index];
    held = case_waiting[index] + TAKEN_LATE;
    words = 0;
    wrong = 0;
    offer(name);

    // Drop llr_ready just after a fec_clk edge, as the decoder's register
    // would, once the words still to come fit in the FIFO.
    edges = 0;
    do begin
      @(posedge fec_clk);
      #(SETTLE);
      edges++;
    end while (words < expected_words - held && edges < EDGE_LIMIT);
    llr_ready = 1'b0;

    // let the read-out end
    idle = 0;
    while (idle < IDLE_CORE_EDGES && edges < EDGE_LIMIT) begin
      @(posedge core_clk);
      edges++;
      idle = dut.u_llr_fifo.field_enable === 5'd0 ? idle + 1 : 0;
    end
    $display("case %s paused wr_ptr %0d rd_ptr %0d", name, dut.u_llr_fifo.wr_ptr, dut.u_llr_fifo.rd_ptr);

    // test mode, then take a few words and stop
    test_mode = 1'b1;
    repeat (4) @(posedge core_clk);
    @(posedge fec_clk);
    #(SETTLE);
    llr_ready = 1'b1;
    do begin
      @(posedge fec_clk);
      #(SETTLE);
      edges++;
    end while (words < expected_words - case_waiting[index] && edges < EDGE_LIMIT);
    stop_clocks();
    show_pointers(name, "before");
    $display("case %s partial words %0d wrong %0d", name, words, wrong);
  endtask

  task automatic show_pointers(string name, string when);
    $display("case %s %s wr_ptr %0d rd_ptr %0d", name, when, dut.u_llr_fifo.wr_ptr, dut.u_llr_fifo.rd_ptr);
  endtask

  task automatic start_watch();
    stale = 0;
    valid_edges = 0;
    first_valid = -1;
    first_stale = 'x;
    watch_edges = 0;
    first_edge_taken = 0;
    first_edge_wrong = 0;
    valid_changes = 0;
    first_change = -1.0;
    watching = 1'b1;
  endtask

  task automatic release_both(int index);
    show_pointers(case_name[index], "release");
    core_rst_n = 1'b1;
    fec_rst_n = 1'b1;
    if (!case_early[index]) start_watch();
  endtask

  // Watch llr_valid from the first reset's fall: at once with the FIFO
  // empty, or after the first fec_clk edge with a word shown.
  task automatic watch_from_assertion(int index);
    asserted_at = $realtime;
    first_edge_free = case_waiting[index] > 0;
    start_watch();
    $display("case %s assertion llr_valid %b", case_name[index], llr_valid);
    fork
      begin
        if (first_edge_free) begin
          @(posedge fec_clk);
          #(SETTLE);
        end
        level_watch = 1'b1;
        check_level();
      end
    join_none
  endtask

  task automatic assert_both(int index);
    if (case_early[index]) watch_from_assertion(index);
    if (case_lead[index] >= 0.0) begin
      core_rst_n = 1'b0;
      #(case_lead[index]);
      fec_rst_n = 1'b0;
    end else begin
      fec_rst_n = 1'b0;
      #(-case_lead[index]);
      core_rst_n = 1'b0;
    end
  endtask

  // both resets with the clocks running
  task automatic reset_running(int index);
    assert_both(index);
    #(case_hold[index] * 2 * FEC_HALF + 2.0);
    release_both(index);
  endtask

  // Each reset edge is kept at least 40 ns from every clock edge, so the
  // clocks are parked around both changes and run only in between.
  task automatic reset_stopped(int index);
    stop_clocks();
    #(STOP_GAP);
    assert_both(index);
    #(STOP_GAP);
    start_clocks();
    fork
      repeat (case_hold[index]) @(posedge core_clk);
      repeat (case_hold[index]) @(posedge fec_clk);
    join
    stop_clocks();
    #(STOP_GAP);
    release_both(index);
    #(STOP_GAP);
    start_clocks();
  endtask

  initial begin
    string stimulus_path;
    string words_path;

    if (!$value$plusargs("stimulus=%s", stimulus_path)) $fatal(1, "no +stimulus given");
    if (!$value$plusargs("words=%s", words_path)) $fatal(1, "no +words given");
    for (int i = 0; i < MAX_BEATS; i++) stimulus[i] = 'x;
    for (int i = 0; i < MAX_WORDS; i++) expected_word[i] = 'x;
    $readmemh(stimulus_path, stimulus);
    $readmemh(words_path, expected_word);
    beats = 0;
    while (beats < MAX_BEATS && !$isunknown(stimulus[beats])) beats++;
    expected_words = 0;
    while (expected_words < MAX_WORDS && !$isunknown(expected_word[expected_words])) expected_words++;
    if (beats == 0 || expected_words == 0) $fatal(1, "no beats or no expected words");
    $timeformat(-9, 1, " ns", 0);
    $display("start: %0d beats, %0d words expected, LANES %0d, core period %0.3f ns",
             beats, expected_words, dut.LANES, 2 * core_half);

    // The design's assertions read reset copies that are unknown for the
    // first edges, so they start at the release.
    $assertoff(0, dut);

    // power-up in function, then the first group
    #100;
    $asserton(0, dut);
    core_rst_n = 1'b1;
    fec_rst_n = 1'b1;
    llr_ready = 1'b1;
    $display("start: resets released at %0t", $realtime);
    load("power-up");

    for (int index = 0; index < CASES; index++) begin
      string name;
      name = case_name[index];

      // enter test mode with an empty FIFO or with words waiting
      if (case_waiting[index] > 0) begin
        load_part(index);
      end else begin
        repeat (10) @(posedge core_clk);
        show_pointers(name, "before");
        test_mode = 1'b1;
        repeat (4) @(posedge core_clk);
        #(1.3);
      end
      $display("case %s: reset at %0t", name, $realtime);

      if (case_stopped[index]) begin
        reset_stopped(index);
      end else begin
        reset_running(index);
      end
      $display("case %s: released at %0t", name, $realtime);

      if (case_back[index]) begin
        repeat (5) @(posedge core_clk);
        #(1.0);
        test_mode = 1'b0;
      end

      // quiet output, then a new group
      repeat (WATCH_EDGES) @(posedge fec_clk);
      load(name);
      $display("case %s watch stale %0d valid_edges %0d first_valid %0d edges %0d ended %0d",
               name, stale, valid_edges, first_valid, watch_edges, !watching);
      if (case_early[index]) begin
        $display("case %s overlap taken %0d wrong %0d changes %0d first_change_ns %0.1f first_stale %h",
                 name, first_edge_taken, first_edge_wrong, valid_changes, first_change, first_stale);
      end
      watching = 1'b0;
      level_watch = 1'b0;
      first_edge_free = 1'b0;
      test_mode = 1'b0;
    end

    $display("reset test mode done");
    $finish;
  end

endmodule
