// Read-modify-write pipeline test
module tb_comb_rmw;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        update_valid = 1'b0;
  logic [7:0]  update_word = '0;
  logic        update_half = 1'b0;
  logic [12:0] update_value = '0;
  logic        readout_en = 1'b0;
  logic [7:0]  readout_word = '0;
  logic        readout_used;
  logic        sweep_en = 1'b0;
  logic [7:0]  sweep_word = '0;
  logic [31:0] bank_data;

  logic [31:0] model [256];
  logic [1:0]  read_pending = '0;
  int          errors = 0;
  int          checked = 0;

  always #5 clk = !clk;

  divrx_comb_rmw dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .in_reset    (!rst_n),
      .update_valid(update_valid),
      .update_word (update_word),
      .update_half (update_half),
      .update_value(update_value),
      .readout_en  (readout_en),
      .readout_word(readout_word),
      .readout_used(readout_used),
      .sweep_en    (sweep_en),
      .sweep_word  (sweep_word),
      .bank_data   (bank_data),
      .bist_command(18'd0),
      .bist_fail   ()
  );

  // read-out data is taken two edges after the read
  always_ff @(posedge clk) begin
    read_pending <= {read_pending[0], readout_en};
  end

  assign readout_used = read_pending[1];

  function automatic logic [15:0] add_half(input logic [15:0] half, input logic [12:0] value);
    int sum;
    int count;
    sum = $signed(half[12:0]) + $signed(value);
    if (sum > 4095) sum = 4095;
    if (sum < -4096) sum = -4096;
    count = half[15:13] == 3'd7 ? 7 : half[15:13] + 1;
    return {3'(count), 13'(sum)};
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic update(input logic [7:0] word, input logic half, input logic [12:0] value);
    update_valid = 1'b1;
    update_word = word;
    update_half = half;
    update_value = value;
    if (half) model[word][31:16] = add_half(model[word][31:16], value);
    else model[word][15:0] = add_half(model[word][15:0], value);
    @(negedge clk);
    update_valid = 1'b0;
  endtask

  // read and clear one word, check it two cycles later
  task automatic read_word(input logic [7:0] word, input string label);
    logic [31:0] expected;
    expected = model[word];
    model[word] = '0;
    readout_en = 1'b1;
    readout_word = word;
    @(negedge clk);
    readout_en = 1'b0;
    @(negedge clk);
    checked++;
    if (bank_data !== expected) begin
      errors++;
      $display("FAIL %s: word %0d is %h, expected %h", label, word, bank_data, expected);
    end
  endtask

  initial begin
    logic [31:0] stored;
    int gap;

    // fill the bank with garbage
    for (int word = 0; word < 256; word++) begin
      dut.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = $urandom;
      model[word] = '0;
    end

    idle(4);
    rst_n = 1'b1;
    idle(2);

    $display("zero sweep");
    sweep_en = 1'b1;
    for (int word = 0; word < 256; word++) begin
      sweep_word = 8'(word);
      @(negedge clk);
    end
    sweep_en = 1'b0;
    idle(2);
    for (int word = 0; word < 256; word++) begin
      stored = dut.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      if (stored !== '0) begin
        errors++;
        $display("FAIL sweep: word %0d holds %h", word, stored);
      end
    end

    $display("two halves of one word at distances 1 to 4");
    for (int distance = 1; distance <= 4; distance++) begin
      update(8'(distance), 1'b0, 13'(100 * distance));
      idle(distance - 1);
      update(8'(distance), 1'b1, 13'(-7 * distance));
      idle(8);
      read_word(8'(distance), $sformatf("halves at distance %0d", distance));
    end

    $display("one half twice at distances 1 to 4");
    for (int distance = 1; distance <= 4; distance++) begin
      update(8'(16 + distance), 1'b1, 13'(300));
      idle(distance - 1);
      update(8'(16 + distance), 1'b1, 13'(-1000));
      idle(8);
      read_word(8'(16 + distance), $sformatf("same half at distance %0d", distance));
    end

    $display("saturation");
    for (int step = 0; step < 9; step++) update(8'd40, 1'b0, 13'(4000));
    for (int step = 0; step < 9; step++) update(8'd40, 1'b1, 13'(-4096));
    idle(8);
    read_word(8'd40, "saturation");

    $display("random updates on eight words");
    for (int step = 0; step < 3000; step++) begin
      gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 4) : 0;
      idle(gap);
      update(8'(64 + $urandom_range(0, 7)), 1'($urandom), 13'($urandom_range(0, 400) - 200));
    end
    idle(8);
    for (int word = 0; word < 256; word++) begin
      read_word(8'(word), "random");
    end

    $display("clear");
    idle(4);
    for (int word = 0; word < 256; word++) begin
      stored = dut.u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      if (stored !== '0) begin
        errors++;
        $display("FAIL clear: word %0d holds %h", word, stored);
      end
    end

    if (errors == 0) $display("PASS tb_comb_rmw: %0d words checked", checked);
    else $display("FAIL tb_comb_rmw: %0d errors", errors);
    $finish;
  end

endmodule
