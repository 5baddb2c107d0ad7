R27: release of marfa_corr_1g25 1.0, with releases 1.2.1 and l8 1.0
====================================================================

Commit ``512abd4``, exported with ``git archive`` and unpacked into an empty
folder with no ``.git`` beside the working checkout, with ``build/`` linked
to an empty folder on a machine whose build cache was empty. ``make signoff
SIGNOFF_ARGS=--release`` then built every level from nothing in two streams
(the frozen design and its change; the derivative and the grade), in 6 min,
and ran the sign-off command with its release bars on one level at a time,
with each level's own checks beside the next level's sign-off. The whole
run took 124 min 29 s (14:04:44 to 16:09:13 UTC on 2026-12-21) and the make
call ended with status 0.

An earlier start of the same run, from commit ``2457ef2``, had built every
level with the MD5s below and signed off part of the frozen design when its
machine was shut down. Nothing of it is counted here.

Verdicts
--------

::

  SIGNOFF PASS marfa_corr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS marfa_corr_eco1: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS marfa_corr_l8: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS marfa_corr_1g25: 31 passed; not applicable: antenna, rebuilt, levels

Nothing is open or pending at any level. Each ``record`` check compared 19
figures with the rows of its configuration in ``runs/signoff.csv`` and
passed all of them: the frozen design's and the change's rows are those of
R18, the derivative's those of R22 and the grade's those of R26. The
frozen checks passed, 7 of 7 for the change and 3 of 3 for the grade
(release 1.2.1's pins, pin order and outline), and the faults checks caught
3 of 3, 4 of 4, 3 of 3 and 3 of 3.

================================ ==================================== ==========
file                             MD5                                  as in
================================ ==================================== ==========
frozen design's routed database  ``fc14a8e6c3e3291d6df1efe182ddda14``  R15, R23
change's final database          ``9a190af85bc3e5d3948c57a3c489a237``  R16, R23
change's stream                  ``47dabcd021f664d5d9d5823113caeb40``  R16, R23
derivative's routed database     ``c6b4599936dffb8ffb0c8e36202b9284``  R21, R23
derivative's stream              ``b6849a131c1693d86094bcd3ee13b6a9``  R21, R23
grade's routed database          ``c76d41401af497fe00551cea2a227857``  R26
grade's stream                   ``9a4879144008df549d24e0199424e44a``  R26
================================ ==================================== ==========

``make final`` stopped on none of its MD5 guards: the frozen design's, the
derivative's and the grade's routed databases are checked in make at eight
threads, and the change's metal stage checks its base's.
``git diff e503307 HEAD -- rtl constraints`` is empty at ``512abd4``, so
release 1.2.1 stays exact.

=================================== ============ ============ ============ ============
figure                              ``marfa_     ``marfa_     ``marfa_     ``marfa_
                                    corr``       corr_eco1``  corr_l8``    corr_1g25``
=================================== ============ ============ ============ ============
period                              941 ps       941 ps       941 ps       800 ps
setup slack, SS, ``func``           +46.2 ps     +46.2 ps     +76.5 ps     +32.8 ps
hold slack, FF                      +10.35 ps    +10.35 ps    +10.53 ps    +10.28 ps
replay of 16 passes                 106,751      106,751      106,807      106,751
synthesized cells                   51,105       51,126       63,900       51,704
die area                            41,803.1 um2 41,803.1 um2 46,104.9 um2 41,803 um2
=================================== ============ ============ ============ ============

Own checks
----------

Every own check of every level passed. Those of the grade::

  CLOCK GATING PASS: 99.96% of 12866 flip-flops behind a clock gate (5 ungated), limit 92% at least
  VT MIX PASS: SLVT 7.1% of 59593 cells, limit 35% at most (LVT 92.9%, RVT 0.0%)
  RESET X PASS: 0 unknown of 5030 control output samples in 502 cycles (rtl)
  SCAN SHIFT PASS: 16 of 16 chains shift correctly, lengths 804 to 805, 12866 of 12866 flops chained
  POWER PASS: half 44.2% (limit 60%), idle 7.0% (limit 15%) of full load 29.937 mW (limit 32.5 mW)
  UTILIZATION PASS: starting utilization 53.2% (2_floorplan.def), target 53% within 1 points, 54.2% after 3_place.def
  GATE ACTIVITY PASS: 96 of 96 gates meet the rules
  DUMP BEAT PASS: 4 of 4 runs pass (rtl), 895038 cycles checked; 8 of 8 mutants caught
  DUMP BEAT PASS: 4 of 4 runs pass (7_final), 895038 cycles checked
  PINS PASS: 365 pins and the die of marfa_corr.lef kept in build/1g25/views/marfa_corr.lef
  SPARES PASS: 810 spares in 54 islands, 0 used, farthest row point 19.36 um from an island (limit 20 um)
  VIEWS PASS: 11 checks passed
  VIEWS SIGNOFF PASS: 638 port checks compared, model at most +12.4 ps looser than sign-off,
  bound 13 ps; 72 inputs without a sign-off path not compared

The other levels gave the figures of R23, with these additions since then:
the derivative's ``SINK RATE PASS`` (107,511 cycles at one beat in 12,
limit 107,520) and ``CASES PASS``, the change's description check
(``eco/dump_beat.eco is what eco/generate.py writes from the base``), and
the views compared with sign-off port by port: at most 10.6 ps looser for
the change (74 inputs not compared) and 10.1 ps for the derivative (73).

CI
--

``.ci/run`` (``make ci``) with an empty ``HOME``, in a fresh clone at
``512abd4`` beside the release's sign-off phase, passed in 25 min 18 s. It
ran the function checks of every level (the derivatives' without coverage),
the placement, early sign-off and floorplan check of the frozen design, the
derivative and the grade, with the frozen design's placed netlist proved
equal to the RTL, and the grade's pin check against the frozen placement.

After the release
-----------------

Commit ``86c2243`` moved the read-back sessions' reading of the netlist view
and of the model's wrapper top into two shared procedures. ``make
views-check views-signoff`` with that commit's check scripts, run on this
release's build for the grade, the derivative and the change, gave the
verdicts above again (11 checks each; 12.4, 10.1 and 10.6 ps). Nothing
else changed after ``512abd4`` but documents and records.

Not checked
-----------

As in R26: the fakerams have no layout (black boxes in DRC and LVS, power
from Liberty and the scaled supply figures), DRC ran on 85 of the grade's
425 windows, and 72 of the grade's inputs have no sign-off path to compare
its views with.
