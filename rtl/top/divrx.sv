// DIVRX receiver top
module divrx
  import divrx_comb_pkg::*;
#(
    parameter int LANES = BUILT_LANES
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        eq_valid,
    output logic        eq_ready,
    input  logic [47:0] eq_data,
    input  logic        eq_cfg,
    input  logic        eq_last,
    input  logic        fec_clk,
    input  logic        fec_rst_n,
    output logic        llr_valid,
    input  logic        llr_ready,
    output logic [31:0] llr_data,
    input  logic        bist_start,
    output logic        bist_done,
    output logic        bist_fail,
    input  logic        scan_en,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    // Chain 8 holds only FEC-domain flip-flops and is stitched after placement.
    input  logic [8:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [8:0]  scan_out
);

  /* verilator lint_off SYNCASYNCNET */
  // The synchronous copy for the pointer control samples this reset.
  logic                      core_rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                      core_write_rst_n;
  logic                      write_clear;
  logic                      fec_read_rst_n;
  logic                      read_clear;

  logic [8:0]                read_limit;
  logic                      beat_valid;
  logic [8:0]                beat_index;
  logic [47:0]               beat_data;
  logic                      pend_valid;
  logic                      pend_wrong;
  logic                      pend_mark;
  logic [1:0]                pend_pattern;
  logic [2:0]                pend_shift;
  logic [7:0]                pend_clip;
  logic [127:0]              pend_weights;
  logic                      pend_take;
  logic                      energy_done;
  logic [22:0]               energy_scaled;

  logic                      threshold_start;
  logic                      threshold_valid;
  logic [11:0]               threshold_level;

  logic                      buffer_wr_en;
  logic [7:0]                buffer_wr_addr;
  logic [127:0]              buffer_wr_data;
  logic                      read_start;
  logic                      word_read;
  logic                      read_end;
  logic                      buffer_busy;
  logic                      rd_en;
  logic [7:0]                rd_addr;
  logic                      rd_high;
  logic                      rd_b_en;
  logic [7:0]                rd_b_addr;
  logic                      rd_short;
  logic                      rd_first;
  logic [11:0]               clip_level;
  logic                      clip_on;
  logic                      erase_all;
  logic                      clip_loaded;

  logic [3:0]                sym_valid;
  logic [3:0]                sym_first;
  logic [3:0][LANES*12-1:0]  sym_data;
  logic [3:0][LANES-1:0]     sym_erase;

  logic                      cfg_valid;
  logic [2:0]                cfg_addr;
  logic [31:0]               cfg_data;
  logic                      psum_rd;
  logic                      psum_issue;
  logic                      room;
  logic [3:0]                psum_valid;
  logic [3:0][31:0]          psum_data;
  logic                      readout_start;
  logic                      readout_incomplete;
  logic [2:0]                readout_shift;

  logic [4:0]                field_enable;
  logic                      field_next_word;
  logic [29:0]               field_data;
  logic [1:0]                flag_data;
  logic                      word_done;
  logic [5:0]                wr_ptr;
  logic [5:0]                rd_ptr_core;

  logic [2:0][7:0]           scan_link;

  logic                      bist_start_q;
  logic                      test_hold;
  logic [17:0]               bist_command;
  logic                      test_done;
  logic                      test_fail;
  logic [3:0]                readout_fail;
  logic [3:0]                comb_done;
  logic [3:0]                comb_fail;

  // resets
  divrx_resets u_resets (
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .fec_clk         (fec_clk),
      .fec_rst_n       (fec_rst_n),
      .test_mode       (test_mode),
      .core_rst_sync_n (core_rst_sync_n),
      .core_write_rst_n(core_write_rst_n),
      .write_clear     (write_clear),
      .fec_read_rst_n  (fec_read_rst_n),
      .read_clear      (read_clear)
  );

  // input stage and buffer writes
  divrx_input u_input (
      .core_clk     (core_clk),
      .rst_n        (core_rst_sync_n),
      .scan_en      (scan_en),
      .test_hold    (test_hold),
      .eq_valid     (eq_valid),
      .eq_ready     (eq_ready),
      .eq_data      (eq_data),
      .eq_cfg       (eq_cfg),
      .eq_last      (eq_last),
      .read_limit   (read_limit),
      .buffer_busy  (buffer_busy),
      .beat_valid   (beat_valid),
      .beat_index   (beat_index),
      .beat_data    (beat_data),
      .pend_valid   (pend_valid),
      .pend_wrong   (pend_wrong),
      .pend_mark    (pend_mark),
      .pend_pattern (pend_pattern),
      .pend_shift   (pend_shift),
      .pend_clip    (pend_clip),
      .pend_weights (pend_weights),
      .pend_take    (pend_take),
      .energy_done  (energy_done),
      .energy_scaled(energy_scaled)
  );

  divrx_buffer_write u_buffer_write (
      .core_clk  (core_clk),
      .rst_n     (core_rst_sync_n),
      .beat_valid(beat_valid),
      .beat_index(beat_index),
      .beat_data (beat_data),
      .read_start(read_start),
      .word_read (word_read),
      .read_end  (read_end),
      .read_limit(read_limit),
      .wr_en     (buffer_wr_en),
      .wr_addr   (buffer_wr_addr),
      .wr_data   (buffer_wr_data)
  );

  // clip threshold of the pending symbol
  assign threshold_start = energy_done & pend_valid & ~pend_wrong;

  divrx_threshold u_threshold (
      .core_clk     (core_clk),
      .rst_n        (core_rst_sync_n),
      .scan_en      (scan_en),
      .start        (threshold_start),
      .energy_scaled(energy_scaled),
      .clip_factor  (pend_clip),
      .clear        (pend_take),
      .valid        (threshold_valid),
      .clip_level   (threshold_level)
  );

  // sequencer
  divrx_sequencer #(
      .LANES(LANES)
  ) u_sequencer (
      .core_clk          (core_clk),
      .rst_n             (core_rst_sync_n),
      .scan_en           (scan_en),
      .test_hold         (test_hold),
      .pend_valid        (pend_valid),
      .pend_wrong        (pend_wrong),
      .pend_mark         (pend_mark),
      .pend_pattern      (pend_pattern),
      .pend_shift        (pend_shift),
      .pend_clip         (pend_clip),
      .pend_weights      (pend_weights),
      .pend_take         (pend_take),
      .threshold_valid   (threshold_valid),
      .threshold_level   (threshold_level),
      .read_start        (read_start),
      .word_read         (word_read),
      .read_end          (read_end),
      .buffer_busy       (buffer_busy),
      .rd_en             (rd_en),
      .rd_addr           (rd_addr),
      .rd_high           (rd_high),
      .rd_b_en           (rd_b_en),
      .rd_b_addr         (rd_b_addr),
      .rd_short          (rd_short),
      .rd_first          (rd_first),
      .clip_level        (clip_level),
      .clip_on           (clip_on),
      .erase_all         (erase_all),
      .clip_loaded       (clip_loaded),
      .cfg_valid         (cfg_valid),
      .cfg_addr          (cfg_addr),
      .cfg_data          (cfg_data),
      .room              (room),
      .psum_issue        (psum_issue),
      .psum_rd           (psum_rd),
      .readout_start     (readout_start),
      .readout_incomplete(readout_incomplete),
      .readout_shift     (readout_shift)
  );

  // read-out units beside the partitions
  divrx_readout #(
      .LANES(LANES)
  ) u_readout0 (
      .core_clk    (core_clk),
      .rst_n       (core_rst_sync_n),
      .scan_en     (scan_en),
      .wr_en       (buffer_wr_en),
      .wr_addr     (buffer_wr_addr),
      .wr_data     (buffer_wr_data[31:0]),
      .rd_en       (rd_en),
      .rd_addr     (rd_addr),
      .rd_high     (rd_high),
      .rd_b_en     (rd_b_en),
      .rd_b_addr   (rd_b_addr),
      .rd_short    (rd_short),
      .rd_first    (rd_first),
      .clip_level  (clip_level),
      .clip_on     (clip_on),
      .erase_all   (erase_all),
      .clip_loaded (clip_loaded),
      .sym_valid   (sym_valid[0]),
      .sym_first   (sym_first[0]),
      .sym_data    (sym_data[0]),
      .sym_erase   (sym_erase[0]),
      .bist_command(bist_command),
      .bist_fail   (readout_fail[0])
  );

  divrx_readout #(
      .LANES(LANES)
  ) u_readout1 (
      .core_clk    (core_clk),
      .rst_n       (core_rst_sync_n),
      .scan_en     (scan_en),
      .wr_en       (buffer_wr_en),
      .wr_addr     (buffer_wr_addr),
      .wr_data     (buffer_wr_data[63:32]),
      .rd_en       (rd_en),
      .rd_addr     (rd_addr),
      .rd_high     (rd_high),
      .rd_b_en     (rd_b_en),
      .rd_b_addr   (rd_b_addr),
      .rd_short    (rd_short),
      .rd_first    (rd_first),
      .clip_level  (clip_level),
      .clip_on     (clip_on),
      .erase_all   (erase_all),
      .clip_loaded (clip_loaded),
      .sym_valid   (sym_valid[1]),
      .sym_first   (sym_first[1]),
      .sym_data    (sym_data[1]),
      .sym_erase   (sym_erase[1]),
      .bist_command(bist_command),
      .bist_fail   (readout_fail[1])
  );

  divrx_readout #(
      .LANES(LANES)
  ) u_readout2 (
      .core_clk    (core_clk),
      .rst_n       (core_rst_sync_n),
      .scan_en     (scan_en),
      .wr_en       (buffer_wr_en),
      .wr_addr     (buffer_wr_addr),
      .wr_data     (buffer_wr_data[95:64]),
      .rd_en       (rd_en),
      .rd_addr     (rd_addr),
      .rd_high     (rd_high),
      .rd_b_en     (rd_b_en),
      .rd_b_addr   (rd_b_addr),
      .rd_short    (rd_short),
      .rd_first    (rd_first),
      .clip_level  (clip_level),
      .clip_on     (clip_on),
      .erase_all   (erase_all),
      .clip_loaded (clip_loaded),
      .sym_valid   (sym_valid[2]),
      .sym_first   (sym_first[2]),
      .sym_data    (sym_data[2]),
      .sym_erase   (sym_erase[2]),
      .bist_command(bist_command),
      .bist_fail   (readout_fail[2])
  );

  divrx_readout #(
      .LANES(LANES)
  ) u_readout3 (
      .core_clk    (core_clk),
      .rst_n       (core_rst_sync_n),
      .scan_en     (scan_en),
      .wr_en       (buffer_wr_en),
      .wr_addr     (buffer_wr_addr),
      .wr_data     (buffer_wr_data[127:96]),
      .rd_en       (rd_en),
      .rd_addr     (rd_addr),
      .rd_high     (rd_high),
      .rd_b_en     (rd_b_en),
      .rd_b_addr   (rd_b_addr),
      .rd_short    (rd_short),
      .rd_first    (rd_first),
      .clip_level  (clip_level),
      .clip_on     (clip_on),
      .erase_all   (erase_all),
      .clip_loaded (clip_loaded),
      .sym_valid   (sym_valid[3]),
      .sym_first   (sym_first[3]),
      .sym_data    (sym_data[3]),
      .sym_erase   (sym_erase[3]),
      .bist_command(bist_command),
      .bist_fail   (readout_fail[3])
  );

  // partitions, scan chains 0 to 7 run through them in column order
  divrx_comb u_comb0 (
      .core_clk  (core_clk),
      .sym_valid (sym_valid[0]),
      .sym_first (sym_first[0]),
      .sym_data  (sym_data[0]),
      .sym_erase (sym_erase[0]),
      .psum_rd   (psum_rd),
      .psum_valid(psum_valid[0]),
      .psum_data (psum_data[0]),
      .core_rst_n(core_rst_sync_n),
      .part_id   (2'd0),
      .cfg_valid (cfg_valid),
      .cfg_addr  (cfg_addr),
      .cfg_data  (cfg_data),
      .bist_start(bist_start_q),
      .bist_done (comb_done[0]),
      .bist_fail (comb_fail[0]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in[7:0]),
      .scan_out  (scan_link[0])
  );

  divrx_comb u_comb1 (
      .core_clk  (core_clk),
      .sym_valid (sym_valid[1]),
      .sym_first (sym_first[1]),
      .sym_data  (sym_data[1]),
      .sym_erase (sym_erase[1]),
      .psum_rd   (psum_rd),
      .psum_valid(psum_valid[1]),
      .psum_data (psum_data[1]),
      .core_rst_n(core_rst_sync_n),
      .part_id   (2'd1),
      .cfg_valid (cfg_valid),
      .cfg_addr  (cfg_addr),
      .cfg_data  (cfg_data),
      .bist_start(bist_start_q),
      .bist_done (comb_done[1]),
      .bist_fail (comb_fail[1]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_link[0]),
      .scan_out  (scan_link[1])
  );

  divrx_comb u_comb2 (
      .core_clk  (core_clk),
      .sym_valid (sym_valid[2]),
      .sym_first (sym_first[2]),
      .sym_data  (sym_data[2]),
      .sym_erase (sym_erase[2]),
      .psum_rd   (psum_rd),
      .psum_valid(psum_valid[2]),
      .psum_data (psum_data[2]),
      .core_rst_n(core_rst_sync_n),
      .part_id   (2'd2),
      .cfg_valid (cfg_valid),
      .cfg_addr  (cfg_addr),
      .cfg_data  (cfg_data),
      .bist_start(bist_start_q),
      .bist_done (comb_done[2]),
      .bist_fail (comb_fail[2]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_link[1]),
      .scan_out  (scan_link[2])
  );

  divrx_comb u_comb3 (
      .core_clk  (core_clk),
      .sym_valid (sym_valid[3]),
      .sym_first (sym_first[3]),
      .sym_data  (sym_data[3]),
      .sym_erase (sym_erase[3]),
      .psum_rd   (psum_rd),
      .psum_valid(psum_valid[3]),
      .psum_data (psum_data[3]),
      .core_rst_n(core_rst_sync_n),
      .part_id   (2'd3),
      .cfg_valid (cfg_valid),
      .cfg_addr  (cfg_addr),
      .cfg_data  (cfg_data),
      .bist_start(bist_start_q),
      .bist_done (comb_done[3]),
      .bist_fail (comb_fail[3]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_link[2]),
      .scan_out  (scan_out[7:0])
  );

  assign scan_out[8] = 1'b0;

  // LLR stage and FIFO
  divrx_llr u_llr (
      .core_clk          (core_clk),
      .write_rst_n       (core_write_rst_n),
      .raw_rst_n         (core_rst_n),
      .scan_en           (scan_en),
      .test_hold         (test_hold),
      .psum_valid        (psum_valid[0]),
      .psum_data         (psum_data),
      .readout_start     (readout_start),
      .readout_incomplete(readout_incomplete),
      .readout_shift     (readout_shift),
      .psum_issue        (psum_issue),
      .write_clear       (write_clear),
      .room              (room),
      .wr_ptr            (wr_ptr),
      .rd_ptr            (rd_ptr_core),
      .field_enable      (field_enable),
      .field_next_word   (field_next_word),
      .field_data        (field_data),
      .flag_data         (flag_data),
      .word_done         (word_done)
  );

  divrx_llr_fifo u_llr_fifo (
      .core_clk       (core_clk),
      .fec_clk        (fec_clk),
      .scan_en        (scan_en),
      .write_clear    (write_clear),
      .read_rst_n     (fec_read_rst_n),
      .read_clear     (read_clear),
      .field_enable   (field_enable),
      .field_next_word(field_next_word),
      .field_data     (field_data),
      .flag_data      (flag_data),
      .word_done      (word_done),
      .wr_ptr         (wr_ptr),
      .rd_ptr_core    (rd_ptr_core),
      .llr_valid      (llr_valid),
      .llr_ready      (llr_ready),
      .llr_data       (llr_data)
  );

  // Memory test. The pins are registered beside them, and the results of
  // the four partitions meet the top's own ahead of the output registers.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      bist_start_q <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_start_q <= bist_start;
      bist_done <= test_done & (&comb_done);
      bist_fail <= test_fail | (|comb_fail);
    end
  end

  divrx_bist_ctrl #(
      .READ_B(LANES == 3),
      .SETTLE(1)
  ) u_bist_ctrl (
      .clk    (core_clk),
      .rst_n  (core_rst_sync_n),
      .scan_en(scan_en),
      .start  (bist_start_q),
      .flags  (readout_fail),
      .hold   (test_hold),
      .command(bist_command),
      .done   (test_done),
      .fail   (test_fail)
  );

  // assertions
  property partitions_in_step;
    @(posedge core_clk) disable iff (core_write_rst_n !== 1'b1 || core_rst_n !== 1'b1)
    psum_valid == {4{psum_valid[0]}};
  endproperty

  assert property (partitions_in_step);

endmodule
