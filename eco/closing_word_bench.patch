diff --git a/tb/divrx_tb.sv b/tb/divrx_tb.sv
index 4747442..eb84118 100644
--- a/tb/divrx_tb.sv
+++ b/tb/divrx_tb.sv
@@ -4,18 +4,6 @@
 module divrx_tb;
   import divrx_tb_pkg::*;
 
-  // value kinds of a generated symbol
-  localparam int NOISE = 0;
-  localparam int IMPULSE = 1;
-  localparam int LOUD = 2;
-  localparam int FULL_SCALE = 3;
-  localparam int QUIET = 4;
-
-  // Kinds 8 to 11 keep only the values of partition kind - 8 small, so that
-  // clip factor 1 erases every other value and the copies of a bit fall in
-  // that one partition.
-  localparam int ONE_PARTITION = 8;
-
   // llr_ready modes
   localparam int READY_ON = 0;
   localparam int READY_OFF = 1;
@@ -126,6 +114,17 @@ module divrx_tb;
   int unsigned groups_received = 0;
   int last_word_group = -1;
   int last_word_index = -1;
+  int unsigned first_word_cycle = 0;
+  int unsigned last_word_cycle = 0;
+
+  // Cut groups. A double reset with a short overlap may clear the pointers,
+  // so the groups of epochs below loose_below may end without a closing word.
+  int cut_words = -1;
+  int loose_below = 0;
+  int unsigned closings_received = 0;
+  real closing_time = 0.0;
+  bit port_open = 0;
+  int port_group = -1;
 
   // FEC side
   int unsigned fec_cycle = 0;
@@ -134,6 +133,9 @@ module divrx_tb;
   bit stop_armed = 0;
   int stop_group = 0;
   int stop_word = 0;
+  bit take_limited = 0;
+  int unsigned take_limit = 0;
+  real take_time = 0.0;
   bit hold_valid = 0;
   int fec_edges_in_reset = 0;
   real core_reset_time = 0.0;
@@ -170,8 +172,8 @@ module divrx_tb;
     if (test_name == "workload") $display("FIGURE symbol_cycles %0d", max_spacing);
     $display("%s  %0d beats, %0d data symbols (%0d discarded, %0d of the wrong length), %0d values erased",
              stamp(), beats_taken, data_symbols, model.symbols_discarded, model.symbols_wrong, model.values_erased);
-    $display("%s  %0d core resets, %0d groups and %0d words received, %0d errors",
-             stamp(), core_resets, groups_received, words_received, errors);
+    $display("%s  %0d core resets, %0d groups, %0d words and %0d closing words received, %0d errors",
+             stamp(), core_resets, groups_received, words_received, closings_received, errors);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     finished = 1;
@@ -375,14 +377,52 @@ module divrx_tb;
     while (expected_q.size() > 0 && expected_q[0].epoch == old) void'(expected_q.pop_front());
   endfunction
 
+  // a group cut after its first word whose closing word did not come
+  function automatic void lose_closing(expected_t head, string seen);
+    if (head.epoch < loose_below)
+      note($sformatf("group %0d cut after %0d words, its closing word cleared with the pointers", head.group, head.word));
+    else
+      fail($sformatf("group %0d, cut after %0d words, has no closing word: %s", head.group, head.word, seen));
+    port_open = 0;
+  endfunction
+
   function automatic void receive_word(logic [31:0] data);
     expected_t head;
-
-    // a core reset cuts the stream of its epoch after the last committed word
-    while (expected_q.size() > 0 && expected_q[0].epoch != epoch && expected_q[0].data !== data)
-      drop_epoch(expected_q[0].epoch);
+    bit closing;
+
+    // A core reset cuts the stream of its epoch after the last committed
+    // word, and a group cut after its first word ends with the closing word.
+    closing = 0;
+    while (!closing && expected_q.size() > 0 && expected_q[0].epoch != epoch && expected_q[0].data !== data) begin
+      head = expected_q[0];
+      drop_epoch(head.epoch);
+      cut_words = head.word;
+      if (head.word > 0) begin
+        if (data === CLOSING_WORD) closing = 1;
+        else lose_closing(head, $sformatf("got %h at FEC cycle %0d", data, fec_cycle));
+      end
+    end
 
     words_received++;
