// Symbol buffer write side
module divrx_buffer_write (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         beat_valid,
    input  logic [8:0]   beat_index,
    input  logic [47:0]  beat_data,
    input  logic         read_start,
    input  logic         word_read,
    input  logic         read_end,
    output logic [8:0]   read_limit,
    output logic         wr_en,
    output logic [7:0]   wr_addr,
    output logic [127:0] wr_data
);

  logic [47:0] gather;

  // hold the low values of a word
  always_ff @(posedge core_clk) begin
    if (beat_valid && !beat_index[0]) begin
      gather <= beat_data;
    end
  end

  // write the word with its high values
  assign wr_en = beat_valid & beat_index[0];
  assign wr_addr = beat_index[8:1];

  for (genvar j = 0; j < 4; j++) begin : g_word
    assign wr_data[32*j+:32] = {4'd0, beat_data[12*j+:12], 4'd0, gather[12*j+:12]};
  end

  // count the words of the previous symbol already read
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_limit <= 9'd256;
    end else if (read_start) begin
      read_limit <= '0;
    end else if (read_end) begin
      read_limit <= 9'd256;
    end else if (word_read) begin
      read_limit <= read_limit + 9'd1;
    end
  end

endmodule
