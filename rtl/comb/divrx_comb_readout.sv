// Partial-sum read-out and clear
module divrx_comb_readout (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            in_reset,
    input  logic            read,
    input  logic            first,
    input  logic            parity,
    input  logic [3:0][31:0] bank_data,
    output logic [3:0]      readout_en,
    output logic [7:0]      readout_word,
    output logic [3:0]      readout_used,
    output logic            psum_valid,
    output logic [31:0]     psum_data
);

  logic [8:0] read_count;
  logic       issued_valid;
  logic [1:0] issued_bank;
  logic       captured_valid;
  logic [1:0] captured_bank;
  logic       clk_count;
  logic       clk_output;

  // form the address of read i
  assign readout_word = {parity, read_count[8:3], read_count[0]};

  for (genvar k = 0; k < 4; k++) begin : g_bank
    assign readout_en[k] = read && read_count[2:1] == 2'(k);
    assign readout_used[k] = captured_valid && captured_bank == 2'(k);
  end

  // count reads from the symbol start
  divrx_clock_gate u_count_gate (
      .clk    (clk),
      .enable (first | read | in_reset),
      .scan_en(scan_en),
      .gclk   (clk_count)
  );

  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
    end else if (first) begin
      read_count <= '0;
    end else if (read) begin
      read_count <= read_count + 1'b1;
    end
  end

  // follow each read to the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      issued_valid <= read;
      captured_valid <= issued_valid;
    end
  end

  // Clock the output register with each word and the edge after the last,
  // which clears it.
  divrx_clock_gate u_output_gate (
      .clk    (clk),
      .enable (captured_valid | psum_valid | in_reset),
      .scan_en(scan_en),
      .gclk   (clk_output)
  );

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      psum_valid <= 1'b0;
      psum_data <= '0;
    end else begin
      psum_valid <= captured_valid;
      psum_data <= captured_valid ? bank_data[captured_bank] : '0;
    end
  end

  always_ff @(posedge clk) begin
    issued_bank <= read_count[2:1];
    captured_bank <= issued_bank;
  end

endmodule
