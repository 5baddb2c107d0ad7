R18: release 1.2.1 from a plain export, both levels recorded
============================================================

Commit ``c3d6134``, exported with ``git archive`` and unpacked into an empty
folder beside the working checkout, with no ``.git``, then built from nothing
by ``make signoff SIGNOFF_ARGS=--record``. The make call built the frozen
design from the checkout and checked its routed database, ran the sign-off
command on ``marfa_corr`` and the frozen design's own checks, then built the
change ``eco1`` on that database and ran the sign-off command on
``marfa_corr_eco1``, the change's own checks, the read-back of the views, the
spare report and ``make eco-check``. It took 97 minutes and ended with status
0.

The frozen design
-----------------

::

  final: build/flow/7_final.odb is the signed-off frozen design (MD5
  fc14a8e6c3e3291d6df1efe182ddda14)
  SIGNOFF PASS marfa_corr: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, record

The ``record`` check wrote the rows of ``marfa_corr`` in ``runs/signoff.csv``.
They are R15's rows byte for byte, so the frozen design's figures are those
that R15 recorded. The faults check caught 3 of 3. The own checks on the
frozen design passed::

  CLOCK GATING PASS: 99.96% of 12866 flip-flops behind a clock gate
  VT MIX PASS: SLVT 7.1% of 58577 cells, limit 35% at most
  RESET X PASS: 0 unknown of 5030 control output samples in 502 cycles (rtl)
  SCAN SHIFT PASS: 16 of 16 chains shift correctly, lengths 804 to 805
  POWER PASS: half 43.7% (limit 60%), idle 6.9% (limit 15%) of full load
    25.162 mW
  UTILIZATION PASS: starting utilization 53.1% (2_floorplan.def), target 53%
    within 1 points, 54.0% after 3_place.def
  GATE ACTIVITY PASS: 96 of 96 gates meet the rules
  SPARES PASS: 810 spares in 54 islands, 0 used, farthest row point 19.42 um
    from an island (limit 20 um)

The change
----------

::

  md5sum < build/flow/7_final.odb > build/eco1/flow/base.md5
  metal: 75 change lines applied, 9 nets touched, spares used:
  spare_x8_y5_nand2_0 spare_x8_y5_buf4_0 spare_x8_y5_and2_0
  SIGNOFF PASS marfa_corr_eco1: 30 passed; not applicable: antenna,
  rebuilt, levels, record

The metal stage read the frozen design's database after its MD5 matched.
The frozen check compared the final layout with ``build/flow/7_final.def``::

  PASS  frozen       7 of 7 items passed
  cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0,
  nets_rerouted 12

The equivalence checks ran against the patched copy in ``build/eco1/rtl``
(``equiv`` 6 of 6, ``rtl`` 6 of 6), the bench check ran the dump beat monitor
with the locked bench, the goals on cells added, removed, moved and resized
passed, and the faults check caught 4 of 4, among them the dropped pin of
the description (``equiv`` failed on it). The mutant draw now names the
copy's files, and its three survivors are the same lines as before
(``build/eco1/rtl/corr_lane.sv:150``, ``build/eco1/rtl/spec_mul.sv:424`` and
``:133``). The ``record`` check wrote the rows of ``marfa_corr_eco1``, which
equal R16's rows under the new name.

Every own check of the change passed, with the read-back of the views and
the description check::

  DUMP BEAT PASS: 4 of 4 runs pass (rtl), 895038 cycles checked;
    8 of 8 mutants caught
  DUMP BEAT PASS: 4 of 4 runs pass (7_final), 895038 cycles checked
  SPARES PASS: 810 spares in 54 islands, 3 used, farthest row point
    19.42 um from an island (limit 20 um)
  VIEWS PASS: 11 checks passed
  eco-check: eco/dump_beat.eco is what eco/generate.py writes from the base

The clock gating, VT mix, reset, scan shift, power, utilization and gate
activity checks gave the same lines as on the frozen design, the power check
with the change's extraction (``build/eco1/flow/6_metal.spef``).

Bytes
-----

================================ ==================================== ========
file                             MD5                                  as in
================================ ==================================== ========
frozen design's routed database  ``fc14a8e6c3e3291d6df1efe182ddda14``  R15
change's final database          ``9a190af85bc3e5d3948c57a3c489a237``  R16, R17
change's stream, ``build/views`` ``47dabcd021f664d5d9d5823113caeb40``  R16, R17
================================ ==================================== ========

``git diff e503307 c3d6134 -- rtl constraints`` is empty.

Figures
-------

=================================== ================= =================
figure                              frozen design     change ``eco1``
=================================== ================= =================
setup slack, SS, func / shift       +46.2 / +422.0 ps +46.2 / +422.0 ps
hold slack, FF                      +10.35 ps         +10.35 ps
port skew                           10.3 ps           10.3 ps
synthesized cells                   51,105            51,126
placed cells, spares included       58,577            58,577
wire length                         406,626 um        406,710 um
static drop, worst rail             0.70%             0.70%
DRC violations beyond a stock block 0                 0
mutants caught, all / control       93 / 95%          93 / 95%
lines / branches covered            99.8 / 99.0%      99.8 / 99.0%
=================================== ================= =================

The change's synthesized cells and wire length are those of its patched RTL
and rerouted nets, as in R16. Its layout keeps the frozen design's 58,577
cells.

A fault of the make structure
-----------------------------

The change's own checks wrote their scratch files to ``build/checks``, over
the frozen design's, instead of ``build/eco1/checks``. The folder came from
the environment of the make call of the frozen design, which the change's
make call inherits, and ``checks/checks.mk`` only set it when unset. The
checks read the right inputs (the change's netlist, DEF, extraction and RTL
copy, as their command lines show), so their verdicts stand. The folder is
now set in ``checks/checks.mk`` itself, and the release run R19 has the fix.

The build guard
---------------

The guard was seen to fail once on a base that differs. In a scratch export
with the frozen design built, the ECO round's threshold for a late hold cell
away from the macros was raised from 10.8 to 11.5 ps, and ``make final``
rebuilt the ECO round and the final stage::

  ECO: 66 endpoints took a late hold cell
  frozen: build/flow/7_final.odb has MD5 2725efe3bba7ebeb96512b415ead3b41,
  not the signed-off fc14a8e6c3e3291d6df1efe182ddda14: the frozen design
  has changed
  make: *** [flow/flow.mk:153: final] Error 1

``make final CHANGE=eco1`` then stopped before the metal stage with the same
line. With the flow unchanged, ``make final NUM_CORES=4`` stopped with
``frozen: build/flow/7_final.odb repeats only at 8 threads, not at 4``.
