// Reset from an unknown state
`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam realtime FEC_HALF = 5.0;

  logic        core_clk = 1'b0;
  logic        fec_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        fec_rst_n = 1'bx;
  logic        eq_valid = 1'b0;
  logic [47:0] eq_data = '0;
  logic        eq_cfg = 1'b0;
  logic        eq_last = 1'b0;
  logic        llr_ready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  wire         eq_ready;
  wire         llr_valid;
  wire  [31:0] llr_data;
  wire  [8:0]  scan_out;
  wire         bist_done;
  wire         bist_fail;
  realtime     core_half;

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
      .bist_start(1'b0),
      .bist_done (bist_done),
      .bist_fail (bist_fail),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
  );

  // take the core period from the run, which has no default
  initial begin
    realtime core_period;
    if (!$value$plusargs("period_ns=%f", core_period)) $fatal(1, "no +period_ns given");
    core_half = core_period / 2.0;
    forever #(core_half) core_clk = !core_clk;
  end
  always #FEC_HALF fec_clk = !fec_clk;

  // edges of each clock since the release
  bit     released = 1'b0;
  int     core_edges = 0;
  int     fec_edges = 0;
  bit     random_start = 1'b0;
  int     bank_words = 0;
  int     bank_unknown = 0;
  int     bank_nonzero = 0;
  int     end_errors = 0;
  event   fill_banks;
  event   check_banks;

  always @(posedge core_clk) if (released) core_edges++;
  always @(posedge fec_clk) if (released) fec_edges++;

  // probes of the design under test
  `include "reset_probes.svh"

  int last_unknown [PROBES];
  bit unknown_before [PROBES];

  function automatic void note(int index, int edge_count);
    if (released) begin
      last_unknown[index] = edge_count;
    end else begin
      unknown_before[index] = 1'b1;
    end
  endfunction

  function automatic void expect_end(int index, logic [63:0] value, logic [63:0] expected);
    if (value !== expected) begin
      $display("end %s is %0h, expected %0h", probe_name[index], value, expected);
      end_errors++;
    end
  endfunction

  initial begin
    realtime reset_ns;
    int cycles;
    string memory_start;

    if (!$value$plusargs("reset_ns=%f", reset_ns)) reset_ns = 80.0;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 600;
    if (!$value$plusargs("memory_start=%s", memory_start)) memory_start = "x";
    random_start = memory_start == "random";
    for (int i = 0; i < PROBES; i++) begin
      last_unknown[i] = -1;
      unknown_before[i] = 1'b0;
    end

    // The design's assertions read its resets, which are unknown until both
    // have been asserted, so they are held off until the release.
    $assertoff(0, dut);

    // fill the banks, then leave the resets unknown for three cycles
    #1;
    ->fill_banks;
    $display("start: banks %s, resets unknown", memory_start);
    #(6 * core_half + 1.3);

    // assert both resets together for the minimum length
    core_rst_n = 1'b0;
    fec_rst_n = 1'b0;
    $display("reset: both asserted at %0t for %0.1f ns", $realtime, reset_ns);
    #(reset_ns);
    core_rst_n = 1'b1;
    fec_rst_n = 1'b1;
    released = 1'b1;
    $asserton(0, dut);
    $display("reset: both released at %0t", $realtime);

    // idle
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    ->check_banks;
    #1;
    check_end();
    show_values();

    for (int i = 0; i < PROBES; i++) begin
      $display("probe %s limit %0d last_unknown %0d unknown_before %0d",
               probe_name[i], probe_limit[i], last_unknown[i], unknown_before[i]);
    end
    $display("banks words %0d unknown %0d nonzero %0d", bank_words, bank_unknown, bank_nonzero);
    $display("end errors %0d", end_errors);
    $display("core edges %0d fec edges %0d", core_edges, fec_edges);
    $display("reset check done");
    $finish;
  end

endmodule
