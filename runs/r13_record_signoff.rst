R13: whole sign-off of the design for release 1.1
=================================================

Commit ``05cd207``, in a fresh clone beside the working checkout, built from
nothing by ``make signoff SIGNOFF_ARGS=--record``: every stage from
synthesis to GDS and views, the sign-off command with ``--record``, then
the project's own checks and the read-back of the views. The verdict line::

  SIGNOFF PASS marfa_corr: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, record

Nothing is pending. The ``record`` check wrote its 17 figures to
``runs/signoff.csv`` instead of comparing them, and that file is committed
with this record. The ``faults`` check caught all three planted faults,
among them the new one that opens the dump segment gates in idle lanes::

  PASS  faults       3 of 3 items passed
    dump_segment_gate_idle_open: the command exited with 2 and printed
    'u_dump_out.g_segment[3].u_segment_gate open in the half window'

The flow repeats trial 12 of *R12: the dump chain's clock structure, and
the trials for release 1.1* exactly: the synthesized netlist, the placement
and the stream are byte for byte the same (stream MD5
``684d6be5d3921655a917406c8b284a5f``).

=================================== ================= =================
figure                              R10 (release 1.0) R13
=================================== ================= =================
setup slack, SS, func / shift       +46.9 / +419.6 ps +49.8 / +421.8 ps
hold slack, FF                      +10.1 ps          +10.0 ps
port skew / clock slew              11.7 / 28.6 ps    17.8 / 28.9 ps
synthesized cells (limit)           51,274 (75,000)   51,105 (75,000)
registers                           12,908            12,866
routed cells                        61,345            58,489
hold repair cells                   6,160             3,201
  at dump segment inputs            3,265             410
wire length                         373,265 um        406,639 um
die area (goal)                     41,803 um2        41,803 um2
replay of 16 passes (goal)          106,751 cycles    106,751 cycles
static drop VDD / VSS               0.62 / 0.47%      0.59 / 0.73%
power, whole workload, TT           69.37 mW          69.26 mW
lines / branches covered            99.8 / 99.0%      99.8 / 99.0%
mutants caught, all / control       93% / 95%         93% / 95%
faults caught                       2 of 2            3 of 3
DRC markers judged / stock          0 / 53,961        0 / 54,403
=================================== ================= =================

The hold repair figures come from ``make hold-report`` on this run's final
database. The same three mutants survive as in R10. The wire grew by 9%,
although 2,856 fewer cells were placed. The router's figures were not
broken down further, and the drop on VSS rose to 0.73%, with its worst node
at a clock buffer of the multiply's tree on the row above the spectra
macros. Both stay far inside their limits.

The project's own checks on the final netlist and the read-back of the
views, from the same make call::

  CLOCK GATING PASS: 99.96% of 12866 flip-flops behind a clock gate
    (5 ungated), limit 92% at least
  VT MIX PASS: SLVT 7.2% of 58489 cells, limit 35% at most
  RESET X PASS: 0 unknown of 5030 control output samples in 502 cycles
  SCAN SHIFT PASS: 16 of 16 chains shift correctly, lengths 804 to 805
  POWER PASS: half 43.6% (limit 60%), idle 7.0% (limit 15%) of full load
    25.195 mW, standard cells only, typical corner
  UTILIZATION PASS: starting utilization 53.1%, 53.8% after placement
  GATE ACTIVITY PASS: 96 of 96 gates meet the rules
  VIEWS FAIL: 3 of 11 checks failed: sdc func ss, sdc func ff, sdc shift ss

The read-back's three constraint checks read their views cleanly and met
setup and hold, but each warned at its timing step ("object 'NULL' not
found"). The warnings came from the check itself: it looked up the net of
every driver without parasitics, and five unused full-adder outputs in this
netlist have no net at all, for which the timer returns NULL. Commit
``8551e81`` counts such an output as unused. The read-back, run again with
that commit's script on this run's views, passed all 11 checks, and a copy
of the views whose SPEF lacked one loaded net still failed its ``spef``
check. The make call itself therefore ended with status 2, and the verdict
of the views stands on the second read-back.

Against the targets of release 1.1:

=================================== ========== =========== ======
figure                              limit      R13         result
=================================== ========== =========== ======
hold repair cells                   3,500      3,201       met
  at dump segment inputs            500        410         met
routed cells, fewer than R11        2,500      2,856       met
setup slack, SS, func               +40 ps     +49.8 ps    met
hold slack, FF                      +10 ps     +10.0 ps    met
idle / half-load share              9.0 / 46.8 7.0 / 43.6% met
full-load power, standard cells     24.8 mW    25.20 mW    missed
mutants caught, all / control       93 / 95%   93 / 95%    met
=================================== ========== =========== ======

The full-load power row is missed by 0.4 mW (1.6%). *R12: the dump chain's
clock structure, and the trials for release 1.1* gives the three trials
made for it and where the difference lies. Hold at FF meets its row with
0.02 ps to spare (+10.024 ps).

The whole run took 36 minutes: 2 for the flow from synthesis to the views,
23 for the sign-off command and 11 for the own checks and the read-back.
