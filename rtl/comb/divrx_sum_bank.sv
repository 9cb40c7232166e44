// Sum bank with read capture
module divrx_sum_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic        rd_used,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic [31:0] wr_mask,
    input  logic [17:0] bist_command,
    output logic        bist_fail
);

  logic [31:0] sram_data;
  logic        sram_data_valid;
  logic        clk_read;
  /* verilator lint_off UNUSEDSIGNAL */
  // Port B only writes here.
  logic [31:0] unused_b_data;
  logic        unused_b_data_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        hold;
  logic        test_enable;
  logic [7:0]  test_addr;
  logic [31:0] test_data;
  logic [31:0] test_mask;
  logic        test_a_men;
  logic        test_a_wen;
  logic        test_a_ren;
  logic        test_b_men;
  logic        test_b_wen;
  logic        test_b_ren;

  divrx_sram_2p u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .hold       (hold),
      .rd_en      (rd_en),
      .rd_addr    (rd_addr),
      .rd_data    (sram_data),
      .rd_data_valid(sram_data_valid),
      .wr_en      (wr_en),
      .wr_addr    (wr_addr),
      .wr_data    (wr_data),
      .wr_mask    (wr_mask),
      .rd_b_en    (1'b0),
      .rd_b_addr  (8'd0),
      .rd_b_data  (unused_b_data),
      .rd_b_data_valid(unused_b_data_valid),
      .test_enable(test_enable),
      .test_addr  (test_addr),
      .test_data  (test_data),
      .test_mask  (test_mask),
      .test_a_men (test_a_men),
      .test_a_wen (test_a_wen),
      .test_a_ren (test_a_ren),
      .test_b_men (test_b_men),
      .test_b_wen (test_b_wen),
      .test_b_ren (test_b_ren)
  );

  // Capture read data beside the macro on the edge after each read,
  // functional or test, since the memory test compares here too.
  divrx_clock_gate u_read_gate (
      .clk    (clk),
      .enable (sram_data_valid),
      .scan_en(scan_en),
      .gclk   (clk_read)
  );

  always_ff @(posedge clk_read) begin
    rd_data <= sram_data;
  end

  // Port B only writes, so the test reads through port A at the read
  // register.
  divrx_bist_stage #(
      .READ_B  (1'b0),
      .OWN_BITS('0)
  ) u_bist (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .command    (bist_command),
      .hold       (hold),
      .test_enable(test_enable),
      .test_addr  (test_addr),
      .test_data  (test_data),
      .test_mask  (test_mask),
      .a_men      (test_a_men),
      .a_wen      (test_a_wen),
      .a_ren      (test_a_ren),
      .b_men      (test_b_men),
      .b_wen      (test_b_wen),
      .b_ren      (test_b_ren),
      .a_dout     ('0),
      .a_word     (rd_data),
      .b_dout     ('0),
      .b_word     ('0),
      .fail       (bist_fail)
  );

  // assertions
  // Port A data is undefined when port B writes the same word on the read
  // edge, so rd_used, which marks the cycle that takes rd_data, must be low
  // two edges later.
  assert property (@(posedge clk) disable iff (!rst_n) !(rd_used && $past(rd_en && wr_en && !scan_en && !hold && rd_addr == wr_addr, 2)))
  else $error("read of word %0d met a write on the same edge and its data was used", $past(rd_addr, 2));

endmodule