+    if (take_limited && words_received >= take_limit) begin
+      take_limited = 0;
+      take_time = $realtime;
+      ready_mode = READY_OFF;
+    end
+
+    if (closing) begin
+      closings_received++;
+      closing_time = $realtime;
+      if (!port_open) fail($sformatf("closing word at FEC cycle %0d with no group open at the port", fec_cycle));
+      port_open = 0;
+      note($sformatf("closing word after %0d words of group %0d", head.word, head.group));
+      return;
+    end
+    if (data === CLOSING_WORD) begin
+      fail($sformatf("closing word at FEC cycle %0d with no group cut", fec_cycle));
+      return;
+    end
+
     if (vector_active) begin
       if (vector_rx_index >= vector_words)
         fail($sformatf("word %h received beyond the %0d words of the vector file", data, vector_words));
@@ -400,9 +440,18 @@ module divrx_tb;
     if (data !== head.data)
       fail($sformatf("group %0d word %0d: expected %h, got %h at FEC cycle %0d (core cycle %0d)",
                      head.group, head.word, head.data, data, fec_cycle, core_cycle));
+
+    // every group with a word at the port ends with exactly one word with bit 31
+    if (port_open && head.group != port_group)
+      fail($sformatf("group %0d ended at the FEC port without a word with bit 31", port_group));
+    port_open = !data[31];
+    port_group = head.group;
+
     last_word_group = head.group;
     last_word_index = head.word;
+    if (head.word == 0) first_word_cycle = core_cycle;
     if (head.word == GROUP_WORDS - 1) begin
+      last_word_cycle = core_cycle;
       groups_received++;
       if (head.data[30]) note($sformatf("group %0d received, read out early", head.group));
       else note($sformatf("group %0d received", head.group));
@@ -413,6 +462,19 @@ module divrx_tb;
     end
   endfunction
 
+  // Settle the latest cut once its closing word is due. Returns the words of
+  // the cut group delivered, or -1 if no group was cut.
+  function automatic int settle_cut();
+    expected_t head;
+    while (expected_q.size() > 0 && expected_q[0].epoch != epoch) begin
+      head = expected_q[0];
+      drop_epoch(head.epoch);
+      cut_words = head.word;
+      if (head.word > 0) lose_closing(head, "none came");
+    end
+    return cut_words;
+  endfunction
+
   function automatic bit words_pending();
     return expected_q.size() > 0 && expected_q[expected_q.size()-1].epoch == epoch;
   endfunction
@@ -432,6 +494,7 @@ module divrx_tb;
 
   function automatic void start_core_reset();
     core_rst_n = 1'b0;
+    cut_words = -1;
     core_reset_edge = 1;
     core_reset_time = $realtime;
     core_ready_seen = 0;
@@ -475,10 +538,10 @@ module divrx_tb;
     core_rst_n = 1'b1;
   endtask
 
-  task automatic fec_reset_pulse();
+  task automatic fec_reset_pulse(bit take = 1);
     avoid_edges();
     start_fec_reset();
-    ready_mode = READY_ON;
+    if (take) ready_mode = READY_ON;
     #(8.0 * FEC_PERIOD);
     fec_rst_n = 1'b1;
   endtask
@@ -539,8 +602,10 @@ module divrx_tb;
     overlap = stop - start;
     if (overlap >= 2.0) begin
       drop_earlier_epochs();
+      port_open = 0;
       note($sformatf("resets overlapped by %0.2f ns, both pointers cleared", overlap));
     end else begin
+      loose_below = epoch;
       note($sformatf("resets overlapped by %0.2f ns, both pointers or neither cleared", overlap));
     end
   endfunction
@@ -593,35 +658,15 @@ module divrx_tb;
     packet_q.delete();
   endfunction
 
