// Memory test controller
module divrx_bist_ctrl #(
    parameter bit READ_B = 1'b0,
    parameter int SETTLE = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic [3:0]  flags,
    output logic        hold,
    output logic [17:0] command,
    output logic        done,
    output logic        fail
);

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    MARCH,
    TAIL,
    FINISHED
  } phase_t;

  localparam logic [2:0] MASK_PASS = 3'd4;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] LAST_MASK_STEP = READ_B ? 3'd6 : 3'd4;
  localparam logic [7:0] LAST_WORD = 8'd255;

  phase_t              phase;
  logic [SETTLE-1:0]   settle;
  logic                armed;
  logic                launch;
  logic [2:0]          quiet_count;
  logic                run;
  logic                test_enable;
  logic                clk_run;
  logic                in_reset;

  logic [2:0]          pass;
  logic [2:0]          element;
  logic [2:0]          step;
  logic [7:0]          word;

  logic                march;
  logic                word_end;
  logic                element_end;
  logic                pass_end;
  logic                last_op;

  logic [2:0]          mask_step;
  logic                value;
  logic                op_write;
  logic                op_port;
  logic [7:0]          op_addr;
  logic [1:0]          op_data;
  logic [1:0]          op_mask;

  logic                valid;
  logic                write;
  logic                port;
  logic [7:0]          addr;
  logic [1:0]          data;
  logic [1:0]          mask;

  // arm on a start at 0, taken from SETTLE edges after the reset on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      armed <= 1'b0;
    end else begin
      settle <= SETTLE'({settle, 1'b1});
      if (settle[SETTLE-1] && !start) begin
        armed <= 1'b1;
      end
    end
  end

  // start once, on a rise seen outside scan
  assign launch = phase == IDLE && armed && start && !scan_en;

  // Hold the function from the start, raise the test enables two cycles
  // later and issue the first operation two cycles after that. At the end
  // the enables fall two cycles after the last operation, and done two
  // cycles after them, once the last compare is in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      quiet_count <= '0;
      hold <= 1'b0;
      run <= 1'b0;
      test_enable <= 1'b0;
      done <= 1'b0;
    end else begin
      quiet_count <= quiet_count + 3'd1;
      case (phase)
        IDLE: begin
          quiet_count <= '0;
          if (launch) begin
            phase <= LEAD;
            hold <= 1'b1;
            run <= 1'b1;
          end
        end
        LEAD: begin
          if (quiet_count == 3'd1) begin
            test_enable <= 1'b1;
          end
          if (quiet_count == 3'd2) begin
            phase <= MARCH;
          end
        end
        MARCH: begin
          quiet_count <= '0;
          if (last_op) begin
            phase <= TAIL;
          end
        end
        TAIL: begin
          if (quiet_count == 3'd1) begin
            test_enable <= 1'b0;
          end
          if (quiet_count == 3'd4) begin
            phase <= FINISHED;
            run <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          quiet_count <= '0;
        end
      endcase
    end
  end

  // The result is taken with done, after the last compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (!done && flags != '0) begin
      fail <= 1'b1;
    end
  end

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

  // clock the position and the command only while a test runs
  divrx_clock_gate u_run_gate (
      .clk    (clk),
      .enable (run | in_reset),
      .scan_en(scan_en),
      .gclk   (clk_run)
  );

  // position in the test: pass, March element, operation of the word, word
  assign march = pass != MASK_PASS;
  assign word_end = march ? step[0] == (element != 3'd0 && element != LAST_ELEMENT) : step == LAST_MASK_STEP;
  assign element_end = word_end && word == LAST_WORD;
  assign pass_end = element_end && (!march || element == LAST_ELEMENT);
  assign last_op = pass_end && !march;

  always_ff @(posedge clk_run or negedge rst_n) begin
    if (!rst_n) begin
      pass <= '0;
      element <= '0;
      step <= '0;
      word <= '0;
    end else if (phase == MARCH) begin
      if (!word_end) begin
        step <= step + 3'd1;
      end else begin
        step <= '0;
        word <= word + 8'd1;
        if (pass_end) begin
          pass <= pass + 3'd1;
          element <= '0;
        end else if (element_end) begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // March C-: w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; r0. Passes 0
  // and 2 take a solid background, 1 and 3 a checkerboard. Passes 2 and 3
  // write through port B, and read through port B where the function does.
  assign op_addr = element == 3'd3 || element == 3'd4 ? ~word : word;
  assign mask_step = READ_B || step < 3'd3 ? step : step + 3'd1;

  always_comb begin
    value = 1'b0;
    op_write = 1'b1;
    op_port = 1'b1;
    op_data = 2'b00;
    op_mask = 2'b11;
    if (march) begin
      case (element)
        3'd1, 3'd3: value = step[0];
        3'd2, 3'd4: value = !step[0];
        default: value = 1'b0;
      endcase
      op_write = element == 3'd0 || (element != LAST_ELEMENT && step[0]);
      op_port = pass[1] && (op_write || READ_B);
      // A code gives the odd bits, then the even bits, of its word.
      op_data = pass[0] ? {op_addr[0] ^ value, !(op_addr[0] ^ value)} : {2{value}};
    end else begin
      // Mask pass: write 0, write 1 under the odd bits, read, write 0 under
      // the even bits, read. Without port B reads, steps 3 and 6 are left out.
      case (mask_step)
        3'd1: begin
          op_data = 2'b11;
          op_mask = 2'b10;
        end
        3'd2, 3'd5: begin
          op_write = 1'b0;
          op_port = 1'b0;
          op_data = 2'b10;
        end
        3'd3, 3'd6: begin
          op_write = 1'b0;
          op_data = 2'b10;
        end
        3'd4: begin
          op_mask = 2'b01;
        end
        default: begin
        end
      endcase
    end
  end

  // register the command
  always_ff @(posedge clk_run or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      write <= 1'b0;
      port <= 1'b0;
      addr <= '0;
      data <= '0;
      mask <= '0;
    end else begin
      valid <= phase == MARCH;
      write <= op_write;
      port <= op_port;
      addr <= op_addr;
      data <= op_data;
      mask <= op_mask;
    end
  end

  assign command = {hold, run, test_enable, valid, write, port, addr, data, mask};

endmodule
