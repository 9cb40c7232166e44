// LLR FIFO
module divrx_llr_fifo (
    input  logic        core_clk,
    input  logic        fec_clk,
    input  logic        scan_en,
    input  logic        write_clear,
    input  logic        read_rst_n,
    input  logic        read_clear,
    input  logic [4:0]  field_enable,
    input  logic        field_next_word,
    input  logic [29:0] field_data,
    input  logic [1:0]  flag_data,
    input  logic        word_done,
    output logic [5:0]  wr_ptr,
    output logic [5:0]  rd_ptr_core,
    output logic        llr_valid,
    input  logic        llr_ready,
    output logic [31:0] llr_data
);

  logic [31:0][31:0] storage;
  logic [5:0]        wr_next;
  logic [5:0]        wr_gray;
  logic [5:0]        wr_gray_fec;
  logic [4:0]        next_word;
  logic [5:0]        rd_ptr;
  logic [5:0]        rd_gray;
  logic [5:0]        rd_gray_core;
  logic              take;
  logic              load;
  logic [5:0]        rd_next;
  logic [5:0]        rd_next_gray;

  // storage, one clock gate per field of a word
  assign next_word = wr_ptr[4:0] + 5'd1;

  for (genvar w = 0; w < 32; w++) begin : g_word
    for (genvar k = 0; k < 5; k++) begin : g_field
      logic [4:0] word;
      logic       field_clk;

      if (k == 0) begin : g_first
        logic [7:0] value;

        assign word = field_next_word ? next_word : wr_ptr[4:0];

        always_ff @(posedge field_clk) begin
          value <= {flag_data, field_data[5:0]};
        end

        assign storage[w][31:30] = value[7:6];
        assign storage[w][5:0] = value[5:0];
      end else begin : g_other
        logic [5:0] value;

        assign word = wr_ptr[4:0];

        always_ff @(posedge field_clk) begin
          value <= field_data[6*k+:6];
        end

        assign storage[w][6*k+:6] = value;
      end

      divrx_clock_gate u_gate (
          .clk    (core_clk),
          .enable (field_enable[k] && word == 5'(w)),
          .scan_en(scan_en),
          .gclk   (field_clk)
      );
    end
  end

  // The pointers have no reset. A reset of one domain alone must hold them,
  // and the clear handshake clears both.

  // write pointer
  assign wr_next = wr_ptr + 6'd1;

  always_ff @(posedge core_clk) begin
    if (write_clear) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (word_done) begin
      wr_ptr <= wr_next;
      wr_gray <= wr_next ^ (wr_next >> 1);
    end
  end

  divrx_sync2 #(
      .WIDTH(6)
  ) u_wr_sync (
      .clk(fec_clk),
      .d  (wr_gray),
      .q  (wr_gray_fec)
  );

  // read pointer, seen from the core side in binary
  divrx_sync2 #(
      .WIDTH(6)
  ) u_rd_sync (
      .clk(core_clk),
      .d  (rd_gray),
      .q  (rd_gray_core)
  );

  for (genvar i = 0; i < 6; i++) begin : g_rd_binary
    assign rd_ptr_core[i] = ^rd_gray_core[5:i];
  end

  // read side, the output register holds while the word waits
  assign take = llr_valid & llr_ready;
  assign load = ~llr_valid | llr_ready;
  assign rd_next = take ? rd_ptr + 6'd1 : rd_ptr;
  assign rd_next_gray = rd_next ^ (rd_next >> 1);

  always_ff @(posedge fec_clk) begin
    if (read_clear) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else begin
      rd_ptr <= rd_next;
      rd_gray <= rd_next_gray;
    end
  end

  // Clear the valid flag with the read pointer. In test_mode the clear starts
  // two edges before the reset copy and the write pointer's synchronizer
  // catch up, and the old write pointer would otherwise mark word 0 valid.
  always_ff @(posedge fec_clk) begin
    if (!read_rst_n || read_clear) begin
      llr_valid <= 1'b0;
    end else if (load) begin
      llr_valid <= rd_next_gray != wr_gray_fec;
    end
  end

  always_ff @(posedge fec_clk) begin
    if (load) begin
      llr_data <= storage[rd_next[4:0]];
    end
  end

  // assertions
  property data_held;
    @(posedge fec_clk) disable iff (read_rst_n !== 1'b1 || read_clear !== 1'b0)
    llr_valid && !llr_ready |=> $stable(llr_data) && llr_valid;
  endproperty

  assert property (data_held);

endmodule