-  function automatic logic [11:0] make_value(int kind, int partition);
-    int v;
-    if (kind >= ONE_PARTITION) begin
-      if (partition == kind - ONE_PARTITION) v = random_range(-400, 400);
-      else v = random_range(0, 1) ? random_range(1900, 2047) : -random_range(1900, 2048);
-      return 12'(v);
-    end
-    case (kind)
-      QUIET: v = random_range(-40, 40);
-      IMPULSE: begin
-        if (random_range(0, 99) < 3) v = random_range(0, 1) ? random_range(1600, 2047) : -random_range(1600, 2048);
-        else v = random_range(-200, 200) + random_range(-200, 200) + random_range(-200, 200);
-      end
-      LOUD: v = random_range(0, 1) ? random_range(1500, 2047) : -random_range(1500, 2048);
-      FULL_SCALE: v = -2048;
-      default: v = random_range(-300, 300) + random_range(-300, 300) + random_range(-300, 300);
-    endcase
-    return 12'(v);
-  endfunction
-
   // Push a data symbol of the given length. Beyond 512 beats the last beat
   // is marked only on the final extra beat. A packet prepared beforehand can
   // be placed before a given beat.
   function automatic void put_symbol(int kind, int beats = SYMBOL_BEATS, int packet_at = -1);
-    logic [47:0] data;
+    logic [47:0] data[$];
+    symbol_source::make(kind, beats, data);
     for (int q = 0; q < beats; q++) begin
       if (q == packet_at) end_packet();
