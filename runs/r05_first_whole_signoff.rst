R05: first whole sign-off
=========================

Commit ``4272975``, rebuilt by ``make signoff SIGNOFF_ARGS=--record`` from a
clean clone, every stage from synthesis to GDS and views, then the sign-off
command on every check and the project's own checks.

An earlier whole run on commit ``3961912`` failed nine checks, all from one
cause::

  FAIL  parasitics   1092 of 70127 loaded nets have no or partial parasitics
                     (unrouted or open?): scan_enable_0_0, scan_enable_0_1 ...
  error gatesim      final.v:292827: ERROR: Cannot add cell `\scan_enable_0_0'
                     because a signal with the same name was already created

The scan-enable tree gave each buffer the name of the net that it drives.
The netlist reader refused the final netlist, which stopped gatesim, equiv,
rtl, structure, crossings, power and ir, and the parasitics lost those nets.
The buffers are now named ``scan_enable_buffer_*`` (commit ``4272975``).

On ``4272975`` the verdict was SIGNOFF FAIL with 27 checks passed and one
failed::

  FAIL  structure    5 of 6 items passed
        fail unread_input: 4 unread inputs not listed under [[allow]]
        what = "unread_input": axil_araddr[0], axil_araddr[1],
        axil_awaddr[0], axil_awaddr[1]

Every register and memory part is a 32-bit word, so the two low byte-address
bits select nothing, and the write strobes carry the byte lanes. The four
bits are now listed under ``[[allow]]`` with that reason (commit
``b47cc56``). The figures of this run were recorded in ``runs/signoff.csv``.

==================================== ==================== ===============
figure                               result               limit
==================================== ==================== ===============
setup slack, SS, func                +34.7 ps             0
hold slack, FF, func                 +7.7 ps              0
setup slack, SS, shift               +419.8 ps            0
clock skew / port skew, SS           30.4 / 7.5 ps        47.1 ps
clock-pin slew, TT                   28.0 ps              60 ps
static drop VDD / VSS                1.93% / 1.29%        2%
DRC violations beyond a stock block  0                    0
LVS opens / shorts                   0 / 0                0
router violations                    0                    0
gate-level runs, synth and final     22 of 22             all
lines / branches covered             99.8% / 99.0%        90%
mutants caught, all / control        90% / 85%            85% / 70%
replay cycles                        106,751              107,520
power, workload at TT                69.4 mW (51.9 in     n/a
                                     the macros' views)
synthesized cells                    51,334               75,000
==================================== ==================== ===============

The project's own checks on the final netlist passed: 99.97% of flops gated,
3.5% SLVT cells, no unknown control output after reset, 16 chains of 800 to
801 flops shifting, and 53.0% starting utilization.

The static drop on VDD passed with 0.07 points to spare, at a clock buffer
in the west macro channel. The grid's M9 straps were spaced so that the
shortest channel row crossed one strap of each net, which left the end of
such a row up to a whole pitch from its nearest stack along the thin rails.
