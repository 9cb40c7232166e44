// Two-port SRAM wrapper
module divrx_sram_2p (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic [31:0] wr_mask,
    input  logic        rd_b_en,
    input  logic [7:0]  rd_b_addr,
    output logic [31:0] rd_b_data
);

  logic read_enable;
  logic write_enable;
  logic read_b_enable;

  // hold both ports off during scan shift
  assign read_enable = rd_en & ~scan_en;
  assign write_enable = wr_en & ~scan_en;
  assign read_b_enable = rd_b_en & ~scan_en;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (read_enable),
      .A_WEN      (1'b0),
      .A_REN      (read_enable),
      .A_ADDR     (rd_addr),
      .A_DIN      (32'd0),
      .A_DLY      (1'b1),
      .A_DOUT     (rd_data),
      .A_BM       (32'd0),
      .A_BIST_CLK (1'b0),
      .A_BIST_EN  (1'b0),
      .A_BIST_MEN (1'b0),
      .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0),
      .A_BIST_ADDR(8'd0),
      .A_BIST_DIN (32'd0),
      .A_BIST_BM  (32'd0),
      .B_CLK      (clk),
      .B_MEN      (write_enable | read_b_enable),
      .B_WEN      (write_enable),
      .B_REN      (read_b_enable),
      .B_ADDR     (wr_en ? wr_addr : rd_b_addr),
      .B_DIN      (wr_data),
      .B_DLY      (1'b1),
      .B_DOUT     (rd_b_data),
      .B_BM       (wr_mask),
      .B_BIST_CLK (1'b0),
      .B_BIST_EN  (1'b0),
      .B_BIST_MEN (1'b0),
      .B_BIST_WEN (1'b0),
      .B_BIST_REN (1'b0),
      .B_BIST_ADDR(8'd0),
      .B_BIST_DIN (32'd0),
      .B_BIST_BM  (32'd0)
  );

  // assertions
  // Judge known values only, since both enables are unknown before reset.
  assert property (@(posedge clk) !(wr_en === 1'b1 && rd_b_en === 1'b1))
  else $error("port B asked to read word %0d and write word %0d on one edge", rd_b_addr, wr_addr);

endmodule
