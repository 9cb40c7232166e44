// Shadow and active configuration
module divrx_comb_config #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cfg_valid,
    input  logic [2:0]  cfg_addr,
    input  logic [31:0] cfg_data,
    input  logic        first,
    input  logic [LANES-1:0][4:0] weight_index,
    output logic [LANES-1:0][3:0] weight,
    output logic [1:0]  pattern,
    output logic [2:0]  position,
    output logic        parity
);

  logic [3:0]        shadow_weight_clk;
  logic              shadow_control_clk;
  logic              active_clk;
  logic [3:0][31:0]  shadow_weights;
  logic [5:0]        shadow_control;
  logic [3:0][31:0]  active_weights;
  logic [1:0]        active_pattern;
  logic              active_parity;

  // load one shadow register per address
  for (genvar a = 0; a < 4; a++) begin : g_shadow_weight
    divrx_clock_gate u_gate (
        .clk    (clk),
        .enable (cfg_valid && cfg_addr == 3'(a) || !rst_n),
        .scan_en(scan_en),
        .gclk   (shadow_weight_clk[a])
    );

    always_ff @(posedge shadow_weight_clk[a] or negedge rst_n) begin
      if (!rst_n) begin
        shadow_weights[a] <= {8{4'd8}};
      end else begin
        shadow_weights[a] <= cfg_data;
      end
    end
  end

  divrx_clock_gate u_shadow_control_gate (
      .clk    (clk),
      .enable (cfg_valid && cfg_addr == 3'd4 || !rst_n),
      .scan_en(scan_en),
      .gclk   (shadow_control_clk)
  );

  always_ff @(posedge shadow_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_control <= '0;
    end else begin
      shadow_control <= cfg_data[5:0];
    end
  end

  // load the active registers as the first beat leaves
  divrx_clock_gate u_active_gate (
      .clk    (clk),
      .enable (first || !rst_n),
      .scan_en(scan_en),
      .gclk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_weights <= {32{4'd8}};
      active_pattern <= '0;
      active_parity <= 1'b0;
    end else begin
      active_weights <= shadow_weights;
      active_pattern <= shadow_control[1:0];
      active_parity <= shadow_control[5];
    end
  end

  // Take the first beat's weights and control from the shadow registers,
  // because the active ones load only as that beat leaves. Every lane of the
  // first beat is in path 0, subband 0, and only that beat reads the position.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign weight[l] = first ? shadow_weights[0][3:0] : active_weights[weight_index[l][4:3]][4*weight_index[l][2:0] +: 4];
  end

  assign pattern = first ? shadow_control[1:0] : active_pattern;
  assign parity = first ? shadow_control[5] : active_parity;
  assign position = shadow_control[4:2];

endmodule
