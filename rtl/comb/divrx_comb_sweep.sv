// Bank zero sweep after reset
module divrx_comb_sweep (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       in_reset,
    input  logic       beat_valid,
    output logic       sweep_en,
    output logic [7:0] sweep_word
);

  logic clk_sweep;

  // step through every word once after reset
  divrx_clock_gate u_gate (
      .clk    (clk),
      .enable (sweep_en | in_reset),
      .scan_en(scan_en),
      .gclk   (clk_sweep)
  );

  always_ff @(posedge clk_sweep or negedge rst_n) begin
    if (!rst_n) begin
      sweep_en <= 1'b1;
      sweep_word <= '0;
    end else if (sweep_en) begin
      sweep_word <= sweep_word + 1'b1;
      if (sweep_word == 8'd255) begin
        sweep_en <= 1'b0;
      end
    end
  end

  // assertions
  assert property (@(posedge clk) disable iff (!rst_n) !(sweep_en && beat_valid))
  else $error("sym_valid during the zero sweep of the sum banks");

endmodule
