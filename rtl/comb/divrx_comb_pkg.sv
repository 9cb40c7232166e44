// Combining partition constants
package divrx_comb_pkg;

  // Values per cycle into each partition. A build at another value defines
  // DIVRX_LANES for every file, so that no instance needs a parameter.
`ifdef DIVRX_LANES
  localparam int BUILT_LANES = `DIVRX_LANES;
`else
  localparam int BUILT_LANES = 3;
`endif

  // multiplier A of each repetition pattern
  function automatic logic [9:0] pattern_multiplier(input logic [1:0] pattern);
    case (pattern)
      2'd0: return 10'd173;
      2'd1: return 10'd331;
      2'd2: return 10'd421;
      default: return 10'd77;
    endcase
  endfunction

  // slice step D of each repetition pattern, as a power of two
  function automatic logic [3:0] pattern_step_shift(input logic [1:0] pattern);
    return 4'd9 - {2'd0, pattern};
  endfunction

endpackage
