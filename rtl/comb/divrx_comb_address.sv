// Bit-address generation
module divrx_comb_address
  import divrx_comb_pkg::*;
#(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  in_reset,
    input  logic                  beat_valid,
    input  logic                  first,
    input  logic [LANES-1:0]      erase,
    input  logic [1:0]            part_id,
    input  logic [1:0]            pattern,
    input  logic [2:0]            position,
    input  logic                  parity,
    output logic [LANES-1:0][4:0] weight_index,
    output logic [LANES-1:0]      lane_valid,
    output logic [LANES-1:0][1:0] lane_bank,
    output logic [LANES-1:0][7:0] lane_word,
    output logic [LANES-1:0]      lane_half
);

  localparam int PATH_BEATS = (256 + LANES - 1) / LANES;
  localparam int BEAT_BITS = $clog2(PATH_BEATS);

  // Bits advance by 4 * LANES * A from beat to beat. The last beat of a path
  // is short at LANES = 3, so the next slice starts SLICE_STEP * A + D + 1
  // past the last beat's first bit, which is 4 * LANES * A at 1 and 2.
  localparam int SLICE_STEP = (1024 - 4 * LANES * (PATH_BEATS - 1)) % 1024;

  logic [BEAT_BITS-1:0]  beat_count;
  logic [BEAT_BITS-1:0]  beat;
  logic                  path_count;
  logic                  path;
  logic [7:0]            value_count;
  logic [7:0]            value_base;
  logic                  slice_end;
  logic [9:0]            multiplier;
  logic [3:0]            step_shift;
  logic [9:0]            slice_start;
  logic [9:0]            next_bit;
  logic [9:0]            beat_bit;
  logic [9:0]            following_bit;
  logic [LANES-1:0][9:0] lane_bit;
  logic [LANES-1:0]      lane_present;
  logic                  clk_beat;
  logic                  clk_count;

  // Count beats and values in the path. The weight index comes from the
  // counts alone, since the first beat takes the first weight anyway.
  assign beat = first ? '0 : beat_count;
  assign path = first ? 1'b0 : path_count;
  assign value_base = first ? '0 : value_count;
  assign slice_end = beat == BEAT_BITS'(PATH_BEATS - 1);

  // find the first bit of slice 2t
  assign multiplier = pattern_multiplier(pattern);
  assign step_shift = pattern_step_shift(pattern);
  assign slice_start = multiplier * 10'(part_id) + (10'({position, 1'b0}) << step_shift) + {8'd0, position[0], 1'b0};

  assign beat_bit = first ? slice_start : next_bit;
  assign following_bit = beat_bit + (slice_end ? 10'(multiplier * 10'(SLICE_STEP)) + (10'd1 << step_shift) + 10'd1
                                               : 10'(multiplier * 10'(4 * LANES)));

  divrx_clock_gate u_count_gate (
      .clk    (clk),
      .enable (beat_valid | in_reset),
      .scan_en(scan_en),
      .gclk   (clk_count)
  );

  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      path_count <= 1'b0;
      value_count <= '0;
      next_bit <= '0;
    end else if (beat_valid) begin
      beat_count <= slice_end ? '0 : beat + 1'b1;
      path_count <= path ^ slice_end;
      value_count <= slice_end ? '0 : value_base + 8'(LANES);
      next_bit <= following_bit;
    end
  end

  // map each lane of a beat to bank, word and half
  divrx_clock_gate u_lane_gate (
      .clk    (clk),
      .enable (beat_valid),
      .scan_en(scan_en),
      .gclk   (clk_beat)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [8:0] value;

    assign value = 9'(value_count) + 9'(l);
    assign weight_index[l] = {path_count, value[7:4]};
    assign lane_present[l] = 9'(value_base) + 9'(l) < 9'd256;
    assign lane_bit[l] = beat_bit + 10'(multiplier * 10'(4 * l));

    always_ff @(posedge clk_beat) begin
      lane_bank[l] <= lane_bit[l][3:2];
      lane_word[l] <= {parity, lane_bit[l][9:4], lane_bit[l][1]};
      lane_half[l] <= lane_bit[l][0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {LANES{beat_valid}} & ~erase & lane_present;
    end
  end

endmodule
