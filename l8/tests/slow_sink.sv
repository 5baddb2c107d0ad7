// Slow dump sink for the replay budget

`timescale 1ns/1ps

module slow_sink (
  input logic clk,
  input logic dump_tvalid,
  input logic dump_tready
);

  localparam int PRINTED_GAPS = 10;

  int period = 0;
  int phase = 0;
  int sink_mode = 0;
  int high_cycles = 1;
  int low_cycles = 0;
  bit driving = 0;

  // counts over the run, at the rising edges
  longint edges = 0;
  longint ready_edges = 0;
  longint beats = 0;
  longint stalled_edges = 0;
  longint last_ready_edge = 0;
  longint last_beat_edge = 0;
  longint shortest_gap = 0;
  longint longest_gap = 0;
  longint uneven_gaps = 0;
  longint shortest_beat_gap = 0;

  // counts since the last pass line
  longint pass_edges = 0;
  longint pass_ready = 0;
  longint pass_beats = 0;
  int     block_seen = -1;
  int     pass_seen = -1;

  function automatic string sink_settings();
    return $sformatf("u_dumps mode %0d high_cycles %0d low_cycles %0d force_low %0d", marfa_corr_tb.u_dumps.mode,
                     marfa_corr_tb.u_dumps.high_cycles, marfa_corr_tb.u_dumps.low_cycles,
                     marfa_corr_tb.u_dumps.force_low);
  endfunction

  // Force the sink's pattern after +sink_phase rising edges, 0 by default.
  // A force outlasts every write that a run makes to these fields, so the
  // pattern holds to the run's end. The sink's stretches give period 2 with
  // low_cycles at 0, so one in 1 is mode 0.
  initial begin
    if (!$value$plusargs("sink_period=%d", period) || period < 1)
      marfa_tb_pkg::fail("slow sink: no +sink_period=K with K of 1 or more, the dump sink is left as the run sets it");
    else if ($value$plusargs("sink_phase=%d", phase) && phase < 0)
      marfa_tb_pkg::fail("slow sink: a negative +sink_phase, the dump sink is left as the run sets it");
    else begin
      repeat (phase) @(posedge clk);
      sink_mode = (period == 1) ? 0 : 2;
      low_cycles = period - 1;
      force marfa_corr_tb.u_dumps.mode = sink_mode;
      force marfa_corr_tb.u_dumps.high_cycles = high_cycles;
      force marfa_corr_tb.u_dumps.low_cycles = low_cycles;
      force marfa_corr_tb.u_dumps.force_low = 1'b0;
      driving = 1;
      #0;
      $display("slow sink: period %0d, phase %0d, dump_tready high 1 cycle in %0d, forced from edge %0d to the run's end: %s",
               period, phase, period, marfa_tb_pkg::cycle, sink_settings());
    end
  end

  // Sample at the rising edge, as the block does
  always @(posedge clk) begin
    if (driving && !$isunknown(dump_tready)) begin
      edges++;
      pass_edges++;
      if (dump_tready === 1'b1) begin
        ready_edges++;
        pass_ready++;
        if (last_ready_edge != 0) begin
          if (shortest_gap == 0 || edges - last_ready_edge < shortest_gap)
            shortest_gap = edges - last_ready_edge;
          if (edges - last_ready_edge > longest_gap)
            longest_gap = edges - last_ready_edge;
          if (edges - last_ready_edge != period) begin
            uneven_gaps++;
            if (uneven_gaps <= PRINTED_GAPS)
              $display("slow sink: dump_tready high %0d edges after the last time at edge %0d, not %0d",
                       edges - last_ready_edge, marfa_tb_pkg::cycle, period);
          end
        end
        last_ready_edge = edges;
        if (dump_tvalid === 1'b1) begin
          beats++;
          pass_beats++;
          if (last_beat_edge != 0 && (shortest_beat_gap == 0 || edges - last_beat_edge < shortest_beat_gap))
            shortest_beat_gap = edges - last_beat_edge;
          last_beat_edge = edges;
        end
      end else if (dump_tvalid === 1'b1)
        stalled_edges++;
    end
  end

  // Print the sink's fields at each pass that the scoreboard sees
  always @(negedge clk) begin
    if (driving && marfa_corr_tb.sb_replaying && marfa_corr_tb.sb_pass >= 0 &&
        (marfa_corr_tb.sb_block != block_seen || marfa_corr_tb.sb_pass != pass_seen)) begin
      block_seen = marfa_corr_tb.sb_block;
      pass_seen = marfa_corr_tb.sb_pass;
      $display("slow sink: block %0d pass %0d seen at edge %0d: %s, dump_tready high at %0d of %0d edges and %0d beats taken since the last line",
               block_seen, pass_seen, marfa_tb_pkg::cycle, sink_settings(), pass_ready, pass_edges, pass_beats);
      pass_edges = 0;
      pass_ready = 0;
      pass_beats = 0;
    end
  end

  final
    $display("slow sink: period %0d, %0d edges, dump_tready high at %0d, gaps %0d to %0d edges, %0d uneven, %0d beats taken, at least %0d edges apart, %0d edges stalled; %s",
             period, edges, ready_edges, shortest_gap, longest_gap, uneven_gaps, beats, shortest_beat_gap,
             stalled_edges, sink_settings());

endmodule

bind marfa_corr_tb slow_sink u_slow_sink (
  .clk         (clk),
  .dump_tvalid (dump_tvalid),
  .dump_tready (dump_tready)
);
