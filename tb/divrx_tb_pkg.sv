// DIVRX testbench package
`timescale 1ns / 1ps

package divrx_tb_pkg;

  localparam int SYMBOL_BEATS = 512;
  localparam int PATH_BEATS = 256;
  localparam int SUBCARRIERS = 1024;
  localparam int BITS = 1024;
  localparam int PARTITIONS = 4;
  localparam int GROUP_WORDS = 205;

  // ends a group cut by a core reset: every field -32, bits 31 and 30 set
  localparam logic [31:0] CLOSING_WORD = {2'b11, {5{6'h20}}};

  localparam logic [7:0] ADDR_CLIP = 8'h01;
  localparam logic [7:0] ADDR_PATTERN = 8'h02;
  localparam logic [7:0] ADDR_SHIFT = 8'h03;
  localparam logic [7:0] ADDR_MARK = 8'h04;
  localparam logic [7:0] ADDR_WEIGHTS = 8'h10;

  // configuration fields of one symbol
  typedef struct packed {
    logic [7:0] clip;
    logic [1:0] pattern;
    logic [2:0] shift;
    logic [1:0][15:0][3:0] weight;
  } config_t;

  // expected FIFO word
  typedef struct packed {
    logic [31:0] data;
    int epoch;
    int group;
    int word;
  } expected_t;

  // xorshift generator, so that every simulator draws the same stimulus
  int unsigned random_state = 32'h2545_f491;

  function automatic void random_seed(int unsigned seed);
    random_state = (seed * 32'h9e37_79b9) ^ 32'h2545_f491;
    if (random_state == 0) random_state = 32'h1234_5679;
  endfunction

  function automatic int unsigned random_word();
    int unsigned x;
    x = random_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state = x;
    return x;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(random_word() % span);
  endfunction

  function automatic int group_size(int pattern);
    case (pattern)
      0: return 1;
      1: return 2;
      2: return 4;
      default: return 8;
    endcase
  endfunction

  function automatic int multiplier(int pattern);
    case (pattern)
      0: return 173;
      1: return 331;
      2: return 421;
      default: return 77;
    endcase
  endfunction

  function automatic int slice_step(int pattern);
    case (pattern)
      0: return 512;
      1: return 256;
      2: return 128;
      default: return 64;
    endcase
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // value kinds of a generated symbol
  localparam int NOISE = 0;
  localparam int IMPULSE = 1;
  localparam int LOUD = 2;
  localparam int FULL_SCALE = 3;
  localparam int QUIET = 4;

  // Kinds 8 to 11 keep only the values of partition kind - 8 small, so that
  // clip factor 1 erases every other value and the copies of a bit fall in
  // that one partition.
  localparam int ONE_PARTITION = 8;

  // Data beats of a generated symbol. The generator is a class, because a
  // class method is compiled once where a module function is copied into
  // every call, and symbols are pushed from many places.
  class symbol_source;
    static function logic [11:0] value(int kind, int partition);
      int v;
      if (kind >= ONE_PARTITION) begin
        if (partition == kind - ONE_PARTITION) v = random_range(-400, 400);
        else v = random_range(0, 1) ? random_range(1900, 2047) : -random_range(1900, 2048);
        return 12'(v);
      end
      case (kind)
        QUIET: v = random_range(-40, 40);
        IMPULSE: begin
          if (random_range(0, 99) < 3) v = random_range(0, 1) ? random_range(1600, 2047) : -random_range(1600, 2048);
          else v = random_range(-200, 200) + random_range(-200, 200) + random_range(-200, 200);
        end
        LOUD: v = random_range(0, 1) ? random_range(1500, 2047) : -random_range(1500, 2048);
        FULL_SCALE: v = -2048;
        default: v = random_range(-300, 300) + random_range(-300, 300) + random_range(-300, 300);
      endcase
      return 12'(v);
    endfunction

    static function void make(int kind, int beats, ref logic [47:0] data[$]);
      logic [47:0] beat;
      for (int q = 0; q < beats; q++) begin
        for (int i = 0; i < 4; i++) beat[12*i +: 12] = value(kind, i);
        data.push_back(beat);
      end
    endfunction
  endclass

  function automatic config_t reset_config();
    config_t c;
    c.clip = 8'd0;
    c.pattern = 2'd0;
    c.shift = 3'd4;
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < 16; s++)
        c.weight[p][s] = 4'd8;
    return c;
  endfunction

  // Receiver model. It takes the accepted beats and emits the expected FIFO
  // words in order.
  class divrx_model;
    config_t fields;
    bit mark;
    bit aligned;
    bit group_open;
    int position;
    int pattern;
    int group_shift;
    int groups;

    logic [47:0] beat[SYMBOL_BEATS];
    int beats_in;
    bit discarding;
    bit symbol_mark;
    config_t symbol_fields;

    int sum[PARTITIONS][BITS];
    int count[PARTITIONS][BITS];

    int symbols_discarded;
    int symbols_wrong;
    int values_erased;
    int early_reads;
    int group_words[$];
    logic [31:0] words[$];

    function new();
      groups = 0;
      symbols_discarded = 0;
      symbols_wrong = 0;
      values_erased = 0;
      early_reads = 0;
      reset();
    endfunction

    // core reset: open groups and the partial symbol are lost
    function void reset();
      fields = reset_config();
      mark = 0;
      aligned = 0;
      group_open = 0;
      position = 0;
      pattern = 0;
      group_shift = 4;
      beats_in = 0;
      discarding = 0;
      symbol_mark = 0;
      symbol_fields = fields;
    endfunction

    function void write_field(logic [47:0] data);
      logic [7:0] address;
      logic [31:0] value;
      int a;
      address = data[47:40];
      value = data[31:0];
      case (address)
        ADDR_CLIP: fields.clip = value[7:0];
        ADDR_PATTERN: fields.pattern = value[1:0];
        ADDR_SHIFT: fields.shift = value[2:0];
        ADDR_MARK: mark = 1;
        8'h10, 8'h11, 8'h12, 8'h13: begin
          a = int'(address - ADDR_WEIGHTS);
          for (int i = 0; i < 8; i++)
            fields.weight[a / 2][8 * (a % 2) + i] = value[4*i +: 4];
        end
        default: ;
      endcase
    endfunction

    // take one accepted beat, and tell the first beat of a data symbol
    function bit take(bit cfg, bit last, logic [47:0] data);
      bit wrong;
      bit first;
      if (cfg) begin
        write_field(data);
        return 0;
      end
      if (discarding) begin
        if (last) discarding = 0;
        return 0;
      end
      first = (beats_in == 0);
      beat[beats_in] = data;
      beats_in++;

      // the merged configuration binds at the symbol's last beat
      if (last || beats_in == SYMBOL_BEATS) begin
        symbol_fields = fields;
        symbol_mark = mark;
        mark = 0;
        wrong = !(last && beats_in == SYMBOL_BEATS);
        discarding = !last;
        sequence_symbol(wrong);
        beats_in = 0;
      end
      return first;
    endfunction

    function void sequence_symbol(bit wrong);
      if (wrong) symbols_wrong++;
      if (!aligned && !symbol_mark) begin
        symbols_discarded++;
        return;
      end

      // early read-out of an open group
      if (symbol_mark) begin
        aligned = 1;
        if (group_open) begin
          read_out(1);
          early_reads++;
        end
      end

      if (!group_open) begin
        pattern = symbol_fields.pattern;
        position = 0;
        group_open = 1;
        for (int j = 0; j < PARTITIONS; j++)
          for (int b = 0; b < BITS; b++) begin
            sum[j][b] = 0;
            count[j][b] = 0;
          end
      end else begin
        position++;
      end

      accumulate(wrong);
      group_shift = symbol_fields.shift;
      if (position == group_size(pattern) - 1) read_out(0);
    endfunction

    function void accumulate(bit wrong);
      longint energy;
      longint threshold;
      int v;
      int u;
      int w;
      int r;
      int b;
      int j;
      logic [47:0] data;

      if (wrong) begin
        values_erased += 2 * SUBCARRIERS;
        return;
      end

      // energy and clip threshold
      energy = 0;
      for (int q = 0; q < SYMBOL_BEATS; q++)
        for (int i = 0; i < 4; i++) begin
          data = beat[q];
          v = int'($signed(data[12*i +: 12]));
          energy += longint'(v) * longint'(v);
        end
      threshold = longint'(symbol_fields.clip) * (energy >>> 11);

      for (int q = 0; q < SYMBOL_BEATS; q++) begin
        data = beat[q];
        r = 2 * position + q / PATH_BEATS;
        for (int i = 0; i < 4; i++) begin
          int k;
          k = 4 * (q % PATH_BEATS) + i;
          v = int'($signed(data[12*i +: 12]));
          if (symbol_fields.clip != 0 && longint'(v) * longint'(v) > threshold) begin
            values_erased++;
            continue;
          end
          w = int'(symbol_fields.weight[q / PATH_BEATS][k >> 6]);
          u = (v * w) >>> 3;
          j = k % PARTITIONS;
          b = (multiplier(pattern) * k + r * slice_step(pattern) + r % 4) % BITS;
          sum[j][b] = clamp(sum[j][b] + u, -4096, 4095);
          if (count[j][b] < 7) count[j][b]++;
        end
      end
    endfunction

    function void read_out(bit incomplete);
      int total;
      int copies;
      int llr;
      int n;
      logic [31:0] word;
      for (int w = 0; w < GROUP_WORDS; w++) begin
        word = '0;
        for (int i = 0; i < 5; i++) begin
          n = 5 * w + i;
          llr = 0;
          if (n < BITS) begin
            total = 0;
            copies = 0;
            for (int j = 0; j < PARTITIONS; j++) begin
              total += sum[j][n];
              copies += count[j][n];
            end
            if (copies != 0) llr = clamp(total >>> group_shift, -31, 31);
            else llr = -32;
          end
          word[6*i +: 6] = llr[5:0];
        end
        word[30] = incomplete;
        word[31] = (w == GROUP_WORDS - 1);
        words.push_back(word);
        group_words.push_back(groups);
      end
      groups++;
      group_open = 0;
    endfunction
  endclass

endpackage
