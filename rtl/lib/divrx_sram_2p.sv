// Two-port SRAM wrapper
module divrx_sram_2p (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        hold,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data,
    output logic        rd_data_valid,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic [31:0] wr_mask,
    input  logic        rd_b_en,
    input  logic [7:0]  rd_b_addr,
    output logic [31:0] rd_b_data,
    output logic        rd_b_data_valid,
    input  logic        test_enable,
    input  logic [7:0]  test_addr,
    input  logic [31:0] test_data,
    input  logic [31:0] test_mask,
    input  logic        test_a_men,
    input  logic        test_a_wen,
    input  logic        test_a_ren,
    input  logic        test_b_men,
    input  logic        test_b_wen,
    input  logic        test_b_ren
);

  logic quiet;
  logic read_enable;
  logic write_enable;
  logic read_b_enable;
  logic a_men;
  logic b_men;
  logic test_a_enable;
  logic test_b_enable;
  logic test_a_read;
  logic test_b_read;
  logic operation;

  // hold both ports off during scan shift and from the start of a memory test
  assign quiet = scan_en | hold;
  assign read_enable = rd_en & ~quiet;
  assign write_enable = wr_en & ~quiet;
  assign read_b_enable = rd_b_en & ~quiet;
  assign a_men = read_enable;
  assign b_men = write_enable | read_b_enable;

  // hold the test's operations off during scan shift
  assign test_a_enable = test_a_men & ~scan_en;
  assign test_b_enable = test_b_men & ~scan_en;
  assign test_a_read = test_enable & test_a_enable & test_a_ren;
  assign test_b_read = test_enable & test_b_enable & test_b_ren;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (a_men),
      .A_WEN      (1'b0),
      .A_REN      (read_enable),
      .A_ADDR     (rd_addr),
      .A_DIN      (32'd0),
      .A_DLY      (1'b1),
      .A_DOUT     (rd_data),
      .A_BM       (32'd0),
      .A_BIST_CLK (clk),
      .A_BIST_EN  (test_enable),
      .A_BIST_MEN (test_a_enable),
      .A_BIST_WEN (test_a_wen & ~scan_en),
      .A_BIST_REN (test_a_ren & ~scan_en),
      .A_BIST_ADDR(test_addr),
      .A_BIST_DIN (test_data),
      .A_BIST_BM  (test_mask),
      .B_CLK      (clk),
      .B_MEN      (b_men),
      .B_WEN      (write_enable),
      .B_REN      (read_b_enable),
      .B_ADDR     (wr_en ? wr_addr : rd_b_addr),
      .B_DIN      (wr_data),
      .B_DLY      (1'b1),
      .B_DOUT     (rd_b_data),
      .B_BM       (wr_mask),
      .B_BIST_CLK (clk),
      .B_BIST_EN  (test_enable),
      .B_BIST_MEN (test_b_enable),
      .B_BIST_WEN (test_b_wen & ~scan_en),
      .B_BIST_REN (test_b_ren & ~scan_en),
      .B_BIST_ADDR(test_addr),
      .B_BIST_DIN (test_data),
      .B_BIST_BM  (test_mask)
  );

  // mark the cycle after each read, functional or test, whose data the
  // registers beside the macro take on the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_valid <= 1'b0;
      rd_b_data_valid <= 1'b0;
    end else begin
      rd_data_valid <= read_enable | test_a_read;
      rd_b_data_valid <= read_b_enable | test_b_read;
    end
  end

  // assertions
  // Judge known values only, since both enables are unknown before reset.
  assert property (@(posedge clk) !(wr_en === 1'b1 && rd_b_en === 1'b1))
  else $error("port B asked to read word %0d and write word %0d on one edge", rd_b_addr, wr_addr);

  // The macro takes no operation on the edge before or after a change of its
  // test enable. A core reset and a scan load may break the rule, so the
  // check skips both and the edge after them.
  assign operation = a_men | b_men | test_a_enable | test_b_enable;

  property quiet_around_test_enable;
    @(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
    $changed(test_enable) && $past(rst_n) === 1'b1 && $past(scan_en) === 1'b0
    |-> operation !== 1'b1 && $past(operation) !== 1'b1;
  endproperty

  assert property (quiet_around_test_enable)
  else $error("an operation met a change of the test enable to %b", test_enable);

endmodule
