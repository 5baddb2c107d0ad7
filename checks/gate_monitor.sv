// Clock gate edge counts

module gate_window (
  input logic clk
);

  bit     in_window = 0;
  bit     in_run = 0;
  longint window_edges = 0;
  longint run_edges = 0;
  int     gates = 0;

  // Decide at each falling edge whether the next rising edge counts
  // The bench's window runs from the falling edge after power_start_edge to
  // the one after power_end_edge, so it holds rising edges start + 1 to end.
  // The run counts from the falling edge after both reset pins are high.
  always @(negedge clk) begin
    in_window = marfa_corr_tb.power_end_edge > 0
                && marfa_tb_pkg::cycle >= marfa_corr_tb.power_start_edge
                && marfa_tb_pkg::cycle < marfa_corr_tb.power_end_edge;
    in_run = marfa_corr_tb.rst_core_n === 1'b1 && marfa_corr_tb.rst_axil_n === 1'b1;
  end

  always @(posedge clk) begin
    if (in_window)
      window_edges++;
    if (in_run)
      run_edges++;
  end

  final
    $display("GATE WINDOW gates %0d edges %0d start %0d end %0d run %0d", gates, window_edges,
             marfa_corr_tb.power_start_edge, marfa_corr_tb.power_end_edge, run_edges);

endmodule

module gate_monitor (
  input logic clk,
  input logic test_enable,
  input logic gated_clk
);

  longint window_parent = 0;
  longint window_passed = 0;
  longint run_parent = 0;
  longint run_passed = 0;
  longint test_edges = 0;

  initial
    marfa_corr_tb.dut.u_gate_window.gates++;

  // Count the edges at the gate's input and output
  always @(posedge clk) begin
    if (marfa_corr_tb.dut.u_gate_window.in_window && test_enable !== 1'b0)
      test_edges++;
    if (test_enable === 1'b0) begin
      if (marfa_corr_tb.dut.u_gate_window.in_window)
        window_parent++;
      if (marfa_corr_tb.dut.u_gate_window.in_run)
        run_parent++;
    end
  end

  always @(posedge gated_clk) begin
    if (test_enable === 1'b0) begin
      if (marfa_corr_tb.dut.u_gate_window.in_window)
        window_passed++;
      if (marfa_corr_tb.dut.u_gate_window.in_run)
        run_passed++;
    end
  end

  final
    $display("GATE %m window %0d %0d run %0d %0d test %0d", window_parent, window_passed, run_parent, run_passed,
             test_edges);

endmodule

bind marfa_corr gate_window u_gate_window (.clk(clk));

bind clk_gate gate_monitor u_gate_monitor (
  .clk         (clk),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
