// Partition input register
module divrx_comb_input #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  sym_valid,
    input  logic                  sym_first,
    input  logic [LANES*12-1:0]   sym_data,
    input  logic [LANES-1:0]      sym_erase,
    input  logic                  psum_rd,
    input  logic [1:0]            part_id,
    input  logic                  cfg_valid,
    input  logic [2:0]            cfg_addr,
    input  logic [31:0]           cfg_data,
    input  logic                  bist_start,
    output logic                  sym_valid_q,
    output logic                  sym_first_q,
    output logic [LANES*12-1:0]   sym_data_q,
    output logic [LANES-1:0]      sym_erase_q,
    output logic                  psum_rd_q,
    output logic [1:0]            part_id_q,
    output logic                  cfg_valid_q,
    output logic [2:0]            cfg_addr_q,
    output logic [31:0]           cfg_data_q,
    output logic                  bist_start_q
);

  logic clk_sym;
  logic clk_cfg;

  // register the strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid_q <= 1'b0;
      sym_first_q <= 1'b0;
      psum_rd_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      sym_valid_q <= sym_valid;
      sym_first_q <= sym_first;
      psum_rd_q <= psum_rd;
      cfg_valid_q <= cfg_valid;
      bist_start_q <= bist_start;
    end
  end

  // register the data beside them, each with its strobe
  divrx_clock_gate u_sym_gate (
      .clk    (clk),
      .enable (sym_valid),
      .scan_en(scan_en),
      .gclk   (clk_sym)
  );

  always_ff @(posedge clk_sym) begin
    sym_data_q <= sym_data;
    sym_erase_q <= sym_erase;
    part_id_q <= part_id;
  end

  divrx_clock_gate u_cfg_gate (
      .clk    (clk),
      .enable (cfg_valid),
      .scan_en(scan_en),
      .gclk   (clk_cfg)
  );

  always_ff @(posedge clk_cfg) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

endmodule
