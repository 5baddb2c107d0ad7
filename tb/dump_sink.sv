// Dump stream sink and checker

`timescale 1ns/1ps

module dump_sink
  import marfa_tb_pkg::*;
(
  input  logic        clk,
  input  logic [63:0] dump_tdata,
  input  logic        dump_tvalid,
  output logic        dump_tready,
  input  logic        dump_tlast,
  input  logic [10:0] dump_tuser
);

  // ready pattern (0 always, 1 random, 2 stretches)
  int     mode = 0;
  int     ready_percent = 50;
  int     low_cycles = 0;
  int     high_cycles = 0;
  int     stretch_left = 0;
  bit     stretch_high = 1;
  bit     force_low = 0;

  longint received = 0;
  bit     held = 0;
  logic [75:0] held_beat = 0;
  logic   ready_now = 0;

  initial dump_tready = 0;

  // drive ready and judge the cycle
  always @(negedge clk) begin
    longint edge_number;
    int phase;
    edge_number = cycle + 1;
    phase = reset_phase(0, edge_number);
    drive_ready();

    // drop unsent dumps
    if (edge_number == core_fall + 3 && expected_dumps.size() > 0) begin
      note($sformatf("core reset drops %0d expected dump beats", expected_dumps.size()));
      expected_dumps.delete();
    end

    if (phase == 2) begin
      if (dump_tvalid !== 1'b0)
        fail($sformatf("dump_tvalid %b during core reset", dump_tvalid));
      held = 0;
    end else if (phase != 3) begin
      if ($isunknown({dump_tvalid, dump_tlast}))
        fail($sformatf("unknown dump control output: tvalid %b tlast %b", dump_tvalid, dump_tlast));

      // hold beats until taken
      if (held && phase == 0 && (dump_tvalid !== 1'b1 || {dump_tlast, dump_tuser, dump_tdata} !== held_beat))
        fail($sformatf("dump beat withdrawn or changed before dump_tready took it: was %h, now tvalid %b %h",
                       held_beat, dump_tvalid, {dump_tlast, dump_tuser, dump_tdata}));
      if (dump_tvalid === 1'b1 && $isunknown({dump_tuser, dump_tdata}))
        fail($sformatf("unknown dump beat: tuser %h tdata %h", dump_tuser, dump_tdata));

      if (dump_tvalid === 1'b1 && ready_now)
        take_beat(edge_number);
      held = dump_tvalid === 1'b1 && !ready_now;
      held_beat = {dump_tlast, dump_tuser, dump_tdata};
    end
  end

  function automatic void take_beat(longint edge_number);
    dump_beat_t expected;
    received++;
    if (expected_dumps.size() == 0) begin
      fail($sformatf("unexpected dump beat: channel %0d tap %0d tlast %b data %h", dump_tuser[10:3], dump_tuser[2:0],
                     dump_tlast, dump_tdata));
      return;
    end
    expected = expected_dumps.pop_front();
    dumps_checked++;
    if (dump_tdata !== expected.data || dump_tuser !== expected.user || dump_tlast !== expected.last)
      fail($sformatf("dump beat %0d of block %0d pass %0d: channel %0d tap %0d tlast %b I %h Q %h, expected channel %0d tap %0d tlast %b I %h Q %h",
                     received, expected.block, expected.pass_index, dump_tuser[10:3], dump_tuser[2:0], dump_tlast,
                     dump_tdata[31:0], dump_tdata[63:32], expected.user[10:3], expected.user[2:0], expected.last,
                     expected.data[31:0], expected.data[63:32]));
    if (expected.block_end && expected.block >= 0 && expected.block < MAX_BLOCKS)
      block_end_seen[expected.block] = edge_number;
  endfunction

  function automatic void drive_ready();
    case (mode)
      0: ready_now = 1;
      1: ready_now = ($urandom_range(99) < ready_percent);
      default: begin
        if (stretch_left <= 0) begin
          stretch_high = !stretch_high;
          stretch_left = stretch_high ? high_cycles : low_cycles;
        end
        stretch_left--;
        ready_now = stretch_high;
      end
    endcase
    if (force_low)
      ready_now = 0;
    dump_tready <= ready_now;
  endfunction

  // wait for every expected beat
  task automatic wait_drained(longint limit_edge);
    while (expected_dumps.size() > 0 && cycle < limit_edge)
      @(negedge clk);
    if (expected_dumps.size() > 0)
      fail($sformatf("%0d expected dump beats never arrived, the first of block %0d pass %0d channel %0d tap %0d",
                     expected_dumps.size(), expected_dumps[0].block, expected_dumps[0].pass_index,
                     expected_dumps[0].user[10:3], expected_dumps[0].user[2:0]));
  endtask

endmodule
