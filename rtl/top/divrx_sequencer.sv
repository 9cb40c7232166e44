// Symbol and group sequencer
module divrx_sequencer #(
    parameter int LANES = 3
) (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_hold,
    input  logic         pend_valid,
    input  logic         pend_wrong,
    input  logic         pend_mark,
    input  logic [1:0]   pend_pattern,
    input  logic [2:0]   pend_shift,
    input  logic [7:0]   pend_clip,
    input  logic [127:0] pend_weights,
    output logic         pend_take,
    input  logic         threshold_valid,
    input  logic [11:0]  threshold_level,
    output logic         read_start,
    output logic         word_read,
    output logic         read_end,
    output logic         buffer_busy,
    output logic         rd_en,
    output logic [7:0]   rd_addr,
    output logic         rd_high,
    output logic         rd_b_en,
    output logic [7:0]   rd_b_addr,
    output logic         rd_short,
    output logic         rd_first,
    output logic [11:0]  clip_level,
    output logic         clip_on,
    output logic         erase_all,
    output logic         clip_loaded,
    output logic         cfg_valid,
    output logic [2:0]   cfg_addr,
    output logic [31:0]  cfg_data,
    input  logic         room,
    output logic         psum_issue,
    output logic         psum_rd,
    output logic         readout_start,
    output logic         readout_incomplete,
    output logic [2:0]   readout_shift
);

  typedef enum logic [2:0] {
    IDLE,
    CONFIG,
    WAIT,
    ACCUM,
    FLUSH,
    READOUT
  } state_t;

  localparam int PATH_BEATS = (256 + LANES - 1) / LANES;
  localparam int BEAT_BITS = $clog2(2 * PATH_BEATS);
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(2 * PATH_BEATS - 1);
  localparam logic [2:0] LAST_CFG = 3'd4;
  localparam logic [3:0] FLUSH_CYCLES = 4'd8;
  localparam logic [8:0] LAST_READ = 9'd511;
  localparam logic [8:0] WARM_CYCLES = 9'd511;

  state_t               state;
  logic                 aligned;
  logic                 group_open;
  logic [1:0]           pattern;
  logic [2:0]           position;
  logic                 parity;
  logic                 complete;
  logic                 early;
  logic [2:0]           cfg_count;
  logic [BEAT_BITS-1:0] beat;
  logic [3:0]           gap;
  logic [8:0]           issued;
  logic [8:0]           warm_count;
  logic                 warm;
  logic [2:0]           shift;

  logic                 discard_now;
  logic                 accept_now;
  logic                 new_group;
  logic [1:0]           pattern_d;
  logic [2:0]           position_d;
  logic [2:0]           group_last;
  logic                 start_read;
  logic                 last_beat;
  logic                 flush_done;
  logic [31:0]          cfg_word;
  logic                 clk_settings;
  logic                 clk_cfg;
  logic                 clk_read;
  logic                 in_reset;

  // take or drop the pending symbol
  assign discard_now = state == IDLE && pend_valid && !aligned && !pend_mark;
  assign accept_now = state == IDLE && pend_valid && (aligned || pend_mark);
  assign start_read = state == WAIT && (pend_wrong || threshold_valid) && warm;
  assign pend_take = discard_now | start_read;
  assign read_start = start_read;

  // place the symbol in its group
  assign new_group = pend_mark | ~group_open;
  assign pattern_d = new_group ? pend_pattern : pattern;
  assign position_d = new_group ? 3'd0 : position + 3'd1;
  assign group_last = {pattern_d == 2'd3, pattern_d[1], pattern_d != 2'd0};

  assign last_beat = state == ACCUM && beat == LAST_BEAT;
  assign flush_done = state == FLUSH && gap == FLUSH_CYCLES;
  assign psum_issue = state == READOUT && room && !test_hold;
  assign readout_start = flush_done;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      aligned <= 1'b0;
      group_open <= 1'b0;
      pattern <= '0;
      position <= '0;
      parity <= 1'b0;
      complete <= 1'b0;
      early <= 1'b0;
      cfg_count <= '0;
      beat <= '0;
      issued <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept_now) begin
            state <= CONFIG;
            aligned <= 1'b1;
            group_open <= 1'b1;
            early <= pend_mark & group_open;
            pattern <= pattern_d;
            position <= position_d;
            parity <= parity ^ new_group;
            complete <= position_d == group_last;
            cfg_count <= '0;
          end
        end
        CONFIG: begin
          cfg_count <= cfg_count + 3'd1;
          if (cfg_count == LAST_CFG) begin
            state <= early ? FLUSH : WAIT;
          end
        end
        WAIT: begin
          if (start_read) begin
            state <= ACCUM;
            beat <= '0;
          end
        end
        ACCUM: begin
          beat <= beat + 1'b1;
          if (last_beat) begin
            state <= complete ? FLUSH : IDLE;
            group_open <= ~complete;
          end
        end
        FLUSH: begin
          if (flush_done) begin
            state <= READOUT;
            issued <= '0;
          end
        end
        READOUT: begin
          if (psum_issue) begin
            issued <= issued + 9'd1;
            if (issued == LAST_READ) begin
              state <= early ? WAIT : IDLE;
              early <= 1'b0;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // no symbol reaches the partitions before their bank sweep ends
  assign warm = warm_count == WARM_CYCLES;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      warm_count <= '0;
    end else if (!warm) begin
      warm_count <= warm_count + 9'd1;
    end
  end

  // cycles since the last buffer read
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= FLUSH_CYCLES;
    end else if (rd_en) begin
      gap <= '0;
    end else if (gap != FLUSH_CYCLES) begin
      gap <= gap + 4'd1;
    end
  end

  // Settings of the symbol being read. The load condition stays inside the
  // gate, so that they also hold while scan_en opens the gate.
  divrx_clock_gate u_settings_gate (
      .clk    (core_clk),
      .enable (start_read),
      .scan_en(scan_en),
      .gclk   (clk_settings)
  );

  always_ff @(posedge clk_settings) begin
    if (start_read) begin
      clip_level <= threshold_level;
      clip_on <= pend_clip != '0;
      erase_all <= pend_wrong;
      shift <= pend_shift;
    end
  end

  // settings of the group being read out, taken at readout_start
  assign readout_incomplete = early;
  assign readout_shift = shift;

  // partition configuration writes
  always_comb begin
    if (cfg_count == LAST_CFG) begin
      cfg_word = {26'd0, parity, position, pattern};
    end else begin
      cfg_word = pend_weights[32*cfg_count[1:0]+:32];
    end
  end

  // registered outputs
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_loaded <= 1'b0;
      cfg_valid <= 1'b0;
      rd_en <= 1'b0;
      psum_rd <= 1'b0;
    end else begin
      clip_loaded <= start_read;
      cfg_valid <= state == CONFIG;
      rd_en <= state == ACCUM;
      psum_rd <= psum_issue;
    end
  end

  divrx_clock_gate u_cfg_gate (
      .clk    (core_clk),
      .enable (state == CONFIG),
      .scan_en(scan_en),
      .gclk   (clk_cfg)
  );

  always_ff @(posedge clk_cfg) begin
    cfg_addr <= cfg_count;
    cfg_data <= cfg_word;
  end

  // Hold the read gate open from the reset's assertion to the first edge
  // after its release, so that the path counters clear in a simulation
  // that starts in reset.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // Clock the read address and its flags through accumulation and the edge
  // after it, which returns them to their idle values, and in reset, which
  // clears the path counters.
  divrx_clock_gate u_read_gate (
      .clk    (core_clk),
      .enable (state == ACCUM || rd_en || in_reset),
      .scan_en(scan_en),
      .gclk   (clk_read)
  );

  always_ff @(posedge clk_read) begin
    rd_first <= beat == '0;
  end

  if (LANES == 3) begin : g_three_lanes
    logic [6:0] path_beat;
    logic [6:0] path_word;
    logic       path;
    logic       path_end;

    // Read values 3c to 3c + 2 of the path on both ports, port A the word
    // of value 3c, port B the next one. Groups of three stay inside a path,
    // so the last beat of each path holds value 255 alone.
    assign path_end = path_beat == 7'(PATH_BEATS - 1);

    always_ff @(posedge clk_read) begin
      if (state != ACCUM) begin
        path_beat <= '0;
        path_word <= '0;
        path <= 1'b0;
      end else if (path_end) begin
        path_beat <= '0;
        path_word <= '0;
        path <= 1'b1;
      end else begin
        path_beat <= path_beat + 7'd1;
        path_word <= path_word + (path_beat[0] ? 7'd2 : 7'd1);
      end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_b_en <= 1'b0;
      end else begin
        rd_b_en <= state == ACCUM && !path_end;
      end
    end

    always_ff @(posedge clk_read) begin
      rd_addr <= {path, path_word};
      rd_b_addr <= {path, path_word + 7'd1};
      rd_high <= path_beat[0];
      rd_short <= path_end;
    end

    // Port B reads through accumulation, so the input takes no beat that
    // would write in that window.
    assign buffer_busy = start_read | (state == ACCUM & ~last_beat);
    assign word_read = 1'b0;
    assign read_end = last_beat;
  end else begin : g_one_port
    assign rd_b_en = 1'b0;
    assign rd_b_addr = '0;
    assign rd_short = 1'b0;
    assign buffer_busy = 1'b0;
    assign read_end = 1'b0;

    if (LANES == 2) begin : g_two_lanes
      always_ff @(posedge clk_read) begin
        rd_addr <= beat[BEAT_BITS-1-:8];
      end

      assign rd_high = 1'b0;
      assign word_read = rd_en;
    end else begin : g_one_lane
      // read each word twice, low value first
      always_ff @(posedge clk_read) begin
        rd_addr <= beat[BEAT_BITS-1-:8];
        rd_high <= beat[0];
      end

      assign word_read = rd_en & rd_high;
    end
  end

endmodule
