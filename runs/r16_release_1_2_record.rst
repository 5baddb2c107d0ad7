R16: whole sign-off of release 1.2, the metal-only change on the base
=====================================================================

Commit ``a3dd5e7``, in a fresh clone beside the working checkout, built from
nothing by ``make signoff SIGNOFF_ARGS=--record``. The make call synthesized
the new RTL, rebuilt the base from commit ``e503307`` read from the history
(its routed database had R15's MD5, ``fc14a8e6c3e3291d6df1efe182ddda14``),
applied ``eco/dump_beat.eco`` in the metal stage, ran the final stage, the
stream and the views, then the sign-off command with ``--record``, the own
checks, the read-back, the spare report and ``make eco-check``. The verdict
line::

  SIGNOFF PASS marfa_corr: 30 passed; not applicable: antenna, rebuilt,
  levels, record

Nothing is pending. The ``record`` check wrote its figures to
``runs/signoff.csv``, which is committed (``84e464a``). The frozen check
compared the final layout with the base's DEF::

  PASS  frozen       7 of 7 items passed
  cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0,
  nets_rerouted 12

The metal stage touched 9 nets, and the router rerouted 3 neighbours beside
them. Equivalence (``equiv``) of the final netlist with the synthesized new
RTL, and ``rtl`` with the RTL itself, passed. The ``faults`` check caught 4
of 4 planted faults, the new one among them: with one pin dropped from the
description, the stage and the stream were built and ``equiv`` failed.

Before this run, a first description passed the generator's two-state
evaluation of each entry 0 register alone, but the dump beat check's
gate-level run of its final netlist failed at the fifth edge after reset with ``dump_tuser`` unknown
(``tuser 0XX``). For one register the generator had moved the input of an
inverter in the full flag's tree, which every register shares, so the other
registers' select pins saw the new net too. Pins of the flag's own buffers
and inverters are no longer candidates, and the generator now applies the
whole description to a copy of the netlist and compares every register of
the dump unit; that comparison failed on the first description. The second
description, committed in ``43e7215``, passed the gate-level check.

The metal stage::

                                 base      after
  setup WNS, slow corner         40.4       40.4 ps
  hold WNS, fast corner          10.8       10.8 ps
  change lines                     75
  spares used                       3
  nets touched                      9
  cells added / removed / resized / moved    0 / 0 / 0 / 0
  router violations                 0

The paths through the moved pins keep +75.8 ps of setup at the slow corner
and +74.7 ps of hold at the fast corner in the flow's timing. The spare
report (``runs/r16_spare_cells.rpt``, written by ``flow/spare_report.py``)
lists the three used spares of island ``x8_y5`` and the 807 free ones.

======================================= =============== ================
figure                                  R15 (base)      R16 (1.2)
======================================= =============== ================
setup slack, SS, func / shift           +46.2 / +422.0  +46.2 / +422.0
                                        ps              ps
hold slack, FF                          +10.35 ps       +10.35 ps
port skew / clock slew                  10.3 / 29.5 ps  10.3 / 29.5 ps
synthesized cells                       51,105          51,126
routed cells, spares aside              57,767          57,767
spare cells, used                       810, 0          810, 3
wire length                             406,626 um      406,710 um
power, whole workload, TT               69.23 mW        69.23 mW
full-load power, standard cells, TT     25.16 mW        25.16 mW
idle / half-load share                  6.9 / 43.7%     6.9 / 43.7%
mutants caught, all / control           93% / 95%       93% / 95%
faults caught                           3 of 3          4 of 4
DRC markers judged / stock              0 / 54,641      0 / 54,642
frozen: cells added, removed, moved,    n/a             0, 0, 0, 0
resized
======================================= =============== ================

Synthesis of the new RTL gives 21 more cells than release 1.1's (7,688.7 um2
against 7,697.1 um2 of cell area), which the
size check counts. The routed cells are the base's. The mutant figures
include the new bench run, which binds a monitor of the dump beat; the same
three mutants survive, and the sign-off command's draw includes none of the
changed RTL lines, which the own dump beat check mutates instead.

The own checks, from the same make call::

  CLOCK GATING PASS: 99.96% of 12866 flip-flops behind a clock gate
    (5 ungated), limit 92% at least, 54 free spare flops left out
  VT MIX PASS: SLVT 7.1% of 58577 cells, limit 35% at most
  SCAN SHIFT PASS: 16 of 16 chains shift correctly, lengths 804 to 805,
    12866 of 12866 flops chained, 54 free spare flops left out
  POWER PASS: half 43.7% (limit 60%), idle 6.9% (limit 15%) of full load
    25.162 mW, standard cells only, typical corner
  DUMP BEAT PASS: 4 of 4 runs pass (rtl), 895038 cycles checked; 8 of 8
    mutants caught
  DUMP BEAT PASS: 4 of 4 runs pass (7_final), 895038 cycles checked
  VIEWS PASS: 11 checks passed
  SPARES PASS: 810 spares in 54 islands, 3 used, farthest row point
    19.42 um from an island (limit 20 um)
  eco-check: eco/dump_beat.eco is what eco/generate.py writes from the base

One own check failed: ``check-util`` could not run, because it looked for
the floorplan and placement DEFs in release 1.2's own results, which the
metal stage does not write. The make call therefore ended with status 2.
The check now reads them from the base (``47af12a``), and on R16's build it
passed with 53.1% at the floorplan and 54.0% after placement. The release
run R17 repeats every check at that commit.

The floorplan check, which CI runs on a fresh placement, was run by hand on
the base's floorplan and placement DEFs of this build and passed.

The stream's MD5 is ``47dabcd021f664d5d9d5823113caeb40``. The final database
equals the metal stage's output byte for byte, since the final stage keeps
the base's fill.
