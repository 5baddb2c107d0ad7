// Pass interval monitor

module pass_monitor;

  int unsigned cycle = 0;

  // Print every swap, capture and replay start with its cycle
  always @(posedge marfa_corr_tb.dut.clk) begin
    cycle <= cycle + 1;
    if (marfa_corr_tb.dut.u_pass_seq.swap)
      $display("PASSMON swap at cycle %0d pass %0d", cycle, marfa_corr_tb.dut.u_pass_seq.pass_number);
    if (marfa_corr_tb.dut.u_pass_seq.capture)
      $display("PASSMON capture at cycle %0d", cycle);
    if (marfa_corr_tb.dut.u_pass_seq.replay_start)
      $display("PASSMON replay_start at cycle %0d", cycle);
  end

endmodule
