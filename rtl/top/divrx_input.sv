// Input stage
module divrx_input (
    input  logic          core_clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          test_hold,
    input  logic          eq_valid,
    output logic          eq_ready,
    input  logic [47:0]   eq_data,
    input  logic          eq_cfg,
    input  logic          eq_last,
    input  logic [8:0]    read_limit,
    input  logic          buffer_busy,
    output logic          beat_valid,
    output logic [8:0]    beat_index,
    output logic [47:0]   beat_data,
    output logic          pend_valid,
    output logic          pend_wrong,
    output logic          pend_mark,
    output logic [1:0]    pend_pattern,
    output logic [2:0]    pend_shift,
    output logic [7:0]    pend_clip,
    output logic [127:0]  pend_weights,
    input  logic          pend_take,
    output logic          energy_done,
    output logic [22:0]   energy_scaled
);

  localparam logic [8:0] LAST_INDEX = 9'd511;

  localparam logic [7:0] ADDR_CLIP = 8'h01;
  localparam logic [7:0] ADDR_PATTERN = 8'h02;
  localparam logic [7:0] ADDR_SHIFT = 8'h03;
  localparam logic [7:0] ADDR_MARK = 8'h04;
  localparam logic [7:0] ADDR_WEIGHTS = 8'h10;

  logic                accept;
  logic                data_accept;
  logic [8:0]          next_index;
  logic [8:0]          next_index_d;
  logic                discard;
  logic                discard_d;
  logic                next_at_last;
  logic [8:0]          index_more;
  logic [8:0]          index_last;
  logic                discard_more;

  logic                in_valid;
  logic                in_cfg;
  logic                in_last;
  logic                in_discard;
  logic [8:0]          in_index;
  logic [47:0]         in_data;
  logic                clk_in;
  logic                in_reset;

  logic                data_beat;
  logic                in_at_last;
  logic                symbol_end;
  logic                wrong_length;
  logic                cfg_beat;
  logic [7:0]          cfg_addr;

  logic [7:0]          next_clip;
  logic [1:0]          next_pattern;
  logic [2:0]          next_shift;
  logic                next_mark;
  logic [3:0][31:0]    next_weights;
  logic                clk_config;

  logic                end_waiting;
  logic                end_waiting_d;
  logic                pend_load;
  logic                pend_clk;
  logic                pend_busy;
  logic                end_pending;
  logic [8:0]          write_limit;
  logic                free_idle;
  logic                free_last;
  logic                free_more;
  logic                ready_hold;

  logic [3:0][22:0]    square;
  logic                square_valid;
  logic                square_first;
  logic                square_end;
  logic                square_wrong;
  logic [24:0]         square_sum;
  logic                sum_valid;
  logic                sum_first;
  logic                sum_end;
  logic                sum_wrong;
  logic [33:0]         energy;
  logic                clk_square;
  logic                clk_sum;
  logic                clk_energy;

  // Track the beat position as beats are accepted. The equalizer's inputs
  // arrive late in the cycle, so the outcomes of an accepted beat are
  // formed from registers alone and the inputs only select among them.
  assign accept = eq_valid & eq_ready;
  assign data_accept = accept & ~eq_cfg;
  assign next_at_last = next_index == LAST_INDEX;
  assign index_more = (discard | ~next_at_last) ? next_index + {8'd0, ~discard} : 9'd0;
  assign index_last = discard ? next_index : 9'd0;
  assign discard_more = discard | next_at_last;
  assign next_index_d = data_accept ? (eq_last ? index_last : index_more) : next_index;
  assign discard_d = data_accept ? (~eq_last & discard_more) : discard;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
      discard <= 1'b0;
    end else begin
      next_index <= next_index_d;
      discard <= discard_d;
    end
  end

  // input register
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  divrx_clock_gate u_in_gate (
      .clk    (core_clk),
      .enable (accept),
      .scan_en(scan_en),
      .gclk   (clk_in)
  );

  always_ff @(posedge clk_in) begin
    in_cfg <= eq_cfg;
    in_last <= eq_last;
    in_discard <= discard;
    in_index <= next_index;
    in_data <= eq_data;
  end

  // classify the registered beat
  assign data_beat = in_valid & ~in_cfg & ~in_discard;
  assign in_at_last = in_index == LAST_INDEX;
  assign symbol_end = data_beat & (in_last | in_at_last);
  assign wrong_length = ~(in_last & in_at_last);
  assign cfg_beat = in_valid & in_cfg;
  assign cfg_addr = in_data[47:40];

  assign beat_valid = data_beat;
  assign beat_index = in_index;
  assign beat_data = in_data;

  // Hold the gates of registers with a reset open from the reset's
  // assertion to the first edge after its release, so that a simulation
  // that starts in reset sets those registers.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // merge configuration packets
  divrx_clock_gate u_config_gate (
      .clk    (core_clk),
      .enable (cfg_beat | in_reset),
      .scan_en(scan_en),
      .gclk   (clk_config)
  );

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      next_clip <= '0;
      next_pattern <= '0;
      next_shift <= 3'd4;
    end else if (cfg_beat) begin
      if (cfg_addr == ADDR_CLIP) begin
        next_clip <= in_data[7:0];
      end
      if (cfg_addr == ADDR_PATTERN) begin
        next_pattern <= in_data[1:0];
      end
      if (cfg_addr == ADDR_SHIFT) begin
        next_shift <= in_data[2:0];
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_mark <= 1'b0;
    end else if (cfg_beat && cfg_addr == ADDR_MARK) begin
      next_mark <= 1'b1;
    end else if (pend_load) begin
      next_mark <= 1'b0;
    end
  end

  // one gate for each weight beat, with its load condition kept inside
  for (genvar a = 0; a < 4; a++) begin : g_weights
    localparam logic [7:0] ADDR = ADDR_WEIGHTS + 8'(a);

    logic [31:0] weights;
    logic        clk_weights;

    divrx_clock_gate u_weights_gate (
        .clk    (core_clk),
        .enable ((cfg_beat && cfg_addr == ADDR) || in_reset),
        .scan_en(scan_en),
        .gclk   (clk_weights)
    );

    always_ff @(posedge clk_weights or negedge rst_n) begin
      if (!rst_n) begin
        weights <= {8{4'd8}};
      end else if (cfg_beat && cfg_addr == ADDR) begin
        weights <= in_data[31:0];
      end
    end

    assign next_weights[a] = weights;
  end

  // An end that finds the pending slot taken can only be a one-beat symbol
  // after a full one, because the full symbol's last writes needed the slot
  // empty. It waits here with eq_ready low, so it is always wrong length.
  assign pend_busy = pend_valid & ~pend_take;
  assign pend_load = (symbol_end | end_waiting) & ~pend_busy;
  assign end_waiting_d = (symbol_end | end_waiting) & pend_busy;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_waiting <= 1'b0;
      pend_valid <= 1'b0;
    end else begin
      end_waiting <= end_waiting_d;
      pend_valid <= pend_load | pend_busy;
    end
  end

  // snapshot the symbol's configuration when it ends
  divrx_clock_gate u_pend_gate (
      .clk    (core_clk),
      .enable (pend_load),
      .scan_en(scan_en),
      .gclk   (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_wrong <= end_waiting | wrong_length;
    pend_mark <= next_mark;
    pend_pattern <= next_pattern;
    pend_shift <= next_shift;
    pend_clip <= next_clip;
    pend_weights <= next_weights;
  end

  // Hold off a beat that would write a word still to be read, and an end
  // while the pending slot is taken. Each outcome of this cycle's inputs
  // gets its own term, as for the beat position above.
  assign end_pending = pend_valid | symbol_end | end_waiting;
  assign write_limit = end_pending ? 9'd0 : read_limit;
  assign free_idle = discard | ~next_index[0] | ({1'b0, next_index[8:1]} < write_limit);
  assign free_last = discard ? (~next_index[0] | ({1'b0, next_index[8:1]} < write_limit)) : ~end_pending;
  assign free_more = discard | (next_at_last ? ~end_pending : (next_index[0] | ({1'b0, index_more[8:1]} < write_limit)));
  assign ready_hold = end_waiting_d | buffer_busy | test_hold;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_ready <= 1'b0;
    end else begin
      eq_ready <= ~ready_hold & (data_accept ? (eq_last ? free_last : free_more) : free_idle);
    end
  end

  // symbol energy, four squares per beat
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      sum_valid <= 1'b0;
      energy_done <= 1'b0;
    end else begin
      square_valid <= data_beat;
      sum_valid <= square_valid;
      energy_done <= sum_valid & sum_end & ~sum_wrong;
    end
  end

  // Square the magnitude with each cross product added once, one place
  // up, beside the diagonal bits. This takes about half the partial
  // products of a general multiplier.
  divrx_clock_gate u_square_gate (
      .clk    (core_clk),
      .enable (data_beat),
      .scan_en(scan_en),
      .gclk   (clk_square)
  );

  for (genvar j = 0; j < 4; j++) begin : g_square
    logic signed [11:0] value;
    logic [11:0]        magnitude;
    logic [22:0]        product;

    assign value = in_data[12*j+:12];
    assign magnitude = value[11] ? 12'(-value) : value;

    always_comb begin
      product = '0;
      for (int i = 0; i < 12; i++) begin
        product[2*i] = magnitude[i];
      end
      for (int i = 0; i < 11; i++) begin
        product = product + ((magnitude[i] ? 23'(magnitude >> (i + 1)) : 23'd0) << (2 * i + 2));
      end
    end

    always_ff @(posedge clk_square) begin
      square[j] <= product;
    end
  end

  always_ff @(posedge clk_square) begin
    square_first <= in_index == '0;
    square_end <= symbol_end;
    square_wrong <= wrong_length;
  end

  // add the squares of the beat
  divrx_clock_gate u_sum_gate (
      .clk    (core_clk),
      .enable (square_valid),
      .scan_en(scan_en),
      .gclk   (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    square_sum <= 25'(square[0]) + 25'(square[1]) + 25'(square[2]) + 25'(square[3]);
    sum_first <= square_first;
    sum_end <= square_end;
    sum_wrong <= square_wrong;
  end

  // accumulate the symbol, with the load condition kept inside the gate
  divrx_clock_gate u_energy_gate (
      .clk    (core_clk),
      .enable (sum_valid),
      .scan_en(scan_en),
      .gclk   (clk_energy)
  );

  always_ff @(posedge clk_energy) begin
    if (sum_valid) begin
      energy <= (sum_first ? 34'd0 : energy) + 34'(square_sum);
    end
  end

  assign energy_scaled = energy[33:11];

  // assertions
  property end_waits_wrong;
    @(posedge core_clk) disable iff (!rst_n)
    symbol_end && pend_busy |-> wrong_length && in_index == '0;
  endproperty

  assert property (end_waits_wrong);

endmodule
