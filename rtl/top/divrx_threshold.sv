// Clip threshold
module divrx_threshold (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic [22:0] energy_scaled,
    input  logic [7:0]  clip_factor,
    input  logic        clear,
    output logic        valid,
    output logic [11:0] clip_level
);

  // The read-out compares |v| with the integer square root of T, which
  // erases exactly the values with v * v > T. A T of 2^22 or more erases
  // nothing, since |v| is at most 2048.
  localparam logic [4:0] MULTIPLY_LAST = 5'd7;
  localparam logic [4:0] ROOT_LAST = 5'd10;

  logic        multiply;
  logic        rooting;
  logic [4:0]  step;
  logic [22:0] scaled;
  logic [7:0]  factor;
  logic [28:0] work;
  logic [12:0] remainder;
  logic [10:0] root;
  logic        saturated;
  logic [29:0] partial;
  logic [14:0] trial_rem;
  logic [14:0] trial;
  logic        root_bit;
  logic        clk_work;

  // T = K * (E >> 11), one bit of K per cycle
  assign partial = {work[28:0], 1'b0} + (factor[7] ? 30'(scaled) : 30'd0);

  // square root of T, two bits of T per cycle
  assign trial_rem = {remainder, work[21:20]};
  assign trial = {2'd0, root, 2'b01};
  assign root_bit = trial_rem >= trial;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply <= 1'b0;
      rooting <= 1'b0;
      valid <= 1'b0;
    end else if (clear) begin
      multiply <= 1'b0;
      rooting <= 1'b0;
      valid <= 1'b0;
    end else if (start) begin
      multiply <= 1'b1;
      valid <= 1'b0;
    end else if (multiply) begin
      multiply <= step != MULTIPLY_LAST;
      rooting <= step == MULTIPLY_LAST;
    end else if (rooting) begin
      rooting <= step != ROOT_LAST;
      valid <= step == ROOT_LAST;
    end
  end

  // clock the operands and the result only while they change
  divrx_clock_gate u_work_gate (
      .clk    (core_clk),
      .enable (start | multiply | rooting),
      .scan_en(scan_en),
      .gclk   (clk_work)
  );

  always_ff @(posedge clk_work) begin
    if (start) begin
      scaled <= energy_scaled;
      factor <= clip_factor;
      work <= '0;
      step <= '0;
    end else if (multiply) begin
      work <= partial[28:0];
      factor <= {factor[6:0], 1'b0};
      step <= step == MULTIPLY_LAST ? 5'd0 : step + 5'd1;
      remainder <= '0;
      root <= '0;
      saturated <= partial[29:22] != '0;
    end else if (rooting) begin
      work <= {work[26:0], 2'd0};
      step <= step + 5'd1;
      remainder <= root_bit ? 13'(trial_rem - trial) : trial_rem[12:0];
      root <= {root[9:0], root_bit};
    end
  end

  assign clip_level = saturated ? 12'd2048 : {1'b0, root};

endmodule
