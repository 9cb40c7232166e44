diff --git a/rtl/top/divrx.sv b/rtl/top/divrx.sv
index fb93487..da75a8f 100644
--- a/rtl/top/divrx.sv
+++ b/rtl/top/divrx.sv
@@ -404,6 +404,7 @@ module divrx
       .readout_incomplete(readout_incomplete),
       .readout_shift     (readout_shift),
       .psum_issue        (psum_issue),
+      .write_clear       (write_clear),
       .room              (room),
       .wr_ptr            (wr_ptr),
       .rd_ptr            (rd_ptr_core),
diff --git a/rtl/top/divrx_llr.sv b/rtl/top/divrx_llr.sv
index 8009a5d..ba5f034 100644
--- a/rtl/top/divrx_llr.sv
+++ b/rtl/top/divrx_llr.sv
@@ -9,6 +9,7 @@ module divrx_llr (
     input  logic         readout_incomplete,
     input  logic [2:0]   readout_shift,
     input  logic         psum_issue,
+    input  logic         write_clear,
     output logic         room,
     input  logic [5:0]   wr_ptr,
     input  logic [5:0]   rd_ptr,
@@ -21,6 +22,7 @@ module divrx_llr (
 
   localparam logic [8:0] LAST_PAIR = 9'd511;
   localparam logic [8:0] LAST_WORD_PAIR = 9'd510;
+  localparam logic [5:0] ERASED = 6'h20;
 
   logic [3:0][31:0] column;
   logic             column_valid;
@@ -42,6 +44,11 @@ module divrx_llr (
   logic             issue_new_word;
   logic [5:0]       claimed;
 
+  logic             group_open;
+  logic             close_due;
+  logic             close_pending;
+  logic             close_word;
+
   // The valid bits and field counters feed the write pointer, so they take
   // the synchronously asserted reset.
 
@@ -108,11 +115,15 @@ module divrx_llr (
   assign second_field = field == 3'd4 ? 3'd0 : field + 3'd1;
   assign last_pair = pair == LAST_PAIR;
 
+  // The erased code of the closing word follows close_pending, not
+  // close_word, to keep the read pointer's synchronizer off the storage inputs.
   for (genvar k = 0; k < 5; k++) begin : g_field
-    assign field_enable[k] = llr_valid && (field == 3'(k) || second_field == 3'(k) || (k == 4 && last_pair));
+    assign field_enable[k] = (llr_valid && (field == 3'(k) || second_field == 3'(k) || (k == 4 && last_pair))) || close_word;
 
     always_comb begin
-      if (field == 3'(k)) begin
+      if (close_pending) begin
+        field_data[6*k+:6] = ERASED;
+      end else if (field == 3'(k)) begin
         field_data[6*k+:6] = llr[0];
       end else if (second_field == 3'(k)) begin
         field_data[6*k+:6] = llr[1];
@@ -123,8 +134,8 @@ module divrx_llr (
   end
 
   assign field_next_word = field == 3'd4;
-  assign flag_data = {field == 3'd0 && pair == LAST_WORD_PAIR, incomplete};
-  assign word_done = llr_valid && (field == 3'd3 || field == 3'd4 || last_pair);
+  assign flag_data = {(field == 3'd0 && pair == LAST_WORD_PAIR) || close_pending, incomplete || close_pending};
+  assign word_done = (llr_valid && (field == 3'd3 || field == 3'd4 || last_pair)) || close_word;
 
   always_ff @(posedge core_clk) begin
     if (!write_rst_n) begin
@@ -147,7 +158,7 @@ module divrx_llr (
   // taken.
   assign issue_new_word = issue_field == 3'd0 || issue_field == 3'd4;
   assign claimed = claim_ptr - rd_ptr;
-  assign room = !(claimed[5] && issue_new_word);
+  assign room = !((claimed[5] || close_pending) && issue_new_word);
 
   always_ff @(posedge core_clk) begin
     if (!write_rst_n) begin
@@ -159,6 +170,33 @@ module divrx_llr (
       claim_ptr <= claim_ptr + 6'(issue_new_word);
       issue_field <= issue_field >= 3'd3 ? issue_field - 3'd3 : issue_field + 3'd2;
     end
+
+    // count the closing word, which never meets a read that opens a word
+    if (close_word) begin
+      claim_ptr <= claim_ptr + 6'd1;
+    end
+  end
+
+  // close a group cut by a core reset
+  assign close_pending = close_due && group_open;
+  assign close_word = write_rst_n && close_pending && !claimed[5];
+
+  // group_open takes no core reset, because it must outlive the reset that
+  // cuts the group. The pointer clear empties the FIFO, so it clears the flag.
+  always_ff @(posedge core_clk) begin
+    if (write_clear) begin
+      group_open <= 1'b0;
+    end else if (word_done) begin
+      group_open <= !last_pair && !close_word;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (!write_rst_n) begin
+      close_due <= 1'b1;
+    end else if (close_word || !group_open) begin
+      close_due <= 1'b0;
+    end
   end
 
   // assertions
@@ -171,4 +209,19 @@ module divrx_llr (
 
   assert property (claim_within_fifo);
 
+  // The fields take the erased code while the closing word waits, so no
+  // LLR may arrive then.
+  property close_waits_alone;
+    @(posedge core_clk) disable iff (write_rst_n !== 1'b1 || raw_rst_n !== 1'b1)
+    close_pending |-> !llr_valid && field == 3'd0;
+  endproperty
+
+  property close_word_free;
+    @(posedge core_clk) disable iff (write_rst_n !== 1'b1 || raw_rst_n !== 1'b1)
+    close_word |-> 6'(wr_ptr - rd_ptr) < 6'd32;
+  endproperty
+
+  assert property (close_waits_alone);
+  assert property (close_word_free);
+
 endmodule
