R02: floorplan and first placement
==================================

Commit ``c5e8531`` (constraints, Makefile) on the flow of ``0218633``, eight
threads. ``make ci`` from a clean clone took 8 min 30 s with the function
checks.

The floorplan script sizes the core from the netlist: 245.0 by 163.35 um
(1.50 to 1), 53.0% utilization with scan flops counted at their scan size.
The nine macros stand in one row on the south edge, paired so that their pin
edges face channels of 18.4 um (sample banks, context), 30.8 um (code
funnel) and 18.6 um (spectra).

=================================== ============ ===============
figure                              first run    constraints of
                                                 ``c5e8531``
=================================== ============ ===============
setup WNS, slow corner, ideal clock +61.1 ps     +52.9 ps
setup TNS                           0            0
hold WNS, fast corner               -10.6 ps     -9.3 ps
utilization after placement         54.0%        54.0%
SLVT share                          6.6%         5.9%
unconstrained endpoints             0            0
=================================== ============ ===============

The goal at placement was a setup WNS no worse than -47 ps, so no RTL path
needed work. The hold misses lie on the macro inputs (50 ps hold time), as
the plan expected, and are repaired after the clock tree.

Two things failed on the way. The timer's ``check_setup`` lists the first
stages of the reset synchronizers as unconstrained, although a
``set_max_delay`` bounds them, so the placement stage counts an endpoint
with a constrained path as timed and fails on any other listed endpoint.
The repairs rebuilt the hand-made scan-enable buffer tree into 14 levels,
so its leaf level is now protected, which leaves 9 levels with at most 48
loads a net.

The placed netlist was proved equal to the RTL with scan enable held low,
and the early sign-off passed ``sdc`` (20 of 20), ``constrained`` (19 of 19)
and ``exceptions`` (3 of 3).
