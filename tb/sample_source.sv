// Sample stream source

`timescale 1ns/1ps

module sample_source
  import marfa_tb_pkg::*;
(
  input  logic        clk,
  output logic [15:0] smp_tdata,
  output logic        smp_tvalid,
  input  logic        smp_tready
);

  logic [15:0] beats [$];
  int          interval = 1;
  bit          quiet = 0;
  bit          presenting = 0;
  logic [15:0] current = 0;
  longint      next_offer = 0;
  longint      first_accept_edge = 0;

  initial begin
    smp_tdata = 0;
    smp_tvalid = 0;
  end

  // Each falling edge drives the cycle that ends at the next rising edge and
  // then judges its ready and handshake.
  always @(negedge clk) begin
    longint edge_number;
    int expected;
    int phase;
    edge_number = cycle + 1;
    phase = reset_phase(0, edge_number);

    // present the next beat
    if (!presenting && beats.size() > 0 && edge_number >= next_offer) begin
      current = beats.pop_front();
      presenting = 1;
      next_offer = edge_number + interval;
    end
    smp_tvalid <= presenting;
    smp_tdata <= presenting ? current : (quiet ? 16'h0 : 16'($urandom));

    // drop the partial block
    if (edge_number == core_fall + 2)
      stream_core_reset();

    // check ready
    expected = tready_expectation(edge_number);
    if (phase != 3 && $isunknown(smp_tready))
      fail("smp_tready is unknown");
    else if (expected >= 0 && smp_tready !== expected[0])
      fail($sformatf("smp_tready %b, expected %0d (blocks complete %0d, block filling %0d at beat %0d, TRACK %0d)",
                     smp_tready, expected, block_fill - first_live_block, block_fill, beat_fill, track_known));

    // count acceptances and stalls
    if (presenting && smp_tready === 1'b1) begin
      if (!core_in_reset(edge_number))
        record_beat(current, edge_number);
      presenting = 0;
      if (first_accept_edge == 0)
        first_accept_edge = edge_number;
    end else if (presenting && phase != 3) begin

      // An overrun is not flagged in core reset and is open near its edges.
      if (edge_number <= core_fall + 3 || (!core_held && edge_number <= core_rise + 4)) begin
        if (edge_number >= core_fall && overrun_known == 0 && track_known != 0)
          overrun_known = -1;
      end else if (core_held)
        ;
      else if (track_known == 1)
        overrun_known = 1;
      else if (track_known < 0 && overrun_known == 0)
        overrun_known = -1;
    end
  end

  // wait for the queue to drain
  task automatic wait_sent();
    while (beats.size() > 0 || presenting)
      @(negedge clk);
  endtask

endmodule
