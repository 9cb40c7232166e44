// SRAM model fault injector
`timescale 1ns / 1ps

package divrx_sram_fault_pkg;

  int unsigned armed;
  string armed_path = "";
  int unsigned effects;

endpackage

module divrx_sram_fault (
    input logic        a_clk,
    input logic        a_men,
    input logic        a_wen,
    input logic        a_ren,
    input logic [7:0]  a_addr,
    input logic [31:0] a_din,
    input logic [31:0] a_bm,
    input logic        b_clk,
    input logic        b_men,
    input logic        b_wen,
    input logic        b_ren,
    input logic [7:0]  b_addr,
    input logic [31:0] b_din,
    input logic [31:0] b_bm
);

  // Corrections land this long after the edge, when the model's own
  // nonblocking writes are done and well before the next edge reads.
  localparam realtime SETTLE = 0.2ns;

  string kind = "none";
  string memory = "none";
  string port = "b";
  int word;
  int bit_index;
  int other_word;
  int other_bit;
  int value;
  bit active;

  logic [31:0] word_before;
  logic [31:0] other_before;
  logic [31:0] word_after;
  logic [31:0] other_after;
  logic        a_write;
  logic        a_read;
  logic        b_write;
  logic        b_read;
  logic [7:0]  a_address;
  logic [7:0]  b_address;
  logic [31:0] a_data;
  logic [31:0] b_data;
  logic [31:0] a_mask;
  logic [31:0] b_mask;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // arm only in the selected macro
  initial begin
    void'($value$plusargs("fault=%s", kind));
    void'($value$plusargs("fault_memory=%s", memory));
    void'($value$plusargs("fault_port=%s", port));
    if (!$value$plusargs("fault_word=%d", word)) word = 0;
    if (!$value$plusargs("fault_bit=%d", bit_index)) bit_index = 0;
    if (!$value$plusargs("fault_other_word=%d", other_word)) other_word = 0;
    if (!$value$plusargs("fault_other_bit=%d", other_bit)) other_bit = 0;
    if (!$value$plusargs("fault_value=%d", value)) value = 0;
    active = kind != "none" && contains($sformatf("%m"), {".dut.", memory, ".u_sram.u_macro."});
    if (active && !(kind inside {"stuck_at", "no_rise", "no_fall", "coupling_invert", "coupling_set",
                                 "address_alias", "mask_ignored", "read_stuck", "write_twice"}))
      $fatal(1, "fault: unknown kind %s", kind);
    if (active && !(port inside {"a", "b"})) $fatal(1, "fault: unknown port %s", port);
    if (active) begin
      divrx_sram_fault_pkg::armed++;
      divrx_sram_fault_pkg::armed_path = $sformatf("%m");
      $display("fault: %s armed in %m: word %0d bit %0d, other word %0d bit %0d, port %s, value %0d",
               kind, word, bit_index, other_word, other_bit, port, value);
    end
  end

  function automatic void count(logic old_value, logic new_value);
    if (old_value !== new_value && !$isunknown(old_value)) divrx_sram_fault_pkg::effects++;
  endfunction

  function automatic bit port_write(string name);
    return name == "a" ? a_write : b_write;
  endfunction

  // Both ports take the one clock net of the wrapper, so a single process
  // serves both, and an edge of the second port in the same time step is
  // already covered by the first one's sample.
  always @(posedge a_clk or posedge b_clk) begin
    if (active) begin
      // sample the operation and the words before the edge's writes
      a_write = a_men === 1'b1 && a_wen === 1'b1;
      a_read = a_men === 1'b1 && a_ren === 1'b1;
      b_write = b_men === 1'b1 && b_wen === 1'b1;
      b_read = b_men === 1'b1 && b_ren === 1'b1;
      a_address = a_addr;
      b_address = b_addr;
      a_data = a_din;
      b_data = b_din;
      a_mask = a_bm;
      b_mask = b_bm;
      word_before = SRAM_2P_behavioral_bm_bist.mem_arr[word];
      other_before = SRAM_2P_behavioral_bm_bist.mem_arr[other_word];

      #(SETTLE);
      word_after = SRAM_2P_behavioral_bm_bist.mem_arr[word];
      other_after = SRAM_2P_behavioral_bm_bist.mem_arr[other_word];
      case (kind)
        // hold the cell at one value
        "stuck_at": begin
          count(word_after[bit_index], value[0]);
          SRAM_2P_behavioral_bm_bist.mem_arr[word][bit_index] = value[0];
        end

        // keep the cell from rising, or from falling
        "no_rise":
          if (word_before[bit_index] === 1'b0 && word_after[bit_index] === 1'b1) begin
            count(1'b1, 1'b0);
            SRAM_2P_behavioral_bm_bist.mem_arr[word][bit_index] = 1'b0;
          end
        "no_fall":
          if (word_before[bit_index] === 1'b1 && word_after[bit_index] === 1'b0) begin
            count(1'b0, 1'b1);
            SRAM_2P_behavioral_bm_bist.mem_arr[word][bit_index] = 1'b1;
          end

        // A rise of the aggressor bit inverts the victim bit, and a fall of
        // the aggressor bit sets it.
        "coupling_invert":
          if (other_before[other_bit] === 1'b0 && other_after[other_bit] === 1'b1) begin
            count(word_after[bit_index], ~word_after[bit_index]);
            SRAM_2P_behavioral_bm_bist.mem_arr[word][bit_index] = ~word_after[bit_index];
          end
        "coupling_set":
          if (other_before[other_bit] === 1'b1 && other_after[other_bit] === 1'b0) begin
            count(word_after[bit_index], 1'b1);
            SRAM_2P_behavioral_bm_bist.mem_arr[word][bit_index] = 1'b1;
          end

        // join two addresses in one word
        "address_alias": begin
          if ((a_write && a_address === 8'(other_word)) || (b_write && b_address === 8'(other_word))) begin
            for (int i = 0; i < 32; i++) count(word_after[i], other_after[i]);
            SRAM_2P_behavioral_bm_bist.mem_arr[word] = other_after;
          end else if ((a_write && a_address === 8'(word)) || (b_write && b_address === 8'(word))) begin
            for (int i = 0; i < 32; i++) count(other_after[i], word_after[i]);
            SRAM_2P_behavioral_bm_bist.mem_arr[other_word] = word_after;
          end
        end

        // let one port write a masked bit
        "mask_ignored": begin
          if (port == "a" && a_write && a_mask[bit_index] === 1'b0) begin
            count(SRAM_2P_behavioral_bm_bist.mem_arr[a_address][bit_index], a_data[bit_index]);
            SRAM_2P_behavioral_bm_bist.mem_arr[a_address][bit_index] = a_data[bit_index];
          end
          if (port == "b" && b_write && b_mask[bit_index] === 1'b0) begin
            count(SRAM_2P_behavioral_bm_bist.mem_arr[b_address][bit_index], b_data[bit_index]);
            SRAM_2P_behavioral_bm_bist.mem_arr[b_address][bit_index] = b_data[bit_index];
          end
        end

        // hold a read bit of one port at one value
        "read_stuck": begin
          if (port == "a" && a_read) begin
            count(SRAM_2P_behavioral_bm_bist.dr_a_r[bit_index], value[0]);
            SRAM_2P_behavioral_bm_bist.dr_a_r[bit_index] = value[0];
          end
          if (port == "b" && b_read) begin
            count(SRAM_2P_behavioral_bm_bist.dr_b_r[bit_index], value[0]);
            SRAM_2P_behavioral_bm_bist.dr_b_r[bit_index] = value[0];
          end
        end

        // copy one port's write of the word into the other word
        "write_twice":
          if (port_write(port) && (port == "a" ? a_address : b_address) === 8'(word)) begin
            logic [31:0] mask;
            logic [31:0] data;
            mask = port == "a" ? a_mask : b_mask;
            data = port == "a" ? a_data : b_data;
            for (int i = 0; i < 32; i++) count(other_after[i], mask[i] ? data[i] : other_before[i]);
            SRAM_2P_behavioral_bm_bist.mem_arr[other_word] = (other_before & ~mask) | (data & mask);
          end

        default: ;
      endcase
    end
  end

endmodule

bind SRAM_2P_behavioral_bm_bist divrx_sram_fault u_fault (
    .a_clk (A_CLK_MUX),
    .a_men (A_MEN_MUX),
    .a_wen (A_WEN_MUX),
    .a_ren (A_REN_MUX),
    .a_addr(A_ADDR_MUX),
    .a_din (A_DIN_MUX),
    .a_bm  (A_BM_MUX),
    .b_clk (B_CLK_MUX),
    .b_men (B_MEN_MUX),
    .b_wen (B_WEN_MUX),
    .b_ren (B_REN_MUX),
    .b_addr(B_ADDR_MUX),
    .b_din (B_DIN_MUX),
    .b_bm  (B_BM_MUX)
);
