// Subband weighting
module divrx_comb_weight #(
    parameter int LANES = 2
) (
    input  logic                   clk,
    input  logic                   scan_en,
    input  logic                   load,
    input  logic [LANES*12-1:0]    data,
    input  logic [LANES-1:0][3:0]  weight,
    output logic [LANES-1:0][12:0] value
);

  logic clk_load;

  // scale each lane of a beat by its subband weight
  divrx_clock_gate u_gate (
      .clk    (clk),
      .enable (load),
      .scan_en(scan_en),
      .gclk   (clk_load)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [16:0] product;

    assign product = $signed(data[12*l +: 12]) * $signed({1'b0, weight[l]});

    always_ff @(posedge clk_load) begin
      value[l] <= 13'(product >>> 3);
    end
  end

endmodule
