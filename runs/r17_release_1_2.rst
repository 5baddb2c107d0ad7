R17: release 1.2
================

``make release`` at commit ``aced295``: a fresh clone of the committed head
beside the working checkout, built from nothing, then ``make signoff`` with
the sign-off command's release bars. The make call rebuilt the base from
commit ``e503307`` read from the history::

  base: build/base/source/build/flow/7_final.odb rebuilt, MD5
  fc14a8e6c3e3291d6df1efe182ddda14

and then ran the metal stage, the final stage, the stream, the views, the
sign-off command, the own checks, the read-back of the views, the spare
report and the check of the change description. The verdict line::

  SIGNOFF PASS marfa_corr: 31 passed; not applicable: antenna, rebuilt,
  levels

Nothing is open. The ``record`` check compared 19 figures with R16's
``runs/signoff.csv`` and passed all of them. The frozen check again found 0
cells added, removed, moved and resized, with 12 nets rerouted, and the
faults check caught 4 of 4. At a release the mutant and coverage figures
count the design's own bench alone: mutants 93% of all and 95% of control,
lines 99.8% and branches 99.0%.

The stream is byte for byte R16's (MD5 ``47dabcd021f664d5d9d5823113caeb40``),
and so is the final database (``9a190af85bc3e5d3948c57a3c489a237``). The
commits between R16 and R17 changed the ECO round of the current RTL's flow,
two checks' helpers, the utilization check's inputs and documents only.

The own checks, from the same make call::

  CLOCK GATING PASS: 99.96% of 12866 flip-flops behind a clock gate
    (5 ungated), limit 92% at least, 54 free spare flops left out
  VT MIX PASS: SLVT 7.1% of 58577 cells, limit 35% at most
  RESET X PASS: 0 unknown of 5030 control output samples in 502 cycles (rtl)
  SCAN SHIFT PASS: 16 of 16 chains shift correctly, lengths 804 to 805,
    12866 of 12866 flops chained, 54 free spare flops left out
  POWER PASS: half 43.7% (limit 60%), idle 6.9% (limit 15%) of full load
    25.162 mW, standard cells only, typical corner, loads from extracted
    parasitics build/flow/6_metal.spef
  UTILIZATION PASS: starting utilization 53.1% (2_floorplan.def), target
    53% within 1 points, 54.0% after 3_place.def
  GATE ACTIVITY PASS: 96 of 96 gates meet the rules
  DUMP BEAT PASS: 4 of 4 runs pass (rtl), 895038 cycles checked; 8 of 8
    mutants caught
  DUMP BEAT PASS: 4 of 4 runs pass (7_final), 895038 cycles checked
  VIEWS PASS: 11 checks passed
  SPARES PASS: 810 spares in 54 islands, 3 used, farthest row point
    19.42 um from an island (limit 20 um)
  eco-check: eco/dump_beat.eco is what eco/generate.py writes from the base

The make call ended with status 0 after 53 minutes.

Two earlier attempts at this release are not counted. The first, at
``84e464a``, was stopped by hand once R16 showed the utilization check's
fault. The second, at ``47af12a``, started in a fresh clone at the same
path while tools of the first were still running with absolute paths into
it, and the sign-off command refused to start::

  SIGNOFF ERROR: build/signoff/marfa_corr holds files that signoff did not
  write; give another --out

Every process of those attempts was ended before this run.

The base's build guards were each seen to fail once in a scratch clone:
``make base`` with a commit that is not in the history, with an RTL tree
that is not release 1.1's, in a shallow clone, and with a wrong MD5 after a
full rebuild, which also removed the rebuilt database. CI (``.ci/run`` with
an empty HOME) passed at ``aced295`` in 18 minutes, on 4 cores while this
run went on.
