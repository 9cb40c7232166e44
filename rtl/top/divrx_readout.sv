// Buffer read-out and clip
module divrx_readout #(
    parameter int LANES = 3
) (
    input  logic                core_clk,
    /* verilator lint_off SYNCASYNCNET */
    // The SRAM wrapper's assertion reads the reset in its disable iff.
    input  logic                rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic                scan_en,
    input  logic                wr_en,
    input  logic [7:0]          wr_addr,
    input  logic [31:0]         wr_data,
    input  logic                rd_en,
    input  logic [7:0]          rd_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    // Only one and three lanes need the half of the word, and only three
    // read port B.
    input  logic                rd_high,
    input  logic                rd_b_en,
    input  logic [7:0]          rd_b_addr,
    input  logic                rd_short,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                rd_first,
    input  logic [11:0]         clip_level,
    input  logic                clip_on,
    input  logic                erase_all,
    input  logic                clip_loaded,
    output logic                sym_valid,
    output logic                sym_first,
    output logic [LANES*12-1:0] sym_data,
    output logic [LANES-1:0]    sym_erase,
    input  logic [17:0]         bist_command,
    output logic                bist_fail
);

  // Bits 15 to 12 and 31 to 28 of a buffer word are always 0 in function
  // and reach only the memory test.
  logic [31:0]             rd_data;
  logic                    rd_data_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  // Only three lanes read port B.
  logic [31:0]             rd_b_data;
  logic                    rd_b_data_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    sram_rd_b_en;
  logic [7:0]              sram_rd_b_addr;
  logic                    clk_read;
  logic                    clip_enable;
  logic                    clk_clip;
  logic                    in_reset;
  logic [31:0]             read_b_word;
  logic                    read_valid;
  logic                    read_first;
  logic [1:0][11:0]        captured;
  logic                    captured_valid;
  logic                    captured_first;
  logic [LANES-1:0][11:0]  value;
  logic [LANES-1:0]        absent;

  logic                    hold;
  logic                    test_enable;
  logic [7:0]              test_addr;
  logic [31:0]             test_data;
  logic [31:0]             test_mask;
  logic                    test_a_men;
  logic                    test_a_wen;
  logic                    test_a_ren;
  logic                    test_b_men;
  logic                    test_b_wen;
  logic                    test_b_ren;

  // Port B takes the write address whenever it does not read, so that its
  // address stays still between writes.
  assign sram_rd_b_en = LANES == 3 ? rd_b_en : 1'b0;
  assign sram_rd_b_addr = sram_rd_b_en ? rd_b_addr : wr_addr;

  divrx_sram_2p u_sram (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .hold           (hold),
      .rd_en          (rd_en),
      .rd_addr        (rd_addr),
      .rd_data        (rd_data),
      .rd_data_valid  (rd_data_valid),
      .wr_en          (wr_en),
      .wr_addr        (wr_addr),
      .wr_data        (wr_data),
      .wr_mask        ('1),
      .rd_b_en        (sram_rd_b_en),
      .rd_b_addr      (sram_rd_b_addr),
      .rd_b_data      (rd_b_data),
      .rd_b_data_valid(rd_b_data_valid),
      .test_enable    (test_enable),
      .test_addr      (test_addr),
      .test_data      (test_data),
      .test_mask      (test_mask),
      .test_a_men     (test_a_men),
      .test_a_wen     (test_a_wen),
      .test_a_ren     (test_a_ren),
      .test_b_men     (test_b_men),
      .test_b_wen     (test_b_wen),
      .test_b_ren     (test_b_ren)
  );

  // follow the read beside the SRAM
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      read_valid <= rd_en;
      captured_valid <= read_valid;
    end
  end

  // Hold the gates open from the reset's assertion to the first edge after
  // its release, so that these registers follow a reset as they did on the
  // free clock.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // Clock the registers that follow a read, and the clip output, while
  // anything that they take can change: from a read to the edge after its
  // beat is driven, on new clip settings, through the memory test and in
  // reset. Each then holds exactly the value that it had on the free clock.
  assign clip_enable = rd_en | read_valid | captured_valid | sym_valid | clip_loaded | hold | in_reset;

  divrx_clock_gate u_clip_gate (
      .clk    (core_clk),
      .enable (clip_enable),
      .scan_en(scan_en),
      .gclk   (clk_clip)
  );

  always_ff @(posedge clk_clip) begin
    read_first <= rd_first;
    captured_first <= read_first;
  end

  // Capture the read data on the edge after each read of port A. The gate
  // also stays open in reset, so that a read cut by a reset still lands.
  divrx_clock_gate u_read_gate (
      .clk    (core_clk),
      .enable (rd_data_valid | in_reset),
      .scan_en(scan_en),
      .gclk   (clk_read)
  );

  always_ff @(posedge clk_read) begin
    captured[0] <= rd_data[11:0];
    captured[1] <= rd_data[27:16];
  end

  // lanes of the beat
  if (LANES == 3) begin : g_three_lanes
    logic [1:0][11:0] captured_b;
    logic             read_high;
    logic             read_short;
    logic             captured_high;
    logic             captured_short;
    logic             clk_read_b;

    // capture port B's data on the edge after each of its reads
    divrx_clock_gate u_read_b_gate (
        .clk    (core_clk),
        .enable (rd_b_data_valid | in_reset),
        .scan_en(scan_en),
        .gclk   (clk_read_b)
    );

    always_ff @(posedge clk_read_b) begin
      captured_b[0] <= rd_b_data[11:0];
      captured_b[1] <= rd_b_data[27:16];
    end

    always_ff @(posedge clk_clip) begin
      read_high <= rd_high;
      read_short <= rd_short;
      captured_high <= read_high;
      captured_short <= read_short;
    end

    // An odd beat starts at the high value of port A's word. The short
    // beat at the end of a path carries lane 0 alone.
    assign value[0] = captured_high ? captured[1] : captured[0];
    assign value[1] = captured_high ? captured_b[0] : captured[1];
    assign value[2] = captured_high ? captured_b[1] : captured_b[0];
    assign absent = {{2{captured_short}}, 1'b0};
    assign read_b_word = {4'd0, captured_b[1], 4'd0, captured_b[0]};
  end else if (LANES == 2) begin : g_two_lanes
    assign value = captured;
    assign absent = '0;
    assign read_b_word = '0;
  end else begin : g_one_lane
    logic read_high;
    logic captured_high;

    always_ff @(posedge clk_clip) begin
      read_high <= rd_high;
      captured_high <= read_high;
    end

    assign value[0] = captured_high ? captured[1] : captured[0];
    assign absent = '0;
    assign read_b_word = '0;
  end

  // clip and drive the partition
  for (genvar l = 0; l < LANES; l++) begin : g_clip
    logic [11:0] magnitude;
    logic        erase;

    assign magnitude = value[l][11] ? 12'(-value[l]) : value[l];
    assign erase = erase_all | absent[l] | (clip_on & (magnitude > clip_level));

    always_ff @(posedge clk_clip) begin
      sym_data[12*l+:12] <= erase ? 12'd0 : value[l];
      sym_erase[l] <= erase;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_first <= 1'b0;
    end else begin
      sym_valid <= captured_valid;
      sym_first <= captured_valid & captured_first;
    end
  end

  // Memory test. The read registers hold bits 11 to 0 and 27 to 16, and
  // the stage captures the other bits of each port that it reads.
  divrx_bist_stage #(
      .READ_B  (LANES == 3),
      .OWN_BITS(32'hf000_f000)
  ) u_bist (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .command    (bist_command),
      .hold       (hold),
      .test_enable(test_enable),
      .test_addr  (test_addr),
      .test_data  (test_data),
      .test_mask  (test_mask),
      .a_men      (test_a_men),
      .a_wen      (test_a_wen),
      .a_ren      (test_a_ren),
      .b_men      (test_b_men),
      .b_wen      (test_b_wen),
      .b_ren      (test_b_ren),
      .a_dout     (rd_data),
      .a_word     ({4'd0, captured[1], 4'd0, captured[0]}),
      .b_dout     (rd_b_data),
      .b_word     (read_b_word),
      .fail       (bist_fail)
  );

endmodule
