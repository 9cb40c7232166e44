// Latency at the SRAM pins
`timescale 1ns/1ps
module latency_tb;

  localparam realtime FEC_HALF = 5.0;
  localparam int MAX_BEATS = 1024;
  localparam int GROUP_WORDS = 205;
  localparam int CYCLE_LIMIT = 20000;

  logic        core_clk = 1'b0;
  logic        fec_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fec_rst_n = 1'b0;
  logic        eq_valid = 1'b0;
  logic [47:0] eq_data = '0;
  logic        eq_cfg = 1'b0;
  logic        eq_last = 1'b0;
  logic        llr_ready = 1'b0;
  wire         eq_ready;
  wire         llr_valid;
  wire  [31:0] llr_data;
  wire  [8:0]  scan_out;

  logic [49:0] stimulus [MAX_BEATS];
  int          beats;
  int          words = 0;
  int          edge_count = 0;
  int          events;
  realtime     core_period;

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
      .bist_done (),
      .bist_fail (),
      .scan_en   (1'b0),
      .test_mode (1'b0),
      .scan_in   (9'd0),
      .scan_out  (scan_out)
  );

  // take the core period from the run, which has no default
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) $fatal(1, "no +period_ns given");
    forever #(core_period / 2.0) core_clk = !core_clk;
  end
  always #FEC_HALF fec_clk = !fec_clk;

  // SRAM pins and FIFO field enables, as sampled at each core edge
  logic [3:0]       buffer_read;
  logic [3:0][7:0]  buffer_address;
  logic [3:0]       buffer_read_b;
  logic [3:0]       buffer_write_b;
  logic [3:0][7:0]  buffer_address_b;
  logic [15:0]      bank_read;
  logic [15:0][7:0] bank_read_address;
  logic [15:0]      bank_write;
  logic [15:0][7:0] bank_write_address;
  logic [15:0][31:0] bank_mask;
  logic [15:0][31:0] bank_data;
  logic [31:0][4:0] field_write;

  `define BUFFER_PINS(j) \
    assign buffer_read[j] = dut.u_readout``j.u_sram.u_macro.A_MEN & dut.u_readout``j.u_sram.u_macro.A_REN; \
    assign buffer_address[j] = dut.u_readout``j.u_sram.u_macro.A_ADDR; \
    assign buffer_read_b[j] = dut.u_readout``j.u_sram.u_macro.B_MEN & dut.u_readout``j.u_sram.u_macro.B_REN; \
    assign buffer_write_b[j] = dut.u_readout``j.u_sram.u_macro.B_MEN & dut.u_readout``j.u_sram.u_macro.B_WEN; \
    assign buffer_address_b[j] = dut.u_readout``j.u_sram.u_macro.B_ADDR;

  `define BANK_PINS(j) \
    for (genvar k = 0; k < 4; k++) begin : g_bank``j \
      assign bank_read[4*j+k] = dut.u_comb``j.g_bank[k].u_rmw.u_bank.u_sram.u_macro.A_MEN \
                                & dut.u_comb``j.g_bank[k].u_rmw.u_bank.u_sram.u_macro.A_REN; \
      assign bank_read_address[4*j+k] = dut.u_comb``j.g_bank[k].u_rmw.u_bank.u_sram.u_macro.A_ADDR; \
      assign bank_write[4*j+k] = dut.u_comb``j.g_bank[k].u_rmw.u_bank.u_sram.u_macro.B_MEN \
                                 & dut.u_comb``j.g_bank[k].u_rmw.u_bank.u_sram.u_macro.B_WEN; \
      assign bank_write_address[4*j+k] = dut.u_comb``j.g_bank[k].u_rmw.u_bank.u_sram.u_macro.B_ADDR; \
      assign bank_mask[4*j+k] = dut.u_comb``j.g_bank[k].u_rmw.u_bank.u_sram.u_macro.B_BM; \
      assign bank_data[4*j+k] = dut.u_comb``j.g_bank[k].u_rmw.u_bank.u_sram.u_macro.B_DIN; \
    end

  `BUFFER_PINS(0)
  `BUFFER_PINS(1)
  `BUFFER_PINS(2)
  `BUFFER_PINS(3)
  `BANK_PINS(0)
  `BANK_PINS(1)
  `BANK_PINS(2)
  `BANK_PINS(3)

  for (genvar w = 0; w < 32; w++) begin : g_word
    for (genvar f = 0; f < 5; f++) begin : g_field
      assign field_write[w][f] = dut.u_llr_fifo.g_word[w].g_field[f].u_gate.enable;
    end
  end

  // The SRAMs and the field gates sample these pins at the rising edge, so
  // the values read here in the active region are the ones they take.
  always @(posedge core_clk) begin
    edge_count++;
    for (int j = 0; j < 4; j++) begin
      if (buffer_read[j] === 1'b1) $fdisplay(events, "buffer_read %0d %0d %0d", edge_count, j, buffer_address[j]);
      if (buffer_read_b[j] === 1'b1 && buffer_write_b[j] === 1'b1)
        $fdisplay(events, "buffer_clash %0d %0d %0d", edge_count, j, buffer_address_b[j]);
      else if (buffer_read_b[j] === 1'b1)
        $fdisplay(events, "buffer_read %0d %0d %0d", edge_count, j, buffer_address_b[j]);
    end
    for (int b = 0; b < 16; b++) begin
      if (bank_read[b] === 1'b1)
        $fdisplay(events, "bank_read %0d %0d %0d %0d", edge_count, b / 4, b % 4, bank_read_address[b]);
      if (bank_write[b] === 1'b1)
        $fdisplay(events, "bank_write %0d %0d %0d %0d %h %h", edge_count, b / 4, b % 4, bank_write_address[b],
                  bank_mask[b], bank_data[b]);
    end
    for (int w = 0; w < 32; w++) begin
      for (int f = 0; f < 5; f++) begin
        if (field_write[w][f] === 1'b1) $fdisplay(events, "field_write %0d %0d %0d", edge_count, w, f);
      end
    end
  end

  // words at the FEC side
  always @(posedge fec_clk) begin
    if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
      $fdisplay(events, "llr_word %0d %h", words, llr_data);
      words++;
    end
  end

  initial begin
    string stimulus_path;
    string events_path;

    if (!$value$plusargs("stimulus=%s", stimulus_path)) stimulus_path = "stimulus.hex";
    if (!$value$plusargs("events=%s", events_path)) events_path = "events.txt";
    for (int i = 0; i < MAX_BEATS; i++) stimulus[i] = 'x;
    $readmemh(stimulus_path, stimulus);
    beats = 0;
    while (beats < MAX_BEATS && !$isunknown(stimulus[beats])) beats++;
    if (beats == 0) $fatal(1, "no beats in %s", stimulus_path);
    events = $fopen(events_path, "w");
    if (events == 0) $fatal(1, "cannot write %s", events_path);
    $display("latency: %0d beats from %s, core period %0.3f ns", beats, stimulus_path, core_period);

    // The design's assertions read reset copies that are unknown for the
    // first edges, so they start at the release.
    $assertoff(0, dut);

    // both resets, then the FEC side takes every word
    #100;
    $asserton(0, dut);
    core_rst_n = 1'b1;
    fec_rst_n = 1'b1;
    llr_ready = 1'b1;

    // offer the beats at the falling edge
    for (int i = 0; i < beats; i++) begin
      @(negedge core_clk);
      eq_valid = 1'b1;
      {eq_cfg, eq_last, eq_data} = stimulus[i];
      do @(posedge core_clk); while (eq_ready !== 1'b1);
    end
    @(negedge core_clk);
    eq_valid = 1'b0;
    $display("latency: beats taken at edge %0d", edge_count);

    // wait for the whole group at the FEC side
    while (words < GROUP_WORDS && edge_count < CYCLE_LIMIT) @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    $display("latency: %0d words out at edge %0d", words, edge_count);
    $fclose(events);
    if (words < GROUP_WORDS) $fatal(1, "only %0d of %0d words came out", words, GROUP_WORDS);
    $display("latency run done");
    $finish;
  end

endmodule
