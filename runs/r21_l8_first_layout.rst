R21: first layout of the eight-lane derivative
==============================================

Commit ``5715169`` (``make final DERIVATIVE=l8``, eight threads, 3 min
47 s from the netlist of R20 to the stream). The derivative's layout
settings then held only the frozen outline and the spare grid of 10 by 7
islands over the frozen design's settings. Commit ``7fdceb9`` moved them
into ``l8/layout.mk``, and the build at that commit gave the same routed
database byte for byte (MD5 ``c6b4599936dffb8ffb0c8e36202b9284``, stream
``b6849a131c1693d86094bcd3ee13b6a9``).

Floorplan and placement
-----------------------

The floorplan scripts placed the nine macros in the frozen design's row
along the south edge, with the channels widened by the larger core: 20.8 um
at the sample banks, 39.2 um at the code funnel, 18.4 um at the context
macro and 20.3 um at the spectra. Pins: 68 west, 144 east, 151 north, none
south. ``make floorplan-check DERIVATIVE=l8`` passed, with 16 chains of
1,008 flops and the 70 spare flops left out of them.

The placement was judged before the clock tree, with scan flops, clock
gates, the 5% derates and the 28 ps setup uncertainty in. Its setup slack
at the slow corner was +46.2 ps against a goal of -47 ps (5% of the
period), so no path needed work before routing.

=================================== ==============
figure                              placement
=================================== ==============
setup WNS, slow corner              +46.2 ps
setup TNS                           0
hold WNS, fast corner, before tree  -13.1 ps
utilization after placement         53.9%
SLVT share                          5.2%
spare cells                         1,050 in 70 islands
unconstrained endpoints             0
=================================== ==============

The worst paths are the lanes' accumulators, as at six lanes::

  g_lane[2] accumulator_i[144] -> accumulator_i[166]   +46.2 ps
  g_lane[7] accumulator_i[0]   -> accumulator_i[22]    +46.6 ps
  g_lane[1] accumulator_q[72]  -> accumulator_q[95]    +47.4 ps
  g_lane[4] accumulator_q[168] -> accumulator_q[191]   +47.7 ps

The paths that grow with the lane count, read on the placed database with
estimated wires at the slow corner, keep a wide margin::

  spine register to the lane inputs              +543.1 ps
  window bus to the lanes                        +269.4 ps
  dump segments to the skid buffer               +394.6 ps
  lanes to the dump segments                     +688.8 ps
  sequencer to the lanes                         +162.4 ps
  lane shadows to the sequencer                  +616.8 ps
  dump_tready to the skid buffer                 +142.0 ps
  skid buffer to dump_tdata                      +236.4 ps

The hold misses before the tree lie on the code macros' inputs from the host
interface's staging register (-13.1 ps), which the repairs after the tree
fix.

Clock tree, routing and final
-----------------------------

=================================== ============
figure                              flow
=================================== ============
global route overflow               0
router violations                   0
signal wire length                  488,747 um
setup WNS, slow corner, final       +72.5 ps
hold WNS, fast corner, final        +10.8 ps
hold WNS, slow corner, final        +30.0 ps
static drop estimate, VDD / VSS     1.33% / 0.79%
placed standard cells               74,279
=================================== ============

The spare report found 1,050 spares (1.41% of the placed standard cells),
every row point within 17.89 um of an island, all free.

Pass interval
-------------

The monitor ``l8/tests/pass_monitor.sv``, added to the ``workload`` run at
eight lanes on the RTL (``poppy sim ... --top marfa_corr_tb --top
pass_monitor ... +test=workload +cases=tests/cases/l8``), printed a swap of
the sequencer every 6,669 cycles through both blocks, as at six lanes, and
the capture at the end of pass 15 106,704 cycles after the first swap.
