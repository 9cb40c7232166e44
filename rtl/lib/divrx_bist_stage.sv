// Memory test register stage
module divrx_bist_stage #(
    parameter bit          READ_B = 1'b0,
    parameter logic [31:0] OWN_BITS = '0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [17:0] command,
    output logic        hold,
    output logic        test_enable,
    output logic [7:0]  test_addr,
    output logic [31:0] test_data,
    output logic [31:0] test_mask,
    output logic        a_men,
    output logic        a_wen,
    output logic        a_ren,
    output logic        b_men,
    output logic        b_wen,
    output logic        b_ren,
    /* verilator lint_off UNUSEDSIGNAL */
    // The bits of OWN_BITS come from the raw outputs, the others from the
    // functional read register, and port B only where READ_B is set.
    input  logic [31:0] a_dout,
    input  logic [31:0] a_word,
    input  logic [31:0] b_dout,
    input  logic [31:0] b_word,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        fail
);

  logic        hold_next;
  logic        run_next;
  logic        enable_next;
  logic        valid;
  logic        write;
  logic        port;
  logic [7:0]  addr_next;
  logic [1:0]  data_next;
  logic [1:0]  mask_next;

  logic        run;
  logic        enable;
  logic [1:0]  data_code;
  logic [1:0]  mask_code;
  logic [1:0]  check_a;
  logic [1:0]  read_code;
  logic [1:0]  compare_code;
  logic [31:0] expected;
  logic [31:0] read_a;
  logic        fails_a;
  logic        fails_b;
  logic        fail_flag;
  logic        clk_run;
  logic        in_reset;
  logic        clk_capture;
  logic        check_b_first;

  assign {hold_next, run_next, enable_next, valid, write, port, addr_next, data_next, mask_next} = command;

  // Hold the gate open from the reset's assertion to the first edge after
  // its release, so that a simulation that starts in reset sets these
  // registers too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // Clock the stage from the controller's start to one edge after its end.
  // The hold and the fail flag keep their values while the clock is stopped.
  divrx_clock_gate u_run_gate (
      .clk    (clk),
      .enable (run_next | run | in_reset),
      .scan_en(scan_en),
      .gclk   (clk_run)
  );

  // register the command beside the macro
  always_ff @(posedge clk_run or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      run <= 1'b0;
      enable <= 1'b0;
      a_men <= 1'b0;
      a_wen <= 1'b0;
      a_ren <= 1'b0;
      b_men <= 1'b0;
      b_wen <= 1'b0;
      test_addr <= '0;
      data_code <= '0;
      mask_code <= '0;
    end else begin
      hold <= hold_next;
      run <= run_next;
      enable <= enable_next;
      a_men <= valid & ~port;
      a_wen <= valid & write & ~port;
      a_ren <= valid & ~write & ~port;
      b_men <= valid & port;
      b_wen <= valid & write & port;
      test_addr <= addr_next;
      data_code <= data_next;
      mask_code <= mask_next;
    end
  end

  // Each code bit drives the even or the odd bits of its word.
  assign test_data = {16{data_code}};
  assign test_mask = {16{mask_code}};

  // One strong buffer drives both test enables of the macro, whose gate load
  // the Liberty does not show.
  sg13g2_buf_8 u_en_driver (
      .A(enable),
      .X(test_enable)
  );

  // Follow each read to the edge after its data is registered: the macro
  // reads on the next edge and the read register takes the data on the one
  // after.
  always_ff @(posedge clk_run or negedge rst_n) begin
    if (!rst_n) begin
      check_a <= '0;
      read_code <= '0;
      compare_code <= '0;
    end else begin
      check_a <= {check_a[0], a_ren};
      read_code <= data_code;
      compare_code <= read_code;
    end
  end

  assign expected = {16{compare_code}};

  // Clock the capture flops on the edge after each test read, when the
  // macro's outputs hold its data.
  if (OWN_BITS != '0) begin : g_capture_gate
    divrx_clock_gate u_gate (
        .clk    (clk),
        .enable (check_a[0] | check_b_first | in_reset),
        .scan_en(scan_en),
        .gclk   (clk_capture)
    );
  end else begin : g_no_capture
    assign clk_capture = 1'b0;
  end

  // compare port A, with capture flops for the bits that have no register
  for (genvar i = 0; i < 32; i++) begin : g_bit_a
    if (OWN_BITS[i]) begin : g_flop
      always_ff @(posedge clk_capture or negedge rst_n) begin
        if (!rst_n) begin
          read_a[i] <= 1'b0;
        end else begin
          read_a[i] <= a_dout[i];
        end
      end
    end else begin : g_register
      assign read_a[i] = a_word[i];
    end
  end

  assign fails_a = check_a[1] && read_a != expected;

  // compare port B where the function reads it
  if (READ_B) begin : g_read_b
    logic [1:0]  check_b;
    logic [31:0] read_b;

    always_ff @(posedge clk_run or negedge rst_n) begin
      if (!rst_n) begin
        b_ren <= 1'b0;
        check_b <= '0;
      end else begin
        b_ren <= valid & ~write & port;
        check_b <= {check_b[0], b_ren};
      end
    end

    assign check_b_first = check_b[0];

    for (genvar i = 0; i < 32; i++) begin : g_bit_b
      if (OWN_BITS[i]) begin : g_flop
        always_ff @(posedge clk_capture or negedge rst_n) begin
          if (!rst_n) begin
            read_b[i] <= 1'b0;
          end else begin
            read_b[i] <= b_dout[i];
          end
        end
      end else begin : g_register
        assign read_b[i] = b_word[i];
      end
    end

    assign fails_b = check_b[1] && read_b != expected;
  end else begin : g_write_b
    assign b_ren = 1'b0;
    assign check_b_first = 1'b0;
    assign fails_b = 1'b0;
  end

  // A shift during the test always reports a fail, from the controller's first
  // edge of the test on.
  always_ff @(posedge clk_run or negedge rst_n) begin
    if (!rst_n) begin
      fail_flag <= 1'b0;
    end else if (((run || run_next) && scan_en) || fails_a || fails_b) begin
      fail_flag <= 1'b1;
    end
  end

  assign fail = fail_flag;

endmodule
