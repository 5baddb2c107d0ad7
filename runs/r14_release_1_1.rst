R14: release 1.1
================

Commit ``eac04ca``, built by ``make release``: a fresh clone of the head
beside the working checkout, every stage from synthesis to GDS and views,
the sign-off command with its release bars (``--release``), then the
project's own checks and the read-back of the views. The verdict line::

  SIGNOFF PASS marfa_corr: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels

Nothing is open. The ``record`` check compared the run's figures with the
``runs/signoff.csv`` that R13 recorded, and all 19 agreed::

  PASS  record       19 of 19 items passed

The netlist and layout are those of R13: commit ``eac04ca`` changed only
documents and run records after R13's commit ``05cd207`` and the read-back
script (``8551e81``). The stream, which DRC and LVS read and which ``make
views`` copies as the hand-off GDS, has the MD5
``684d6be5d3921655a917406c8b284a5f``, the same as R13's. Every figure of the
sign-off command equals R13's:

=================================== =================
figure                              R14
=================================== =================
setup slack, SS, func / shift       +49.8 / +421.8 ps
hold slack, FF                      +10.0 ps
port skew / clock slew              17.8 / 28.9 ps
synthesized cells (limit)           51,105 (75,000)
placed cells                        58,489
die area (goal)                     41,803 um2 (41,804)
replay of 16 passes (goal)          106,751 cycles (107,520)
static drop VDD / VSS               0.59 / 0.73%
power, whole workload, TT           69.26 mW
lines / branches covered            99.8 / 99.0%
mutants caught, all / control       93% / 95%
faults caught                       3 of 3
record, figures within 2%           19 of 19
DRC markers judged / stock          0 / 54,403
=================================== =================

The project's own checks on the final netlist and the read-back of the
views, from ``make checks views-check``::

  CLOCK GATING PASS: 99.96% of 12866 flip-flops behind a clock gate
    (5 ungated), limit 92% at least
  VT MIX PASS: SLVT 7.2% of 58489 cells, limit 35% at most
  RESET X PASS: 0 unknown of 5030 control output samples in 502 cycles
  SCAN SHIFT PASS: 16 of 16 chains shift correctly, lengths 804 to 805
  POWER PASS: half 43.6% (limit 60%), idle 7.0% (limit 15%) of full load
    25.195 mW, standard cells only, typical corner
  UTILIZATION PASS: starting utilization 53.1%, 53.8% after placement
  GATE ACTIVITY PASS: 96 of 96 gates meet the rules
  VIEWS PASS: 11 checks passed

The read-back ran with the script of ``8551e81`` and passed at once, on the
views that R13 had read back only at the second attempt. The power table
of each load case (``build/flow/reports/power_loads.rpt``) equals R13's.
The whole ``make release`` took 45 minutes of wall time, while CI ran from
another clean clone of the same commit on four cores.

What stays open at this release is listed in the README: the full-load
power row of release 1.1 (25.20 mW against 24.8 mW), the hold slack at FF
with 0.02 ps above its row, the remaining 3,201 hold repair cells, the SRAM
macros' typical-only views without layout, the sampled DRC windows, the
three mutant survivors, the limits of the timing models and of the power
windows, and the grid's worst nodes.
