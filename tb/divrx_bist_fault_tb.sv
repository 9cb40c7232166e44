// Memory test bench with SRAM faults
`timescale 1ns / 1ps

module divrx_bist_fault_tb;

  import divrx_comb_pkg::*;

  localparam int LANES = BUILT_LANES;
  localparam real CORE_PERIOD = 7.518;
  localparam real FEC_PERIOD = 10.0;
  localparam int RESET_CYCLES = 12;
  localparam int IDLE_CYCLES = 300;
  localparam int HOLD_CYCLES = 8;
  localparam int WATCHDOG_CYCLES = 30000;
`ifdef DIVRX_BIST_COMB
  localparam string LEVEL = "divrx_comb";
  localparam int MEMORIES = 4;
`else
  localparam string LEVEL = "divrx";
  localparam int MEMORIES = 20;
`endif

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_fail;

`ifdef DIVRX_BIST_COMB
  logic                sym_valid = 1'b0;
  logic                sym_first = 1'b0;
  logic [LANES*12-1:0] sym_data = '0;
  logic [LANES-1:0]    sym_erase = '0;
  logic                psum_rd = 1'b0;
  logic                psum_valid;
  logic [31:0]         psum_data;
  logic [1:0]          part_id = '0;
  logic                cfg_valid = 1'b0;
  logic [2:0]          cfg_addr = '0;
  logic [31:0]         cfg_data = '0;
  logic [7:0]          scan_in = '0;
  logic [7:0]          scan_out;

  divrx_comb dut (
      .core_clk  (core_clk),
      .sym_valid (sym_valid),
      .sym_first (sym_first),
      .sym_data  (sym_data),
      .sym_erase (sym_erase),
      .psum_rd   (psum_rd),
      .psum_valid(psum_valid),
      .psum_data (psum_data),
      .core_rst_n(core_rst_n),
      .part_id   (part_id),
      .cfg_valid (cfg_valid),
      .cfg_addr  (cfg_addr),
      .cfg_data  (cfg_data),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in),
      .scan_out  (scan_out),
      .bist_start(bist_start),
      .bist_done (bist_done),
      .bist_fail (bist_fail)
  );
`else
  logic        fec_clk = 1'b0;
  logic        fec_rst_n = 1'b0;
  logic        eq_valid = 1'b0;
  logic        eq_ready;
  logic [47:0] eq_data = '0;
  logic        eq_cfg = 1'b0;
  logic        eq_last = 1'b0;
  logic        llr_valid;
  logic        llr_ready = 1'b1;
  logic [31:0] llr_data;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  divrx dut (
      .core_clk  (core_clk),
      .core_rst_n(core_rst_n),
      .eq_valid  (eq_valid),
      .eq_ready  (eq_ready),
      .eq_data   (eq_data),
      .eq_cfg    (eq_cfg),
      .eq_last   (eq_last),
      .fec_clk   (fec_clk),
      .fec_rst_n (fec_rst_n),
      .llr_valid (llr_valid),
      .llr_ready (llr_ready),
      .llr_data  (llr_data),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in),
      .scan_out  (scan_out),
      .bist_start(bist_start),
      .bist_done (bist_done),
      .bist_fail (bist_fail)
  );

  initial forever #(FEC_PERIOD / 2.0) fec_clk = ~fec_clk;
`endif

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // gather the fail flags in the order of the names
  string memory_name [MEMORIES];
  logic [MEMORIES-1:0] flags;

`ifdef DIVRX_BIST_COMB
  for (genvar k = 0; k < 4; k++) begin : g_flag
    assign flags[k] = dut.g_bank[k].u_rmw.u_bank.u_bist.fail_flag;
  end
