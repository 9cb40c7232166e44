// DIVRX combining partition
module divrx_comb
  import divrx_comb_pkg::*;
#(
    parameter int LANES = BUILT_LANES
) (
    input  logic                core_clk,
    input  logic                sym_valid,
    input  logic                sym_first,
    input  logic [LANES*12-1:0] sym_data,
    input  logic [LANES-1:0]    sym_erase,
    input  logic                psum_rd,
    output logic                psum_valid,
    output logic [31:0]         psum_data,
    /* verilator lint_off SYNCASYNCNET */
    // The assertions' disable iff reads core_rst_n, which Verilator takes
    // for a synchronous use beside the asynchronous resets.
    input  logic                core_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic [1:0]          part_id,
    input  logic                cfg_valid,
    input  logic [2:0]          cfg_addr,
    input  logic [31:0]         cfg_data,
    input  logic                bist_start,
    output logic                bist_done,
    output logic                bist_fail,
    input  logic                scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    // The reset arrives synchronized and the chains are stitched after
    // placement, so neither port has a load in the RTL.
    input  logic                test_mode,
    input  logic [7:0]          scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]          scan_out
);

  if (LANES < 1 || LANES > 3) begin : g_lanes_check
    $fatal(1, "divrx_comb supports LANES = 1 to 3, not %0d", LANES);
  end

  logic                   sym_valid_q;
  logic                   sym_first_q;
  logic [LANES*12-1:0]    sym_data_q;
  logic [LANES-1:0]       sym_erase_q;
  logic                   psum_rd_q;
  logic [1:0]             part_id_q;
  logic                   cfg_valid_q;
  logic [2:0]             cfg_addr_q;
  logic [31:0]            cfg_data_q;
  logic                   bist_start_q;
  logic                   first;
  logic                   in_reset;

  logic [LANES-1:0][4:0]  weight_index;
  logic [LANES-1:0][3:0]  weight;
  logic [1:0]             pattern;
  logic [2:0]             position;
  logic                   parity;

  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][1:0]  lane_bank;
  logic [LANES-1:0][7:0]  lane_word;
  logic [LANES-1:0]       lane_half;
  logic [LANES-1:0][12:0] lane_value;

  logic [3:0]             bank_valid;
  logic [3:0][7:0]        bank_word;
  logic [3:0]             bank_half;
  logic [3:0][12:0]       bank_value;
  logic [3:0][31:0]       bank_data;

  logic [3:0]             readout_en;
  logic [7:0]             readout_word;
  logic [3:0]             readout_used;
  logic                   sweep_en;
  logic [7:0]             sweep_word;

  logic [17:0]            bist_command;
  logic [3:0]             bank_fail;
  /* verilator lint_off UNUSEDSIGNAL */
  // The banks take the hold from their own stages.
  logic                   test_hold;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // Hold the clock gates of registers with a reset open from the reset's
  // assertion to the first edge after its release, so that a simulation
  // that starts in reset sets them too.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // register the pins
  divrx_comb_input #(
      .LANES(LANES)
  ) u_input (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .sym_valid   (sym_valid),
      .sym_first   (sym_first),
      .sym_data    (sym_data),
      .sym_erase   (sym_erase),
      .psum_rd     (psum_rd),
      .part_id     (part_id),
      .cfg_valid   (cfg_valid),
      .cfg_addr    (cfg_addr),
      .cfg_data    (cfg_data),
      .bist_start  (bist_start),
      .sym_valid_q (sym_valid_q),
      .sym_first_q (sym_first_q),
      .sym_data_q  (sym_data_q),
      .sym_erase_q (sym_erase_q),
      .psum_rd_q   (psum_rd_q),
      .part_id_q   (part_id_q),
      .cfg_valid_q (cfg_valid_q),
      .cfg_addr_q  (cfg_addr_q),
      .cfg_data_q  (cfg_data_q),
      .bist_start_q(bist_start_q)
  );

  assign first = sym_valid_q && sym_first_q;

  // hold the configuration
  divrx_comb_config #(
      .LANES(LANES)
  ) u_config (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .cfg_valid   (cfg_valid_q),
      .cfg_addr    (cfg_addr_q),
      .cfg_data    (cfg_data_q),
      .first       (first),
      .weight_index(weight_index),
      .weight      (weight),
      .pattern     (pattern),
      .position    (position),
      .parity      (parity)
  );

  // weight the values and address their bits
  divrx_comb_weight #(
      .LANES(LANES)
  ) u_weight (
      .clk    (core_clk),
      .scan_en(scan_en),
      .load   (sym_valid_q),
      .data   (sym_data_q),
      .weight (weight),
      .value  (lane_value)
  );

  divrx_comb_address #(
      .LANES(LANES)
  ) u_address (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .in_reset    (in_reset),
      .beat_valid  (sym_valid_q),
      .first       (first),
      .erase       (sym_erase_q),
      .part_id     (part_id_q),
      .pattern     (pattern),
      .position    (position),
      .parity      (parity),
      .weight_index(weight_index),
      .lane_valid  (lane_valid),
      .lane_bank   (lane_bank),
      .lane_word   (lane_word),
      .lane_half   (lane_half)
  );

  divrx_comb_crossbar #(
      .LANES(LANES)
  ) u_crossbar (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .lane_valid(lane_valid),
      .lane_bank (lane_bank),
      .lane_word (lane_word),
      .lane_half (lane_half),
      .lane_value(lane_value),
      .bank_valid(bank_valid),
      .bank_word (bank_word),
      .bank_half (bank_half),
      .bank_value(bank_value)
  );

  // accumulate in four banks
  for (genvar k = 0; k < 4; k++) begin : g_bank
    divrx_comb_rmw u_rmw (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .in_reset    (in_reset),
        .update_valid(bank_valid[k]),
        .update_word (bank_word[k]),
        .update_half (bank_half[k]),
        .update_value(bank_value[k]),
        .readout_en  (readout_en[k]),
        .readout_word(readout_word),
        .readout_used(readout_used[k]),
        .sweep_en    (sweep_en),
        .sweep_word  (sweep_word),
        .bank_data   (bank_data[k]),
        .bist_command(bist_command),
        .bist_fail   (bank_fail[k])
    );
  end

  divrx_comb_sweep u_sweep (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_reset  (in_reset),
      .beat_valid(sym_valid_q),
      .sweep_en  (sweep_en),
      .sweep_word(sweep_word)
  );

  // read out and clear
  divrx_comb_readout u_readout (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .in_reset    (in_reset),
      .read        (psum_rd_q),
      .first       (first),
      .parity      (parity),
      .bank_data   (bank_data),
      .readout_en  (readout_en),
      .readout_word(readout_word),
      .readout_used(readout_used),
      .psum_valid  (psum_valid),
      .psum_data   (psum_data)
  );

  // Memory test. At the top the input register's first value after a reset
  // is the reset value of the top's pin register, so the controller takes
  // the start from the second edge on.
  divrx_bist_ctrl #(
      .READ_B(1'b0),
      .SETTLE(2)
  ) u_bist_ctrl (
      .clk    (core_clk),
      .rst_n  (core_rst_n),
      .scan_en(scan_en),
      .start  (bist_start_q),
      .flags  (bank_fail),
      .hold   (test_hold),
      .command(bist_command),
      .done   (bist_done),
      .fail   (bist_fail)
  );

endmodule
