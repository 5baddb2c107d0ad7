R04: clock tree, routing and ECO to the first GDS
=================================================

Commit ``3961912`` with the skew bound of ``70046d6``, eight threads.

The first detailed route failed outright with DRT-0073: 278 pins of the
upper sample-bank macros had no access point. Those macros stood at
y = 44.28 um, on the row grid but half an M4 track off, and the router
reaches no pin between tracks. The route stage now moves any off-track macro
by under one pitch (24 nm here) with its grid vias, and the floorplan script
places every stacked macro on a common multiple of the row height and the M4
pitch (2.16 um), so the move is no longer needed.

Without a skew bound the tree builder traded skew for timing and spread the
register arrivals over about 60 ps. With ``-max_skew 25`` the spread is
about 20 ps, the macros land within 10.7 ps of the mean arrival and within
9 ps of the registers that drive them, so the macros' clock pins were left on
the tree rather than moved to the register tree by hand.

============================== ======== ========= =========
stage                          setup SS hold FF   hold SS
============================== ======== ========= =========
place, ideal clocks            +52.9    -9.3      n/a
clock tree, before repair      +32.6    -28.1     -36.2
clock tree, after repair       +25.9    +6.0      +17.1
global route, after repair     +29.1    +7.8      +20.9
detailed route, extracted      +30.3    +1.1      +15.2
ECO                            +30.3    +7.8      +24.9
============================== ======== ========= =========

Slacks in ps; setup TNS and hold TNS were 0 from the clock tree on. Global
route had no overflow (M4 the busiest at 21.6%), detailed routing left no
violation, and the ECO added 2,315 hold cells and rerouted 4,653 nets with
no violation. The sign-off command's ``slack`` and ``electrical`` checks on
this layout passed: setup +39.9 ps at SS, hold +7.8 ps at FF, and its
``clocks`` check passed with 22.5 ps of skew and 27.9 ps of clock-pin slew at
typical.

Two weaknesses stay open. The design holds 12,308 hold cells, 18% of its
cells; 71% of them sit on scan hops between gated branches of the tree, where
the 5% clock derates cost 10 to 20 ps of hold, so stitching each chain by
clock branch would remove most of them. The flow's own static drop estimate
(slow corner, activity 0.1, 54.9 mW) read 2.06% on VDD and 2.16% on VSS,
against the 2% limit, with the hot spots in the macro channels.
