R19: release 1.2.1
==================

``make release`` at commit ``8b97e71``: a fresh clone of the committed head
beside the working checkout, built from nothing, then ``make signoff`` with
the sign-off command's release bars on both configurations. The make call
built the frozen design from the checkout::

  final: build/flow/7_final.odb is the signed-off frozen design (MD5
  fc14a8e6c3e3291d6df1efe182ddda14)
  SIGNOFF PASS marfa_corr: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels

and then the change on it::

  metal: 75 change lines applied, 9 nets touched, spares used:
  spare_x8_y5_nand2_0 spare_x8_y5_buf4_0 spare_x8_y5_and2_0
  SIGNOFF PASS marfa_corr_eco1: 31 passed; not applicable: antenna,
  rebuilt, levels

Nothing is open. Each ``record`` check compared 19 figures with the rows of
its configuration in ``runs/signoff.csv`` (written by R18) and passed all of
them. The frozen check of ``marfa_corr_eco1`` again found 0 cells added,
removed, moved and resized, with 12 nets rerouted, and the faults checks
caught 3 of 3 (``marfa_corr``) and 4 of 4 (``marfa_corr_eco1``). At a release
the mutant and coverage figures count the design's own bench alone: mutants
93% of all and 95% of control, lines 99.8% and branches 99.0%, for both.

================================ ==================================== ========
file                             MD5                                  as in
================================ ==================================== ========
frozen design's routed database  ``fc14a8e6c3e3291d6df1efe182ddda14``  R15, R18
change's final database          ``9a190af85bc3e5d3948c57a3c489a237``  R16, R18
change's stream                  ``47dabcd021f664d5d9d5823113caeb40``  R16, R18
================================ ==================================== ========

The own checks of both levels, the read-back of the views, both spare
reports and ``make eco-check`` passed in the same make call, which ended with status 0 after 93 minutes.
The frozen design's::

  CLOCK GATING PASS: 99.96% of 12866 flip-flops behind a clock gate
  VT MIX PASS: SLVT 7.1% of 58577 cells, limit 35% at most
  RESET X PASS: 0 unknown of 5030 control output samples in 502 cycles (rtl)
  SCAN SHIFT PASS: 16 of 16 chains shift correctly, lengths 804 to 805
  POWER PASS: half 43.7% (limit 60%), idle 6.9% (limit 15%) of full load
    25.162 mW
  UTILIZATION PASS: starting utilization 53.1% (2_floorplan.def)
  GATE ACTIVITY PASS: 96 of 96 gates meet the rules
  SPARES PASS: 810 spares in 54 islands, 0 used, farthest row point
    19.42 um from an island (limit 20 um)

The change's gave the same seven lines before the spare report, and::

  DUMP BEAT PASS: 4 of 4 runs pass (rtl), 895038 cycles checked;
    8 of 8 mutants caught
  DUMP BEAT PASS: 4 of 4 runs pass (7_final), 895038 cycles checked
  SPARES PASS: 810 spares in 54 islands, 3 used, farthest row point
    19.42 um from an island (limit 20 um)
  VIEWS PASS: 11 checks passed
  eco-check: eco/dump_beat.eco is what eco/generate.py writes from the base

The change's checks wrote their scratch files to ``build/eco1/checks``, with
the fix that followed R18. The commits between R18 and R19 changed only the
checks' scratch folder, the synthesis notes under ``tools/``, the run records
and the documents.

CI (``.ci/run`` with an empty ``HOME``, on 4 cores beside this run) passed
at the same commit in 33 minutes, with the function checks of both
configurations.