-      for (int i = 0; i < 4; i++) data[12*i +: 12] = make_value(kind, i);
-      stim_q.push_back({1'b0, q == beats - 1, data});
+      stim_q.push_back({1'b0, q == beats - 1, data[q]});
     end
   endfunction
 
@@ -713,6 +758,8 @@ module divrx_tb;
     ready_mode = READY_ON;
     wait_core(400);
     if (llr_valid === 1'b1) fail("llr_valid is 1 with no word expected");
+    void'(settle_cut());
+    if (port_open) fail($sformatf("group %0d is open at the FEC port with no word due", port_group));
   endtask
 
   // Leave exactly the last n words of the next group in the FIFO, with the
@@ -1055,6 +1102,8 @@ module divrx_tb;
       for (int s = 0; s < group_size(pattern); s++) put_symbol(s ? IMPULSE : NOISE);
       drain();
     end
+    note($sformatf("%0d cut groups ended by a closing word", closings_received));
+    if (closings_received == 0) fail("no core reset cut a read-out after its first word");
   endtask
 
   task automatic run_fec_reset();
@@ -1458,6 +1507,352 @@ module divrx_tb;
       fail($sformatf("%0d data symbols taken, %0d sent", data_symbols, symbols_sent));
   endtask
 
+  // Closing word runs. Each group is one symbol of pattern 0, and each
+  // symbol is offered 600 cycles after the latest release, so that its
+  // read-out starts a fixed number of cycles after its last beat.
+
+  int first_arrival = 0;
+  int last_arrival = 0;
+
+  task automatic read_group(output int group, output int unsigned end_cycle);
+    group = model.groups;
+    put_symbol(NOISE);
+    wait_input();
+    end_cycle = symbol_end_cycle;
+  endtask
+
+  // time the arrival of a group's first and last words from its last beat
+  task automatic time_read_out();
+    int group;
+    int unsigned end_cycle;
+    read_group(group, end_cycle);
+    wait_received(group, GROUP_WORDS - 1);
+    first_arrival = first_word_cycle - end_cycle;
+    last_arrival = last_word_cycle - end_cycle;
+    note($sformatf("first word at the port %0d core cycles after the last beat, last word %0d",
+                   first_arrival, last_arrival));
+    wait_core(600);
+  endtask
+
+  task automatic start_closing(string text);
+    drain();
+    note(text);
+    put_mark();
+    put_pattern(0);
+    end_packet();
+    wait_input();
+    wait_core(600);
+    if (first_arrival == 0) time_read_out();
+  endtask
+
+  // Settle a core reset that cut a read-out with llr_ready high. Gives the
+  // words of the cut group delivered, GROUP_WORDS for a group that completed.
+  task automatic settle_reset(int unsigned closings, output int delivered);
+    int due;
+    wait_core(100);
+    delivered = settle_cut();
+    if (delivered < 0) delivered = GROUP_WORDS;
+    due = delivered > 0 && delivered < GROUP_WORDS;
+    if (int'(closings_received - closings) != due)
+      fail($sformatf("%0d closing words after a group cut after %0d words, %0d expected",
+                     closings_received - closings, delivered, due));
+    wait_core(500);
+  endtask
+
+  // Stall a group's read-out on a full FIFO once the FEC side has taken the
+  // given number of its words.
+  task automatic stall_group(int taken, output int group);
+    group = model.groups;
+    ready_mode = READY_OFF;
+    if (taken > 0) begin
+      take_limit = words_received + taken;
+      take_limited = 1;
+      ready_mode = READY_ON;
+    end
+    put_symbol(NOISE);
+    wait_input();
+    wait_core(1000);
+    if (take_limited) fail($sformatf("the FEC side took fewer than %0d words", taken));
+    if (llr_valid !== 1'b1) fail("llr_valid is 0 with the read-out stalled on a full FIFO");
+  endtask
+
+  // let the FEC side take a number of words, then hold llr_ready low
+  task automatic take_words(int count);
+    take_limit = words_received + count;
+    take_limited = 1;
+    ready_mode = READY_ON;
+    while (take_limited) @(negedge fec_clk);
+  endtask
+
+  // offer the next group and wait well past the start of its read-out
+  task automatic offer_next();
+    put_symbol(NOISE);
+    wait_input();
+    wait_core(1000);
+  endtask
+
+  // take every word after a cut with the FIFO full
+  task automatic finish_stalled(int unsigned closings, int words, int old_words);
+    int delivered;
+    ready_mode = READY_ON;
+    wait_words();
+    delivered = settle_cut();
+    if (delivered != words || old_words_after_reset != old_words || closings_received - closings != 1)
+      fail($sformatf("%0d words of the cut group, %0d of them after the reset, and %0d closing words; %0d, %0d and 1 expected",
+                     delivered, old_words_after_reset, closings_received - closings, words, old_words));
+  endtask
+
+  task automatic run_closing_before_first();
+    int delivered;
+    int previous;
+    int lost;
+    int cut;
+    start_closing("core resets swept across the commit of a group's first word");
+    previous = 0;
+    lost = 0;
+    cut = 0;
+    for (int offset = first_arrival - 16; offset < first_arrival; offset++) begin
+      int group;
+      int unsigned end_cycle;
+      int unsigned closings;
+      closings = closings_received;
+      read_group(group, end_cycle);
+      while (int'(core_cycle) < int'(end_cycle) + offset) @(negedge core_clk);
+      core_reset_pulse(AFTER_MARK, 0);
+      settle_reset(closings, delivered);
+      note($sformatf("reset %0d cycles after the last beat: %0d words of group %0d delivered", offset, delivered, group));
+      if (delivered == 0) lost++;
+      else cut++;
+      if (delivered < previous) fail("a later reset left fewer words of its group");
+      previous = delivered;
+    end
+    if (lost == 0 || cut == 0) fail($sformatf("%0d groups lost whole and %0d cut, both expected", lost, cut));
+    drain();
+  endtask
+
+  task automatic run_closing_after_last();
+    int delivered;
+    int previous;
+    int complete;
+    int cut;
+    start_closing("core resets swept across the commit of a group's last word");
+    previous = 0;
+    complete = 0;
+    cut = 0;
+    for (int offset = last_arrival - 16; offset < last_arrival; offset++) begin
+      int group;
+      int unsigned end_cycle;
+      int unsigned closings;
+      closings = closings_received;
+      read_group(group, end_cycle);
+      while (int'(core_cycle) < int'(end_cycle) + offset) @(negedge core_clk);
+      core_reset_pulse(AFTER_MARK, 0);
+      settle_reset(closings, delivered);
+      note($sformatf("reset %0d cycles after the last beat: %0d words of group %0d delivered", offset, delivered, group));
+      if (delivered == GROUP_WORDS) complete++;
+      else cut++;
+      if (delivered < previous) fail("a later reset left fewer words of its group");
+      previous = delivered;
+    end
+    if (complete == 0 || cut == 0) fail($sformatf("%0d groups complete and %0d cut, both expected", complete, cut));
+    drain();
+  endtask
+
+  task automatic run_closing_middle();
+    int words[6] = '{0, 1, 2, 60, 130, 195};
+    start_closing("core resets between a group's first and last words");
+    for (int i = 0; i < 6; i++) begin
+      int group;
+      int unsigned end_cycle;
+      int unsigned closings;
+      int delivered;
+      closings = closings_received;
+      read_group(group, end_cycle);
+      wait_received(group, words[i]);
+      wait_phase(i);
+      core_reset_pulse(AFTER_MARK, 0);
+      settle_reset(closings, delivered);
+      note($sformatf("reset after word %0d arrived: %0d words of group %0d delivered", words[i], delivered, group));
+      if (delivered <= words[i] || delivered >= GROUP_WORDS)
+        fail($sformatf("%0d words delivered, %0d to %0d expected", delivered, words[i] + 1, GROUP_WORDS - 1));
+    end
+    drain();
+  endtask
+
+  // A read-out from an empty FIFO stops with 32 complete words, and one
+  // whose first word was taken stops with 31 and a partial one.
+  task automatic run_closing_full();
+    int group;
+    int unsigned closings;
+    start_closing("core reset with 32 complete words in the FIFO and llr_ready low");
+    closings = closings_received;
+    stall_group(0, group);
+    core_reset_pulse(AFTER_MARK, 0);
+    offer_next();
+    note("FEC side takes one word, which frees a word for the closing word");
+    take_words(1);
+    wait_core(300);
+    finish_stalled(closings, 32, 32);
+
+    start_closing("core reset with 31 complete words and a partial one in the FIFO, llr_ready low");
+    closings = closings_received;
+    stall_group(1, group);
+    core_reset_pulse(AFTER_MARK, 0);
+    offer_next();
+    finish_stalled(closings, 32, 31);
+    drain();
+  endtask
+
+  task automatic run_closing_waiting();
+    int group;
+    int unsigned closings;
+    start_closing("second core reset while the closing word waits on a full FIFO");
+    closings = closings_received;
+    stall_group(0, group);
+    core_reset_pulse(AFTER_NOTHING, 0);
+    wait_core(200);
+    core_reset_pulse(AFTER_MARK, 0);
+    offer_next();
+    finish_stalled(closings, 32, 32);
+
+    // The FEC side frees one word, and the closing word is committed a few
+    // core edges later, once the read pointer has crossed.
+    for (int i = 0; i < 8; i++) begin
+      real delay;
+      delay = 5.0 * real'(i + 1);
+      start_closing($sformatf("second core reset %0.1f ns after the FEC side frees a word for the closing word", delay));
+      closings = closings_received;
+      stall_group(0, group);
+      core_reset_pulse(AFTER_MARK, 0);
+      wait_core(300);
+      take_words(1);
+      if (take_time + delay > $realtime) #(take_time + delay - $realtime);
+      core_reset_pulse(AFTER_MARK, 0);
+      offer_next();
+      finish_stalled(closings, 32, 31);
+    end
+    drain();
+  endtask
+
+  task automatic run_closing_twice();
+    int earlier;
+    int later;
+    start_closing("two core resets in a row, the second swept across the closing word");
+    earlier = 0;
+    later = 0;
+    for (int i = 0; i < 16; i++) begin
+      int group;
+      int unsigned end_cycle;
+      int unsigned closings;
+      int delivered;
+      real gap;
+      real released;
+      gap = core_period * 0.5 * real'(i + 1);
+      closings = closings_received;
+      read_group(group, end_cycle);
+      wait_received(group, random_range(5, 150));
+      core_reset_pulse(AFTER_NOTHING, 0);
+      #(gap);
+      core_reset_pulse(AFTER_MARK, 0);
+      released = $realtime;
+      settle_reset(closings, delivered);
+      if (delivered == 0 || delivered == GROUP_WORDS) fail($sformatf("%0d words delivered of a cut group", delivered));
+      if (closing_time < released) begin
+        earlier++;
+        note($sformatf("second reset %0.2f ns after the first release, closing word before it", gap));
+      end else begin
+        later++;
+        note($sformatf("second reset %0.2f ns after the first release, closing word after it", gap));
+      end
+    end
+    if (earlier == 0 || later == 0)
+      fail($sformatf("closing word %0d times before the second reset and %0d times after it, both expected", earlier, later));
+    drain();
+  endtask
+
+  task automatic run_closing_both_reset();
+    int orders[5] = '{TOGETHER, CORE_FIRST, FEC_FIRST, CORE_FIRST, FEC_FIRST};
+    real overlaps[5] = '{2.0, 2.0, 3.0, 9.0, 45.0};
+    int group;
+    int unsigned end_cycle;
+    int unsigned closings;
+    start_closing("both resets across a cut read-out");
+    for (int i = 0; i < 6; i++) begin
+      closings = closings_received;
+      if (i < 5) begin
+        read_group(group, end_cycle);
+        wait_received(group, random_range(5, 150));
+        wait_phase(i);
+        both_reset_pulse(orders[i], overlaps[i], 0);
+      end else begin
+        note("both resets while a closing word waits on a full FIFO");
+        stall_group(0, group);
+        core_reset_pulse(AFTER_NOTHING, 0);
+        wait_core(300);
+        both_reset_pulse(TOGETHER, 5.0, 0);
+      end
+      wait_core(400);
+      if (llr_valid !== 1'b0) fail("llr_valid is 1 after both resets with no word written");
+      if (closings_received != closings) fail("closing word after both resets");
+      wait_core(200);
+    end
+
+    // a short overlap clears both pointers or neither
+    closings = closings_received;
+    read_group(group, end_cycle);
+    wait_received(group, random_range(5, 150));
+    both_reset_pulse(CORE_FIRST, 0.6, 0);
+    wait_core(100);
+    note($sformatf("%0d words of group %0d delivered, %0d closing words", settle_cut(), group,
+                   closings_received - closings));
+    drain();
+  endtask
+
+  task automatic run_closing_fec_reset();
+    int group;
+    int unsigned end_cycle;
+    int unsigned closings;
+    start_closing("FEC resets alone during a read-out");
+    for (int i = 0; i < 3; i++) begin
+      closings = closings_received;
+      read_group(group, end_cycle);
+      wait_received(group, i == 0 ? 0 : random_range(5, 190));
+      wait_phase(i);
+      fec_reset_pulse();
+      wait_words();
+      if (last_word_group != group || last_word_index != GROUP_WORDS - 1)
+        fail($sformatf("group %0d did not complete after an FEC reset", group));
+      if (closings_received != closings) fail("closing word after an FEC reset alone");
+      wait_core(200);
+    end
+
+    // With llr_ready low through the FEC reset, the oldest word is read
+    // again from the storage after the release.
+    for (int take = 1; take >= 0; take--) begin
+      start_closing($sformatf("FEC reset with llr_ready %0d while a closing word waits on a full FIFO", take));
+      closings = closings_received;
+      stall_group(0, group);
+      core_reset_pulse(AFTER_MARK, 0);
+      wait_core(300);
+      fec_reset_pulse(take);
+      wait_core(200);
+      offer_next();
+      finish_stalled(closings, 32, 32);
+    end
+    drain();
+  endtask
+
+  task automatic run_closing();
+    run_closing_before_first();
+    run_closing_after_last();
+    run_closing_middle();
+    run_closing_full();
+    run_closing_waiting();
+    run_closing_twice();
+    run_closing_both_reset();
+    run_closing_fec_reset();
+  endtask
+
   // Main sequence
 
   initial begin
@@ -1492,6 +1887,15 @@ module divrx_tb;
       "both_reset": run_both_reset();
       "mark": run_mark();
       "buffer_window": run_buffer_window();
+      "closing": run_closing();
+      "closing_before_first": run_closing_before_first();
+      "closing_after_last": run_closing_after_last();
+      "closing_middle": run_closing_middle();
+      "closing_full": run_closing_full();
+      "closing_waiting": run_closing_waiting();
+      "closing_twice": run_closing_twice();
+      "closing_both_reset": run_closing_both_reset();
+      "closing_fec_reset": run_closing_fec_reset();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
diff --git a/tb/divrx_tb_pkg.sv b/tb/divrx_tb_pkg.sv
index 0303dba..e8f0dc1 100644
--- a/tb/divrx_tb_pkg.sv
+++ b/tb/divrx_tb_pkg.sv
@@ -10,6 +10,9 @@ package divrx_tb_pkg;
   localparam int PARTITIONS = 4;
   localparam int GROUP_WORDS = 205;
 
+  // ends a group cut by a core reset: every field -32, bits 31 and 30 set
+  localparam logic [31:0] CLOSING_WORD = {2'b11, {5{6'h20}}};
+
   localparam logic [7:0] ADDR_CLIP = 8'h01;
   localparam logic [7:0] ADDR_PATTERN = 8'h02;
   localparam logic [7:0] ADDR_SHIFT = 8'h03;
@@ -89,6 +92,51 @@ package divrx_tb_pkg;
     return value;
   endfunction
 
+  // value kinds of a generated symbol
+  localparam int NOISE = 0;
+  localparam int IMPULSE = 1;
+  localparam int LOUD = 2;
+  localparam int FULL_SCALE = 3;
+  localparam int QUIET = 4;
+
+  // Kinds 8 to 11 keep only the values of partition kind - 8 small, so that
+  // clip factor 1 erases every other value and the copies of a bit fall in
+  // that one partition.
+  localparam int ONE_PARTITION = 8;
+
+  // Data beats of a generated symbol. The generator is a class, because a
+  // class method is compiled once where a module function is copied into
+  // every call, and symbols are pushed from many places.
+  class symbol_source;
+    static function logic [11:0] value(int kind, int partition);
+      int v;
+      if (kind >= ONE_PARTITION) begin
+        if (partition == kind - ONE_PARTITION) v = random_range(-400, 400);
+        else v = random_range(0, 1) ? random_range(1900, 2047) : -random_range(1900, 2048);
+        return 12'(v);
+      end
+      case (kind)
+        QUIET: v = random_range(-40, 40);
+        IMPULSE: begin
+          if (random_range(0, 99) < 3) v = random_range(0, 1) ? random_range(1600, 2047) : -random_range(1600, 2048);
+          else v = random_range(-200, 200) + random_range(-200, 200) + random_range(-200, 200);
+        end
+        LOUD: v = random_range(0, 1) ? random_range(1500, 2047) : -random_range(1500, 2048);
+        FULL_SCALE: v = -2048;
+        default: v = random_range(-300, 300) + random_range(-300, 300) + random_range(-300, 300);
+      endcase
+      return 12'(v);
+    endfunction
+
+    static function void make(int kind, int beats, ref logic [47:0] data[$]);
+      logic [47:0] beat;
+      for (int q = 0; q < beats; q++) begin
+        for (int i = 0; i < 4; i++) beat[12*i +: 12] = value(kind, i);
+        data.push_back(beat);
+      end
+    endfunction
+  endclass
+
   function automatic config_t reset_config();
     config_t c;
     c.clip = 8'd0;