`else
  for (genvar k = 0; k < 4; k++) begin : g_flag
    assign flags[k] = dut.u_comb0.g_bank[k].u_rmw.u_bank.u_bist.fail_flag;
    assign flags[4 + k] = dut.u_comb1.g_bank[k].u_rmw.u_bank.u_bist.fail_flag;
    assign flags[8 + k] = dut.u_comb2.g_bank[k].u_rmw.u_bank.u_bist.fail_flag;
    assign flags[12 + k] = dut.u_comb3.g_bank[k].u_rmw.u_bank.u_bist.fail_flag;
  end
  assign flags[16] = dut.u_readout0.u_bist.fail_flag;
  assign flags[17] = dut.u_readout1.u_bist.fail_flag;
  assign flags[18] = dut.u_readout2.u_bist.fail_flag;
  assign flags[19] = dut.u_readout3.u_bist.fail_flag;
`endif

  initial begin
`ifdef DIVRX_BIST_COMB
    for (int k = 0; k < 4; k++) memory_name[k] = $sformatf("g_bank[%0d].u_rmw.u_bank", k);
`else
    for (int n = 0; n < 4; n++)
      for (int k = 0; k < 4; k++) memory_name[4 * n + k] = $sformatf("u_comb%0d.g_bank[%0d].u_rmw.u_bank", n, k);
    for (int n = 0; n < 4; n++) memory_name[16 + n] = $sformatf("u_readout%0d", n);
`endif
  end

  int errors;

  function automatic void fail(string text);
    errors++;
    $display("%0.1f ns  ERROR %s", $realtime, text);
  endfunction

  // read the settings of the run
  string fault_kind = "none";
  string expect_memory = "none";
  int expected;
  int cycles;
  int effects_before;
  logic fail_seen;

  initial begin
    void'($value$plusargs("fault=%s", fault_kind));
    void'($value$plusargs("expect_memory=%s", expect_memory));
    #0;
    $display("bench: %s, fault %s, expected to fail in %s", LEVEL, fault_kind, expect_memory);
    expected = -1;
    foreach (memory_name[m]) if (memory_name[m] == expect_memory) expected = m;
    if (expect_memory != "none" && expected < 0) fail({"no memory named ", expect_memory});

    // reset both domains for eight FEC cycles or more
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
`ifndef DIVRX_BIST_COMB
    fec_rst_n = 1'b1;
`endif
    repeat (IDLE_CYCLES) @(negedge core_clk);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b and bist_fail %b before the start", bist_done, bist_fail));

    // start and wait for the end
    effects_before = divrx_sram_fault_pkg::effects;
    bist_start = 1'b1;
    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
      @(negedge core_clk);
    end while (bist_done !== 1'b1 && cycles < WATCHDOG_CYCLES);
    fail_seen = bist_fail;
    if (bist_done !== 1'b1) fail($sformatf("watchdog: no bist_done within %0d cycles", WATCHDOG_CYCLES));
    else $display("FIGURE bist_cycles %0d", cycles);

    // check that both results hold
    repeat (HOLD_CYCLES) begin
      @(negedge core_clk);
      if (bist_done !== 1'b1 || bist_fail !== fail_seen)
        fail($sformatf("bist_done %b and bist_fail %b after the end, not held", bist_done, bist_fail));
    end

    // report and judge the results
    $display("fault: %0d armed, %0d bits changed during the test", divrx_sram_fault_pkg::armed,
             divrx_sram_fault_pkg::effects - effects_before);
    $display("bist_fail %b", fail_seen);
    foreach (memory_name[m]) $display("fail_flag %s %b", memory_name[m], flags[m]);
    if (fault_kind == "none" && divrx_sram_fault_pkg::armed != 0) fail("a fault is armed in a fault-free run");
    if (fault_kind != "none") begin
      if (divrx_sram_fault_pkg::armed != 1)
        fail($sformatf("the fault is armed in %0d memories, not one", divrx_sram_fault_pkg::armed));
      else if (divrx_sram_fault_pkg::effects == effects_before) fail("the fault changed no bit during the test");
    end
    if (fail_seen !== (expected >= 0)) fail($sformatf("bist_fail %b, expected %b", fail_seen, expected >= 0));
    foreach (memory_name[m])
      if (flags[m] !== (m == expected))
        fail($sformatf("fail flag of %s is %b, expected %b", memory_name[m], flags[m], m == expected));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
