// LLR stage
module divrx_llr (
    input  logic         core_clk,
    input  logic         write_rst_n,
    input  logic         raw_rst_n,
    input  logic         scan_en,
    input  logic         test_hold,
    input  logic         psum_valid,
    input  logic [127:0] psum_data,
    input  logic         readout_start,
    input  logic         readout_incomplete,
    input  logic [2:0]   readout_shift,
    input  logic         psum_issue,
    input  logic         write_clear,
    output logic         room,
    input  logic [5:0]   wr_ptr,
    input  logic [5:0]   rd_ptr,
    output logic [4:0]   field_enable,
    output logic         field_next_word,
    output logic [29:0]  field_data,
    output logic [1:0]   flag_data,
    output logic         word_done
);

  localparam logic [8:0] LAST_PAIR = 9'd511;
  localparam logic [8:0] LAST_WORD_PAIR = 9'd510;
  localparam logic [5:0] ERASED = 6'h20;

  logic [3:0][31:0] column;
  logic             column_valid;
  logic [1:0][14:0] sum;
  logic [1:0]       no_copy;
  logic             sum_valid;
  logic [1:0][5:0]  llr;
  logic             llr_valid;
  logic             incomplete;
  logic [2:0]       shift;

  logic [2:0]       field;
  logic [2:0]       second_field;
  logic [8:0]       pair;
  logic             last_pair;

  logic [5:0]       claim_ptr;
  logic [2:0]       issue_field;
  logic             issue_new_word;
  logic [5:0]       claimed;

  logic             group_open;
  logic             close_due;
  logic             close_pending;
  logic             close_word;
  logic             llr_write;
  logic             clk_column;
  logic             clk_sum;
  logic             clk_llr;

  // The valid bits and field counters feed the write pointer, so they take
  // the synchronously asserted reset.

  // Clock each register of the chain with its valid, the edge after it and
  // the write side's reset. The partitions send 0 outside their words, so
  // the chain then holds exactly the values that it had on the free clock.

  // edge 3, register after the run along the column
  divrx_clock_gate u_column_gate (
      .clk    (core_clk),
      .enable (psum_valid | column_valid | ~write_rst_n),
      .scan_en(scan_en),
      .gclk   (clk_column)
  );

  always_ff @(posedge clk_column) begin
    column <= psum_data;
  end

  always_ff @(posedge core_clk) begin
    if (!write_rst_n) begin
      column_valid <= 1'b0;
      sum_valid <= 1'b0;
      llr_valid <= 1'b0;
    end else begin
      column_valid <= psum_valid;
      sum_valid <= column_valid;
      llr_valid <= sum_valid;
    end
  end

  // gates of edges 4 and 5
  divrx_clock_gate u_sum_gate (
      .clk    (core_clk),
      .enable (column_valid | sum_valid | ~write_rst_n),
      .scan_en(scan_en),
      .gclk   (clk_sum)
  );

  divrx_clock_gate u_llr_gate (
      .clk    (core_clk),
      .enable (sum_valid | llr_valid | ~write_rst_n),
      .scan_en(scan_en),
      .gclk   (clk_llr)
  );

  // edge 4, sum of the four partitions
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic signed [14:0] total;
    logic signed [14:0] shifted;

    always_comb begin
      total = '0;
      for (int p = 0; p < 4; p++) begin
        total = total + 15'($signed(column[p][16*h+:13]));
      end
    end

    always_ff @(posedge clk_sum) begin
      sum[h] <= total;
      no_copy[h] <= {column[0][16*h+13+:3], column[1][16*h+13+:3], column[2][16*h+13+:3], column[3][16*h+13+:3]} == '0;
    end

    // edge 5, quantize
    assign shifted = $signed(sum[h]) >>> shift;

    always_ff @(posedge clk_llr) begin
      if (no_copy[h]) begin
        llr[h] <= -6'sd32;
      end else if (shifted > 15'sd31) begin
        llr[h] <= 6'sd31;
      end else if (shifted < -15'sd31) begin
        llr[h] <= -6'sd31;
      end else begin
        llr[h] <= shifted[5:0];
      end
    end
  end

  // Group settings take no reset. The words that complete while the
  // synchronous reset copy catches up must keep the group's shift.
  always_ff @(posedge core_clk) begin
    if (readout_start) begin
      incomplete <= readout_incomplete;
      shift <= readout_shift;
    end
  end

  // edge 6, fields of the FIFO words, none during a memory test
  assign llr_write = llr_valid && !test_hold;
  assign second_field = field == 3'd4 ? 3'd0 : field + 3'd1;
  assign last_pair = pair == LAST_PAIR;

  // The erased code of the closing word follows close_pending, not
  // close_word, to keep the read pointer's synchronizer off the storage inputs.
  for (genvar k = 0; k < 5; k++) begin : g_field
    assign field_enable[k] = (llr_write && (field == 3'(k) || second_field == 3'(k) || (k == 4 && last_pair))) || close_word;

    always_comb begin
      if (close_pending) begin
        field_data[6*k+:6] = ERASED;
      end else if (field == 3'(k)) begin
        field_data[6*k+:6] = llr[0];
      end else if (second_field == 3'(k)) begin
        field_data[6*k+:6] = llr[1];
      end else begin
        field_data[6*k+:6] = '0;
      end
    end
  end

  assign field_next_word = field == 3'd4;
  assign flag_data = {(field == 3'd0 && pair == LAST_WORD_PAIR) || close_pending, incomplete || close_pending};
  assign word_done = (llr_write && (field == 3'd3 || field == 3'd4 || last_pair)) || close_word;

  always_ff @(posedge core_clk) begin
    if (!write_rst_n) begin
      field <= '0;
      pair <= '0;
    end else if (llr_valid) begin
      pair <= pair + 9'd1;
      if (last_pair) begin
        field <= '0;
      end else if (field >= 3'd3) begin
        field <= field - 3'd3;
      end else begin
        field <= field + 3'd2;
      end
    end
  end

  // Pace the read-out. A word counts as taken from its first field, so a
  // pair that opens a word is issued only while fewer than 32 words are
  // taken.
  assign issue_new_word = issue_field == 3'd0 || issue_field == 3'd4;
  assign claimed = claim_ptr - rd_ptr;
  assign room = !((claimed[5] || close_pending) && issue_new_word);

  always_ff @(posedge core_clk) begin
    if (!write_rst_n) begin
      claim_ptr <= wr_ptr;
      issue_field <= '0;
    end else if (readout_start) begin
      issue_field <= '0;
    end else if (psum_issue) begin
      claim_ptr <= claim_ptr + 6'(issue_new_word);
      issue_field <= issue_field >= 3'd3 ? issue_field - 3'd3 : issue_field + 3'd2;
    end

    // count the closing word, which never meets a read that opens a word
    if (close_word) begin
      claim_ptr <= claim_ptr + 6'd1;
    end
  end

  // close a group cut by a core reset
  assign close_pending = close_due && group_open;
  assign close_word = write_rst_n && close_pending && !claimed[5] && !test_hold;

  // group_open takes no core reset, because it must outlive the reset that
  // cuts the group. The pointer clear empties the FIFO, so it clears the flag.
  always_ff @(posedge core_clk) begin
    if (write_clear) begin
      group_open <= 1'b0;
    end else if (word_done) begin
      group_open <= !last_pair && !close_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!write_rst_n) begin
      close_due <= 1'b1;
    end else if (close_word || !group_open) begin
      close_due <= 1'b0;
    end
  end

  // assertions
  // The raw reset also disables the check, because the synchronous reset copy
  // takes two edges to assert after power-up.
  property claim_within_fifo;
    @(posedge core_clk) disable iff (write_rst_n !== 1'b1 || raw_rst_n !== 1'b1)
    claimed <= 6'd32;
  endproperty

  assert property (claim_within_fifo);

  // The fields take the erased code while the closing word waits, so no
  // LLR may arrive then.
  property close_waits_alone;
    @(posedge core_clk) disable iff (write_rst_n !== 1'b1 || raw_rst_n !== 1'b1)
    close_pending |-> !llr_valid && field == 3'd0;
  endproperty

  property close_word_free;
    @(posedge core_clk) disable iff (write_rst_n !== 1'b1 || raw_rst_n !== 1'b1)
    close_word |-> 6'(wr_ptr - rd_ptr) < 6'd32;
  endproperty

  assert property (close_waits_alone);
  assert property (close_word_free);

endmodule
