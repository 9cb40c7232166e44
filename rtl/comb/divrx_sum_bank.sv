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
    input  logic [31:0] wr_mask
);

  logic [31:0] sram_data;
  /* verilator lint_off UNUSEDSIGNAL */
  // Port B only writes here.
  logic [31:0] unused_b_data;
  /* verilator lint_on UNUSEDSIGNAL */

  divrx_sram_2p u_sram (
      .clk      (clk),
      .scan_en  (scan_en),
      .rd_en    (rd_en),
      .rd_addr  (rd_addr),
      .rd_data  (sram_data),
      .wr_en    (wr_en),
      .wr_addr  (wr_addr),
      .wr_data  (wr_data),
      .wr_mask  (wr_mask),
      .rd_b_en  (1'b0),
      .rd_b_addr(8'd0),
      .rd_b_data(unused_b_data)
  );

  // capture read data beside the macro
  always_ff @(posedge clk) begin
    rd_data <= sram_data;
  end

  // assertions
  // Port A data is undefined when port B writes the same word on the read
  // edge, so rd_used, which marks the cycle that takes rd_data, must be low
  // two edges later.
  assert property (@(posedge clk) disable iff (!rst_n) !(rd_used && $past(rd_en && wr_en && !scan_en && rd_addr == wr_addr, 2)))
  else $error("read of word %0d met a write on the same edge and its data was used", $past(rd_addr, 2));

endmodule
