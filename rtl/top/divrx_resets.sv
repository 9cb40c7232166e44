// Resets and FIFO pointer clear
module divrx_resets (
    input  logic core_clk,
    input  logic core_rst_n,
    input  logic fec_clk,
    input  logic fec_rst_n,
    input  logic test_mode,
    output logic core_rst_sync_n,
    output logic core_write_rst_n,
    output logic write_clear,
    output logic fec_read_rst_n,
    output logic read_clear
);

  logic both_rst_n;
  logic flag_set_n;
  logic test_clear;
  logic clear_flag;
  logic flag_meta;
  logic flag_seen;
  logic clear_req;
  logic ack_meta;
  logic ack_seen;
  logic core_hold;
  logic req_meta;
  logic req_seen;
  logic clear_ack;
  logic fec_flag_meta;
  logic fec_flag_seen;
  logic fec_hold;
  logic fec_rst_sync_n;

  // low only while both resets are asserted
  assign both_rst_n = core_rst_n | fec_rst_n;

  // In test_mode the synchronizers are bypassed, so no domain can be held in
  // reset after the release. There an overlap of the resets clears both
  // pointers itself, in each domain while both are in reset, and starts no
  // handshake: the flag is not preset and is cleared with the pointers.
  assign flag_set_n = both_rst_n | test_mode;
  assign test_clear = test_mode & ~both_rst_n;

  // clear request flag, preset by an overlap of the resets in function
  always_ff @(posedge core_clk or negedge flag_set_n) begin
    if (!flag_set_n) begin
      clear_flag <= 1'b1;
    end else if (write_clear) begin
      clear_flag <= 1'b0;
    end
  end

  // core side of the handshake
  always_ff @(posedge core_clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      flag_meta <= 1'b0;
      flag_seen <= 1'b0;
      ack_meta <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      flag_meta <= clear_flag;
      flag_seen <= flag_meta;
      ack_meta <= clear_ack;
      ack_seen <= ack_meta;
    end
  end

  always_ff @(posedge core_clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      clear_req <= 1'b0;
    end else if (clear_req) begin
      clear_req <= ~ack_seen;
    end else begin
      clear_req <= flag_seen & ~ack_seen;
    end
  end

  assign write_clear = (clear_req & ack_seen) | test_clear;

  // FEC side of the handshake
  always_ff @(posedge fec_clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      req_meta <= 1'b0;
      req_seen <= 1'b0;
      clear_ack <= 1'b0;
    end else begin
      req_meta <= clear_req;
      req_seen <= req_meta;
      clear_ack <= req_seen;
    end
  end

  assign read_clear = (req_seen & ~clear_ack) | test_clear;

  // The FEC side cannot see the request until several cycles after the
  // overlap, so it follows the flag through its own synchronizer, preset
  // with the flag, to hold its reset from the first moment.
  always_ff @(posedge fec_clk or negedge flag_set_n) begin
    if (!flag_set_n) begin
      fec_flag_meta <= 1'b1;
      fec_flag_seen <= 1'b1;
    end else begin
      fec_flag_meta <= clear_flag;
      fec_flag_seen <= fec_flag_meta;
    end
  end

  // hold each domain in reset while its side is busy
  assign core_hold = clear_flag | clear_req | ack_seen;
  assign fec_hold = fec_flag_seen | req_seen | clear_ack;

  divrx_reset_sync u_core_reset (
      .clk      (core_clk),
      .rst_in_n (core_rst_n),
      .test_mode(test_mode),
      .hold     (core_hold),
      .rst_out_n(core_rst_sync_n)
  );

  divrx_reset_sync u_fec_reset (
      .clk      (fec_clk),
      .rst_in_n (fec_rst_n),
      .test_mode(test_mode),
      .hold     (fec_hold),
      .rst_out_n(fec_rst_sync_n)
  );

  // synchronously asserted copies for the pointer control
  divrx_sync2 #(
      .WIDTH(1)
  ) u_core_write_reset (
      .clk(core_clk),
      .d  (core_rst_sync_n),
      .q  (core_write_rst_n)
  );

  divrx_sync2 #(
      .WIDTH(1)
  ) u_fec_read_reset (
      .clk(fec_clk),
      .d  (fec_rst_sync_n),
      .q  (fec_read_rst_n)
  );

endmodule
