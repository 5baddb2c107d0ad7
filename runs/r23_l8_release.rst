R23: release of marfa_corr_l8 1.0, with release 1.2.1
=====================================================

Commit ``33dfad5``, exported with ``git archive`` and unpacked into an empty
folder with no ``.git`` beside the working checkout, with ``build/`` linked
to an empty folder. ``make signoff SIGNOFF_ARGS=--release`` then built every
level from nothing and ran the sign-off command with its release bars and
the own checks on each, in 152 min 33 s. The make call ended with status 0.

The frozen design, built from the checkout::

  final: build/flow/7_final.odb is the signed-off frozen design (MD5
  fc14a8e6c3e3291d6df1efe182ddda14)
  SIGNOFF PASS marfa_corr: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels

The change of release 1.2 on it::

  SIGNOFF PASS marfa_corr_eco1: 31 passed; not applicable: antenna,
  rebuilt, levels

The eight-lane derivative::

  SIGNOFF PASS marfa_corr_l8: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels

Nothing is open. Each ``record`` check compared 19 figures with the rows of
its configuration in ``runs/signoff.csv`` and passed all of them: the frozen
design's and the change's rows are those of R18, and the derivative's those
of R22. The change's frozen check passed (7 of 7), and the faults checks
caught 3 of 3, 4 of 4 and 3 of 3.

================================ ==================================== ==========
file                             MD5                                  as in
================================ ==================================== ==========
frozen design's routed database  ``fc14a8e6c3e3291d6df1efe182ddda14``  R15, R19
change's final database          ``9a190af85bc3e5d3948c57a3c489a237``  R16, R19
change's stream                  ``47dabcd021f664d5d9d5823113caeb40``  R16, R19
derivative's routed database     ``c6b4599936dffb8ffb0c8e36202b9284``  R21, R22
derivative's stream              ``b6849a131c1693d86094bcd3ee13b6a9``  R21
================================ ==================================== ==========

``git diff e503307 HEAD -- rtl constraints`` is empty at ``33dfad5``, so
release 1.2.1 stays exact.

=================================== =============== =============== ===============
figure                              ``marfa_corr``  ``marfa_corr_   ``marfa_corr_
                                                    eco1``          l8``
=================================== =============== =============== ===============
setup slack, SS, func               +46.2 ps        +46.2 ps        +76.5 ps
hold slack, FF                      +10.35 ps       +10.35 ps       +10.53 ps
static drop, worst rail             0.70%           0.70%           0.62%
replay of 16 passes                 106,751         106,751         106,807
synthesized cells                   51,105          51,126          63,900
die area                            41,803.1 um2    41,803.1 um2    46,104.9 um2
mutants, all / control              93 / 95%        93 / 95%        96.7 / 95%
=================================== =============== =============== ===============

Own checks
----------

Every own check of every level passed. Those of the derivative::

  CLOCK GATING PASS: 99.97% of 16128 flip-flops behind a clock gate
  VT MIX PASS: SLVT 6.2% of 74279 cells
  RESET X PASS: 0 unknown of 5030 control output samples in 502 cycles
  SCAN SHIFT PASS: 16 of 16 chains shift correctly, lengths 1008 to 1008
  POWER PASS: half 46.2% (limit 60%), idle 6.4% (limit 15%) of full load
  31.496 mW
  UTILIZATION PASS: starting utilization 52.9%, 53.9% after 3_place.def
  GATE ACTIVITY PASS: 116 of 116 gates meet the rules
  DUMP BEAT PASS: 4 of 4 runs pass (rtl); 8 of 8 mutants caught
  DUMP BEAT PASS: 4 of 4 runs pass (7_final)
  SPARES PASS: 1050 spares in 70 islands, 0 used, farthest row point
  17.89 um from an island
  VIEWS PASS: 11 checks passed
  CASES PASS: the 33 files of tests/cases/l8 are what the generator writes
  for LANES=8

The six-lane levels gave the figures of R19, with the change's views read
back (11 checks), its description check (``eco/dump_beat.eco is what
eco/generate.py writes from the base``) and its dump beat check.

CI
--

``.ci/run`` (``make ci``) with an empty ``HOME``, in a fresh clone at
``6fd8340`` beside the release run, passed in 25 min 37 s. It ran the
function checks of every level (the derivative's without coverage), and the
placement, early sign-off and floorplan check of the frozen design and of
the derivative, with the frozen design's placed netlist proved equal to the
RTL. The commits after ``33dfad5`` up to ``6fd8340`` change only documents,
records, the picture target and the derivative's run table.
