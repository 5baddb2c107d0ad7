R08: where hold repair goes, and two flow trials
================================================

Commit ``04678d6``, the design of R07 with an unchanged synthesized netlist,
taken through the flow to the final database. ``make hold-report`` read the
routed design at the fast corner alone, with the parasitics of the ECO
stage. No sign-off run was made for this record: every figure below is the
flow's own.

Of the 6,160 hold repair cells, more than half serve the dump chain::

  repair cells: 6160
    3028  data u_dump_out.g_segment[*].segment_data[*]
     389  data g_lane[*].u_lane.window[*]
     266  macro u_code_fetch.u_even_memory.u_macro
     237  scan u_dump_out.g_segment[*].segment_data[*]
     219  macro u_code_fetch.u_odd_memory.u_macro

Each of the 2,304 segment registers takes, through one AO32 multiplexer,
either its neighbour's beat or, at a pass end, the accumulator of its lane.
The capture from the accumulator is the short path. The worst one, with
both clock paths (delays in ps)::

  launch  clk 5.6, clkbuf_0_clk 22.8, clkbuf_leaf_0_clk 50.0, ... ,
          g_lane[2].u_lane.u_lane_gate 99.1, ... , u_accumulate_gate 130.9,
          ... , accumulator_i[81]/CLK 170.0, QN 202.1, INV 211.8,
          AO32 220.3, hold6709 230.7
  capture clk 6.8, clkbuf_0_clk 26.6, clkbuf_leaf_0_clk 57.8,
          u_dump_out.u_dump_gate 87.4, ... , g_segment[2].u_segment_gate
          156.3, ... , segment_data[153]/CLK 205.6
          uncertainty +10.0, reconvergence -7.8, hold time +6.6
  slack 16.3 ps, of which the repair cell gives 10.4 ps

The two clocks part after the first leaf buffer, about 55 ps from the pin.
From there each runs through two clock gates of its own (lane and
accumulate gate, dump and segment gate) and their buffers, about 150 ps on
each side. The late arrival at the accumulators and the segments is nearly
the same (lane 2: 200.5 and 206.8 ps on average, lanes 3 to 5 within 1.5
ps), so the tree is balanced. What costs hold is the spread between the
early and the late delay of those 150 ps: the launch is taken early, the
capture late, and the reconvergence credit covers only the shared 55 ps.
That spread is about 30 ps here, and the capture path (clock to output,
an inverter and the multiplexer) is about 50 ps. With 10 ps of uncertainty
and 6.6 ps of hold time, most captures end near the 6 ps that repair keeps
in hand. At the tree stage, before any repair, the segment inputs had a
median hold slack of 15.4 ps at the fast corner and 189 of them lay under
6 ps. Routed clock wires then took the capture later, and the repairs at
global route and in the ECO added most of the cells.

The cause is therefore the clock structure that the RTL gives the chain:
launch and capture sit under different gated branches that share only the
top of the tree. Two flow changes were tried on the same netlist.

* Useful skew. A BUFx4 after each lane's accumulate gate delays the
  accumulators by about 10 ps. The segment inputs then had a median hold
  slack of 26.1 ps at the tree stage, none under 6 ps. The paths from the
  lane pipeline into the accumulators, whose shortest run through the
  adder's low bits, lost the same amount, and repair moved there.
* Hold margin at the ECO alone. Repair at the tree stage and at global
  route aimed at 0 ps instead of 6 ps, and only the ECO on the extracted
  design kept 6 ps in hand.

=================================== ========== ============ ==============
figure (flow)                       R07 flow   useful skew  margin at ECO
=================================== ========== ============ ==============
hold repair cells                   6,160      5,014        5,812
at dump segment inputs, data+scan   3,265      642          3,153
at accumulator data inputs          under 22   534          under 20
at inputs of other logic            218        909          260
at sample-bank memory inputs        27         372          21
setup slack, slow corner            +41.2 ps   +21.1 ps     +51.7 ps
hold slack, fast corner             +10.2 ps   +10.2 ps     +8.1 ps
=================================== ========== ============ ==============

"Under 22" and "under 20" mean that the group is not among the 25 largest
that the report lists, the smallest of which has 22 or 20 cells.

Neither trial went in. The useful skew removes 2,623 cells from the chain,
but about 1,570 come back elsewhere, most of them on the accumulators'
inputs and the logic before them. Those lie on the lanes' setup paths, and
setup fell by 20 ps. The later margin changes how the repair is spread over
the stages, not the cause, and it gives up 2 ps of the hold that the block
keeps for its parent's flat timing. A real fix needs the RTL: the chain's capture must share most of
its clock path with the accumulators, for example by clocking each
segment's capture from a gate under its lane's gate. The lane gate would
then have to open while the chain drains, which costs power in idle lanes,
so the change needs its own study of idle and half-load power. It waits for
a later RTL change.

The trials ran in a scratch copy of the flow and are not committed. Their
numbers come from ``make hold-report`` on each trial's final database and
from the stage logs.
