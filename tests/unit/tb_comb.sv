// Combining partition test
module tb_comb;

  // A path takes PATH_BEATS beats, and its last beat is short where LANES
  // does not divide 256.
  localparam int LANES = divrx_comb_pkg::BUILT_LANES;
  localparam int PATH_BEATS = (256 + LANES - 1) / LANES;
  localparam int BEATS = 2 * PATH_BEATS;

  logic                      clk = 1'b0;
  logic                      rst_n;
  logic                      sym_valid;
  logic                      sym_first;
  logic [3:0][LANES*12-1:0]  sym_data;
  logic [3:0][LANES-1:0]     sym_erase;
  logic                      psum_rd;
  logic [3:0]                psum_valid;
  logic [3:0][31:0]          psum_data;
  logic                      cfg_valid;
  logic [2:0]                cfg_addr;
  logic [31:0]               cfg_data;
  logic [3:0][7:0]           scan_out;

  // model: {count, sum} of every bit in every partition
  logic [15:0] model [4][1024];
  logic [3:0]  weights [2][16];
  logic [3:0]  next_weights [2][16];
  int          cycle = 0;
  int          errors = 0;
  int          words_checked = 0;
  int          expected_at [$];
  int          expected_read [$];

  always #5 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  for (genvar j = 0; j < 4; j++) begin : g_part
    divrx_comb dut (
        .core_clk  (clk),
        .sym_valid (sym_valid),
        .sym_first (sym_first),
        .sym_data  (sym_data[j]),
        .sym_erase (sym_erase[j]),
        .psum_rd   (psum_rd),
        .psum_valid(psum_valid[j]),
        .psum_data (psum_data[j]),
        .core_rst_n(rst_n),
        .part_id   (2'(j)),
        .cfg_valid (cfg_valid),
        .cfg_addr  (cfg_addr),
        .cfg_data  (cfg_data),
        .bist_start(1'b0),
        .bist_done (),
        .bist_fail (),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (8'd0),
        .scan_out  (scan_out[j])
    );
  end

  // read bank words from the SRAM models
  function automatic logic [31:0] bank_word(input int j, input int bank, input int word);
    case (j * 4 + bank)
      0: return g_part[0].dut.g_bank[0].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      1: return g_part[0].dut.g_bank[1].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      2: return g_part[0].dut.g_bank[2].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      3: return g_part[0].dut.g_bank[3].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      4: return g_part[1].dut.g_bank[0].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      5: return g_part[1].dut.g_bank[1].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      6: return g_part[1].dut.g_bank[2].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      7: return g_part[1].dut.g_bank[3].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      8: return g_part[2].dut.g_bank[0].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      9: return g_part[2].dut.g_bank[1].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      10: return g_part[2].dut.g_bank[2].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      11: return g_part[2].dut.g_bank[3].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      12: return g_part[3].dut.g_bank[0].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      13: return g_part[3].dut.g_bank[1].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      14: return g_part[3].dut.g_bank[2].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      default: return g_part[3].dut.g_bank[3].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
    endcase
  endfunction

  task automatic fill_banks();
    for (int word = 0; word < 256; word++) begin
      g_part[0].dut.g_bank[0].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = $urandom;
      g_part[0].dut.g_bank[1].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = $urandom;
      g_part[0].dut.g_bank[2].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = $urandom;
      g_part[0].dut.g_bank[3].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = $urandom;
      g_part[1].dut.g_bank[0].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = $urandom;
      g_part[1].dut.g_bank[1].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = $urandom;
      g_part[1].dut.g_bank[2].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = $urandom;
      g_part[1].dut.g_bank[3].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = $urandom;
      g_part[2].dut.g_bank[0].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = $urandom;
      g_part[2].dut.g_bank[1].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = $urandom;
      g_part[2].dut.g_bank[2].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = $urandom;
      g_part[2].dut.g_bank[3].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = $urandom;
      g_part[3].dut.g_bank[0].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = $urandom;
      g_part[3].dut.g_bank[1].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = $urandom;
      g_part[3].dut.g_bank[2].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = $urandom;
      g_part[3].dut.g_bank[3].u_rmw.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = $urandom;
    end
  endtask

  function automatic int multiplier_of(input int pattern);
    case (pattern)
      0: return 173;
      1: return 331;
      2: return 421;
      default: return 77;
    endcase
  endfunction

  function automatic logic [15:0] add_half(input logic [15:0] half, input int value);
    int sum;
    int count;
    sum = $signed(half[12:0]) + value;
    if (sum > 4095) sum = 4095;
    if (sum < -4096) sum = -4096;
    count = half[15:13] == 3'd7 ? 7 : half[15:13] + 1;
    return {3'(count), 13'(sum)};
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic write_cfg(input int addr, input logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_addr = 3'(addr);
    cfg_data = data;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  // write the weights and control of the next symbol
  task automatic configure(input int pattern, input int position, input logic parity);
    logic [31:0] field;
    for (int addr = 0; addr < 4; addr++) begin
      for (int i = 0; i < 8; i++) begin
        next_weights[addr / 2][8 * (addr % 2) + i] = 4'($urandom);
        field[4*i +: 4] = next_weights[addr / 2][8 * (addr % 2) + i];
      end
      write_cfg(addr, field);
    end
    write_cfg(4, {26'($urandom), parity, 3'(position), 2'(pattern)});
  endtask

  // random shadow writes, all overwritten or ignored before the next symbol
  task automatic write_decoys();
    for (int addr = 0; addr < 8; addr++) begin
      write_cfg(addr, $urandom);
    end
  endtask

  // send one symbol and update the model beat by beat
  task automatic send_symbol(input int pattern, input int position, input int erase_percent);
    int multiplier;
    int step;
    multiplier = multiplier_of(pattern);
    step = 512 >> pattern;
    weights = next_weights;
    for (int q = 0; q < BEATS; q++) begin
      sym_valid = 1'b1;
      sym_first = q == 0;
      for (int j = 0; j < 4; j++) begin
        for (int l = 0; l < LANES; l++) begin
          int p;
          int m;
          int k;
          int r;
          int b;
          int v;
          int u;
          int w;
          logic erase;
          p = q / PATH_BEATS;
          m = LANES * (q % PATH_BEATS) + l;
          if (m >= 256) begin
            sym_data[j][12*l +: 12] = '0;
            sym_erase[j][l] = 1'b1;
            continue;
          end
          k = 4 * m + j;
          r = 2 * position + p;
          b = (multiplier * k + r * step + r % 4) % 1024;
          case ($urandom_range(0, 9))
            0: v = -2048;
            1: v = 2047;
            default: v = $signed(12'($urandom));
          endcase
          erase = $urandom_range(0, 99) < erase_percent;
          if (erase) v = 0;
          sym_data[j][12*l +: 12] = 12'(v);
          sym_erase[j][l] = erase;
          w = int'(weights[p][k >> 6]);
          u = (v * w) >>> 3;
          if (!erase) model[j][b] = add_half(model[j][b], u);
        end
      end
      @(negedge clk);
    end
    sym_valid = 1'b0;
    sym_first = 1'b0;
    sym_data = 'x;
    sym_erase = 'x;
  endtask

  // issue the 512 reads of a group, with gaps if asked
  task automatic read_group(input int gap_percent);
    for (int i = 0; i < 512; i++) begin
      while ($urandom_range(0, 99) < gap_percent) @(negedge clk);
      psum_rd = 1'b1;
      expected_at.push_back(cycle + 4);
      expected_read.push_back(i);
      @(negedge clk);
      psum_rd = 1'b0;
    end
    while (expected_at.size() > 0) @(negedge clk);
  endtask

  // check every read-out word against the model, then clear the model
  always @(negedge clk) begin
    if (rst_n === 1'b1 && expected_at.size() > 0 && cycle == expected_at[0]) begin
      int i;
      i = expected_read.pop_front();
      void'(expected_at.pop_front());
      for (int j = 0; j < 4; j++) begin
        words_checked++;
        if (psum_valid[j] !== 1'b1 || psum_data[j] !== {model[j][2*i+1], model[j][2*i]}) begin
          errors++;
          if (errors < 10) begin
            $display("FAIL partition %0d read %0d: valid %b data %h, expected %h", j, i, psum_valid[j], psum_data[j],
                     {model[j][2*i+1], model[j][2*i]});
          end
        end
        model[j][2*i] = '0;
        model[j][2*i+1] = '0;
      end
    end else if (rst_n === 1'b1 && psum_valid !== 4'b0000) begin
      errors++;
      $display("FAIL psum_valid %b out of turn at cycle %0d", psum_valid, cycle);
    end
  end

  // check that every bank word is zero
  task automatic check_zero(input string label);
    int found;
    found = 0;
    for (int j = 0; j < 4; j++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int word = 0; word < 256; word++) begin
          if (bank_word(j, bank, word) !== '0) found++;
        end
      end
    end
    if (found != 0) begin
      errors++;
      $display("FAIL %s: %0d bank words are not zero", label, found);
    end
  endtask

  // reset, then check the length and the result of the sweep
  task automatic reset_and_sweep();
    int sweep_cycles;
    rst_n = 1'b0;
    idle(8);
    for (int j = 0; j < 4; j++) begin
      for (int b = 0; b < 1024; b++) model[j][b] = '0;
    end
    rst_n = 1'b1;
    sweep_cycles = 0;
    while (g_part[0].dut.u_sweep.sweep_en === 1'b1) begin
      @(negedge clk);
      sweep_cycles++;
    end
    if (sweep_cycles != 256) begin
      errors++;
      $display("FAIL zero sweep took %0d cycles", sweep_cycles);
    end
    idle(2);
    check_zero("zero sweep");
    idle(512 - 258);
  endtask

  // One group of symbols, then its read-out. The configuration of each
  // later symbol is written while the one before it streams, after writes
  // that must not reach the symbol in flight.
  task automatic run_group(input int pattern, input int symbols, input logic parity, input int gap_percent);
    $display("pattern %0d, %0d symbols, parity %0d", pattern, symbols, parity);
    configure(pattern, 0, parity);
    for (int t = 0; t < symbols; t++) begin
      fork
        send_symbol(pattern, t, 5);
        begin
          idle($urandom_range(0, BEATS - 30));
          write_decoys();
          if (t + 1 < symbols) configure(pattern, t + 1, parity);
        end
      join
      idle($urandom_range(0, 3));
    end
    idle(8);
    read_group(gap_percent);
  endtask

  initial begin
    sym_valid = 1'b0;
    sym_first = 1'b0;
    psum_rd = 1'b0;
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    rst_n = 1'b0;

    $display("LANES %0d: reset with random bank contents", LANES);
    fill_banks();
    reset_and_sweep();

    run_group(1, 2, 1'b1, 0);
    run_group(0, 1, 1'b0, 20);
    run_group(3, 8, 1'b1, 0);
    run_group(2, 2, 1'b0, 5);
    check_zero("clear after read-out");

    $display("reset inside a group");
    configure(2, 0, 1'b1);
    send_symbol(2, 0, 5);
    fill_banks();
    reset_and_sweep();
    run_group(2, 4, 1'b1, 0);
    check_zero("clear after read-out");

    if (errors == 0) $display("PASS tb_comb LANES %0d: %0d words checked", LANES, words_checked);
    else $display("FAIL tb_comb LANES %0d: %0d errors", LANES, errors);
    $finish;
  end

endmodule
