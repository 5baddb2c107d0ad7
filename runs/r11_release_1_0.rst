R11: release 1.0
================

Commit ``6c73a9e``, built by ``make release``: a fresh clone of the head
beside the working checkout, every stage from synthesis to GDS and views,
the sign-off command with its release bars (``--release``), then the
project's own checks and the read-back of the views. The verdict line::

  SIGNOFF PASS marfa_corr: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels

It took three attempts. A release lists nothing as open and compares its
figures with the record instead of writing one. The first attempt, at
commit ``b1ec404``, asked for both and stopped at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it
  in a run of your own

The target now runs ``--release`` alone (``5841c85``), and the ``record``
check compares the run with ``runs/signoff.csv`` as R10 wrote it. The second
attempt passed with the same verdict, but its log showed the stream and the
views made a second time, after the sign-off command had finished with the
stream. The own checks run in a second make call, which touched every stage
output whose inputs hashed the same, so the files made from them by rules of
their own were made again. The layout was the same, but the stream carries
its write date, so the handed-off GDS was not byte for byte the one that DRC
and LVS had read. Outputs that are newer than all their inputs now keep
their dates, and the stream is written without dates (``6c73a9e``). The
third attempt is this record. Its stream and views were each made once,
before the sign-off command ran.

All 19 figures of the ``record`` check agreed with R10's, because the
netlist and layout are those of R10. No other release bar asked for more
than R10 had met: the DRC deck ran on the same 85 of 425 windows, and every
check of R10 ran again.

=================================== ==============
figure                              R11
=================================== ==============
setup slack, SS, func / shift       +46.9 / +419.6 ps
hold slack, FF                      +10.1 ps
port skew / clock slew              11.7 / 28.6 ps
synthesized cells (limit)           51,274 (75,000)
die area (goal)                     41,803 um2 (41,804)
replay of 16 passes (goal)          106,751 cycles (107,520)
static drop VDD / VSS               0.62 / 0.47%
power, whole workload, TT           69.37 mW
lines / branches covered            99.8 / 99.0%
mutants caught, all / control       93% / 95%
faults caught                       2 of 2
record, figures within 2%           19 of 19
DRC markers judged / stock          0 / 53,961
=================================== ==============

The project's own checks on the final netlist and the read-back of the
views, from ``make checks views-check``::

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

The run's stream, which DRC and LVS read and which ``make views`` copies as
the hand-off GDS, has the checksum ``bb698cf4c10b317b8de20b2f7b87e1f5``
(MD5), the same as a separate build of the same commit. The power table of
each load case (``build/flow/reports/power_loads.rpt``) equals R10's to the
last digit. ``runs/signoff.csv`` is the file that R10 recorded, and it is
committed. The whole ``make release`` took 40 minutes of wall time.

What stays open at this release is listed in the README: the hold repair
of the dump chain, which needs an RTL change, the SRAM macros' typical-only
views without layout, the sampled DRC windows, the three mutant survivors,
the limits of the timing models and of the power windows, and the grid's
weakest rail ends.
