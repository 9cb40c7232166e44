// Buffer ports against eq_ready
`timescale 1ns/1ps
module buffer_window_probe;

  logic [3:0] read_a;
  logic [3:0] read_b;
  logic [3:0] write_b;

  `define BUFFER_PORTS(j) \
    assign read_a[j] = divrx_tb.dut.u_readout``j.u_sram.u_macro.A_MEN & divrx_tb.dut.u_readout``j.u_sram.u_macro.A_REN; \
    assign read_b[j] = divrx_tb.dut.u_readout``j.u_sram.u_macro.B_MEN & divrx_tb.dut.u_readout``j.u_sram.u_macro.B_REN; \
    assign write_b[j] = divrx_tb.dut.u_readout``j.u_sram.u_macro.B_MEN & divrx_tb.dut.u_readout``j.u_sram.u_macro.B_WEN;

  `BUFFER_PORTS(0)
  `BUFFER_PORTS(1)
  `BUFFER_PORTS(2)
  `BUFFER_PORTS(3)

  int unsigned edges = 0;
  int unsigned window_start = 0;
  int unsigned fall_edge = 0;
  int windows = 0;
  int reads_b = 0;
  int ready_edges = 0;
  int errors = 0;
  int shortest = 1 << 30;
  int longest = 0;
  int lead_least = 1 << 30;
  int lead_most = -(1 << 30);
  logic reading = 1'b0;
  logic ready_before = 1'b0;

  function automatic void problem(string text);
    errors++;
    if (errors <= 10) $display("%10.1f ns  probe: %s", $realtime, text);
  endfunction

  // The SRAMs and the bench sample at the rising edge, so the values read
  // here in the active region are the ones they take.
  always @(posedge divrx_tb.core_clk) begin
    edges++;
    if (divrx_tb.core_rst_n === 1'b1) begin
      // a beat taken on a port B read edge could write into it
      if (|read_b) begin
        reads_b++;
        if (divrx_tb.eq_ready !== 1'b0) problem($sformatf("eq_ready is %b on a port B read edge", divrx_tb.eq_ready));
      end
      if (|(read_b & write_b)) problem($sformatf("port B reads and writes on one edge, buffers %b", read_b & write_b));

      // each accumulation read: its length and where eq_ready fell before it
      if (divrx_tb.eq_ready === 1'b0 && ready_before === 1'b1) fall_edge = edges;
      // Count the read edges where eq_ready is 1. Only a port B read edge
      // must have it at 0, and the last edge of a path reads port A alone.
      if (read_a[0] === 1'b1 && divrx_tb.eq_ready !== 1'b0) ready_edges++;
      if (read_a[0] === 1'b1 && !reading) begin
        window_start = edges;
        if (int'(edges - fall_edge) < lead_least) lead_least = edges - fall_edge;
        if (int'(edges - fall_edge) > lead_most) lead_most = edges - fall_edge;
      end
      if (read_a[0] !== 1'b1 && reading) begin
        windows++;
        if (int'(edges - window_start) < shortest) shortest = edges - window_start;
        if (int'(edges - window_start) > longest) longest = edges - window_start;
      end
      reading = read_a[0] === 1'b1;
      ready_before = divrx_tb.eq_ready;
    end else begin
      reading = 1'b0;
      ready_before = 1'b0;
    end
  end

  final begin
    $display("probe: %0d accumulation reads of %0d to %0d edges, eq_ready fell %0d to %0d edges before them",
             windows, shortest, longest, lead_least, lead_most);
    $display("probe: %0d port B read edges, %0d read edges with eq_ready at 1, %0d problems", reads_b, ready_edges,
             errors);
    if (errors == 0 && windows > 0) $display("PROBE PASS");
    else $display("PROBE FAIL");
  end

endmodule

bind divrx_tb buffer_window_probe u_buffer_window_probe ();
