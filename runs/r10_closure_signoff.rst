R10: whole sign-off against the updated limits
==============================================

Commit ``d250559``, rebuilt by ``make signoff SIGNOFF_ARGS=--record`` from a
clean clone: every stage from synthesis to GDS and views, the sign-off
command on every check, then the project's own checks and the read-back of
the views. The verdict line::

  SIGNOFF PASS marfa_corr: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, record

This is the first whole run against the updated locked limits: 50,000
planned cells, so that the size check allows 75,000 synthesized cells, and a
goal on the die area, the outline frozen with the RTL. The project's pending
list is gone. Since R07 the run gained two items that R07 had as not
applicable:

* ``goals``: ``die_area_um2`` 41,803 (at most 41,804), besides
  ``bench_replay_cycles`` 106,751 (at most 107,520).
* ``faults``: the two clock gates held open, planted in copies of the
  project, each fail the project's gate activity check, which prints
  ``u_spec_mul.u_unit_gate open in the idle window`` and
  ``g_lane[2].u_lane.u_pipe_gate never closes in a window``.

Nothing in the layout changed since R07. The only RTL edit, to the host
interface's assertions (``d405aed``), left the synthesized netlist byte for
byte the same, and the flow is deterministic, so every figure of the command
equals R07's and ``runs/signoff.csv`` came out unchanged.

=================================== ============== ==============
figure                              R07            R10
=================================== ============== ==============
setup slack, SS, func               +46.9 ps       +46.9 ps
hold slack, FF                      +10.1 ps       +10.1 ps
setup slack, SS, shift              +419.6 ps      +419.6 ps
port skew / clock slew              11.7 / 28.6 ps 11.7 / 28.6 ps
synthesized cells (limit)           51,274         51,274
                                    (150,000)      (75,000)
die area (goal)                     41,803 um2     41,803 um2
                                    (none)         (41,804)
static drop VDD / VSS               0.62 / 0.47%   0.62 / 0.47%
power, whole workload, TT           69.37 mW       69.37 mW
lines / branches covered            99.8 / 99.0%   99.8 / 99.0%
mutants caught, all / control       93% / 95%      93% / 95%
faults caught                       none listed    2 of 2
DRC markers judged / stock          0 / 53,961     0 / 53,961
=================================== ============== ==============

The project's own checks on the final netlist, from ``make checks
views-check``::

  CLOCK GATING PASS: 99.96% of 12908 flip-flops behind a clock gate
    (5 ungated), limit 92% at least
  VT MIX PASS: SLVT 4.1% of 61345 cells, limit 35% at most
  RESET X PASS: 0 unknown of 5030 control output samples in 502 cycles
  SCAN SHIFT PASS: 16 of 16 chains shift correctly, lengths 806 to 807
  POWER PASS: half 45.8% (limit 60%), idle 8.0% (limit 15%) of full load
    24.810 mW, standard cells only, typical corner
  UTILIZATION PASS: starting utilization 53.1%, 53.8% after placement
  GATE ACTIVITY PASS: 96 of 96 gates meet the rules
  VIEWS PASS: 11 checks passed

As before, the DRC deck ran on 85 of the die's 425 windows, and the macros
are black boxes with typical-only timing, so the paths through them and the
macro power are estimates. The mutant check still lists survivors 14, 19
and 107, which *Marfa-CORR specification*, section Verification, explains.
The whole ``make signoff`` took 40 minutes of wall time.
