// Read-modify-write pipeline of one bank
module divrx_comb_rmw (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_reset,
    input  logic        update_valid,
    input  logic [7:0]  update_word,
    input  logic        update_half,
    input  logic [12:0] update_value,
    input  logic        readout_en,
    input  logic [7:0]  readout_word,
    input  logic        readout_used,
    input  logic        sweep_en,
    input  logic [7:0]  sweep_word,
    output logic [31:0] bank_data,
    input  logic [17:0] bist_command,
    output logic        bist_fail
);

  logic        read_valid;
  logic [7:0]  read_word;
  logic        read_half;
  logic [12:0] read_value;

  logic        merge_valid;
  logic [7:0]  merge_word;
  logic        merge_half;
  logic [12:0] merge_value;
  logic [2:0]  merge_forward;

  logic        write_en_next;
  logic [7:0]  write_word_next;
  logic [31:0] write_data_next;
  logic [1:0]  write_halves_next;
  logic        write_en;
  logic [7:0]  write_word;
  logic [31:0] write_data;
  logic [1:0]  write_halves;

  logic        written_valid;
  logic [7:0]  written_word;
  logic [31:0] written_data;
  logic [31:0] older_data;

  logic [2:0]  match;
  logic [31:0] base;
  logic [15:0] half_in;
  logic [13:0] total;
  logic [12:0] sum;
  logic [2:0]  count;
  logic [31:0] updated;

  logic        clk_read;
  logic        clk_merge;
  logic        clk_write;
  logic        clk_written;
  logic        clk_older;

  // share port A between accumulation and read-out
  divrx_sum_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .rd_en       (update_valid || readout_en),
      .rd_addr     (update_valid ? update_word : readout_word),
      .rd_data     (bank_data),
      .rd_used     ((merge_valid && merge_forward == 3'b000) || readout_used),
      .wr_en       (write_en),
      .wr_addr     (write_word),
      .wr_data     (write_data),
      .wr_mask     ({{16{write_halves[1]}}, {16{write_halves[0]}}}),
      .bist_command(bist_command),
      .bist_fail   (bist_fail)
  );

  // register the update at the read edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= update_valid;
    end
  end

  divrx_clock_gate u_read_gate (
      .clk    (clk),
      .enable (update_valid),
      .scan_en(scan_en),
      .gclk   (clk_read)
  );

  always_ff @(posedge clk_read) begin
    read_word <= update_word;
    read_half <= update_half;
    read_value <= update_value;
  end

  // Compare with the three writes that this read can miss: the one entering
  // the write register now, the one in it, and the one written on the read edge.
  assign match[0] = write_en_next && write_word_next == read_word;
  assign match[1] = write_en && write_word == read_word;
  assign match[2] = written_valid && written_word == read_word;

  // keep the newest match
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= read_valid;
    end
  end

  divrx_clock_gate u_merge_gate (
      .clk    (clk),
      .enable (read_valid | in_reset),
      .scan_en(scan_en),
      .gclk   (clk_merge)
  );

  always_ff @(posedge clk_merge or negedge rst_n) begin
    if (!rst_n) begin
      merge_forward <= '0;
    end else begin
      merge_forward[0] <= match[0];
      merge_forward[1] <= match[1] && !match[0];
      merge_forward[2] <= match[2] && !match[1] && !match[0];
    end
  end

  always_ff @(posedge clk_merge) begin
    merge_word <= read_word;
    merge_half <= read_half;
    merge_value <= read_value;
  end

  // take the word as it stands after every earlier write
  always_comb begin
    case (merge_forward)
      3'b001: base = write_data;
      3'b010: base = written_data;
      3'b100: base = older_data;
      default: base = bank_data;
    endcase
  end

  // add the value to its half, saturating
  assign half_in = merge_half ? base[31:16] : base[15:0];
  assign total = {half_in[12], half_in[12:0]} + {merge_value[12], merge_value};
  assign sum = total[13] == total[12] ? total[12:0] : {total[13], {12{!total[13]}}};
  assign count = half_in[15:13] == 3'd7 ? 3'd7 : half_in[15:13] + 3'd1;
  assign updated = merge_half ? {count, sum, base[15:0]} : {base[31:16], count, sum};

  // write the update, else the read-out clear, else the sweep
  always_comb begin
    write_en_next = merge_valid || readout_en || sweep_en;
    write_word_next = sweep_word;
    write_data_next = '0;
    write_halves_next = 2'b11;
    if (merge_valid) begin
      write_word_next = merge_word;
      write_data_next = updated;
      write_halves_next = {merge_half, !merge_half};
    end else if (readout_en) begin
      write_word_next = readout_word;
    end
  end

  // register the write and keep the two before it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      write_en <= write_en_next;
      written_valid <= write_en;
    end
  end

  // Load the write and the two kept after it only with a write, so that the
  // port's address and data hold still between writes.
  divrx_clock_gate u_write_gate (
      .clk    (clk),
      .enable (write_en_next),
      .scan_en(scan_en),
      .gclk   (clk_write)
  );

  always_ff @(posedge clk_write) begin
    write_word <= write_word_next;
    write_data <= write_data_next;
    write_halves <= write_halves_next;
  end

  divrx_clock_gate u_written_gate (
      .clk    (clk),
      .enable (write_en),
      .scan_en(scan_en),
      .gclk   (clk_written)
  );

  always_ff @(posedge clk_written) begin
    written_word <= write_word;
    written_data <= write_data;
  end

  divrx_clock_gate u_older_gate (
      .clk    (clk),
      .enable (written_valid),
      .scan_en(scan_en),
      .gclk   (clk_older)
  );

  always_ff @(posedge clk_older) begin
    older_data <= written_data;
  end

  // assertions
  assert property (@(posedge clk) disable iff (!rst_n) !((update_valid || merge_valid) && readout_en))
  else $error("read-out overlaps accumulation");

endmodule
