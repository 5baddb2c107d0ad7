R28: new layouts of every level for the window fetch mend, recorded
====================================================================

Commit ``16c7123``. ``make signoff SIGNOFF_ARGS=--record`` ran from
02:46 to 03:52 UTC on 2026-12-22 (66 min) on layouts that ``make
level-build`` had built a few minutes before from the same commit, in the
same two streams at 8 threads. The commits that followed during the run,
``7db9438`` and ``6b813d6``, changed documents only.

Cause
-----

The bench's ``codewrap`` run now writes the eight parts of code word 3 of
code 5 while the replay waits for a dump sink that holds ``dump_tready``
low. On the RTL of ``6c27911`` the last part got no ``axil_bvalid``::

  ERROR cycle 60832: host code write 00004a7c got no response in 1000 cycles
  while the replay waited for the dump sink

It failed in the same way at six and eight lanes (the committed cases) and
at seven and ten lanes (cases written by ``tests/cases/generate.py`` into
the build cache, not committed). In the gap the count holds at
``SWAP_COUNT`` until the swap, which waits for ``dump_empty``, and
``gap_fetch`` stayed high for the whole wait with lane ``SWAP_COUNT`` - 1.
With that lane's next channel enabled, ``fetch_valid`` stayed high, the code
macros read the same window in every cycle, and ``code_fetch`` never issued
the host's write.

Fix
---

``15a1248`` fetches a window only in a gap cycle that advances the count
(``gap_step``, the count's own step condition). With a ready sink the fetch
cycles are those of before, so the pace and the replay figure stay. The
``codewrap`` run passes at six to ten lanes, and the eleven bench runs at
six lanes. ``rtl/dump_out.sv`` now holds release 1.2's zero dump beat, so
every level is laid out from ``rtl/`` (``a47d138``), and release 1.2's
metal-only change is no longer built.

Verdicts
--------

::

  SIGNOFF PASS marfa_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS marfa_corr_l8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS marfa_corr_1g25: 30 passed; not applicable: antenna, rebuilt, levels, record

Every ``record`` check wrote its 17 figures to ``runs/signoff.csv``. The
grade's frozen check kept the six-lane design's pins, pin order and outline
(0 changes each). ``runs/r28_signoff_excerpt.txt`` holds the verdict lines
and the chosen items of the three reports.

Every own check passed but one: the grade's comparison of its views with
sign-off (``views-signoff``)::

  VIEWS SIGNOFF FAIL: 1 faults, 638 port checks compared, 1 beyond 13 ps of
  optimism, 72 inputs without a sign-off path
  SS fft_data[33]  fft  setup  +165.9  +152.7  +13.3  too optimistic

The input's port buffer was turned into a hold delay cell (``HB1xp67``) by
hold repair, and it drives a wire rebuffered by two ``INVx3`` at slews of
116 and 77 ps. Timed with the same constraints, the path takes 178.5 ps on
sign-off's extraction and 167.7 ps on the flow's, which the model was
written from. The miss stands in ``signoff/pending``. No flow change was
made for it, since this work changes the RTL alone.

Figures
-------

========================= ============ ============ ============ ============ ============ ============
figure                    six lanes    six lanes    l8 R22       l8 R28       1g25 R26     1g25 R28
                          R16          R28
========================= ============ ============ ============ ============ ============ ============
setup, SS, ``func``       +46.2 ps     +71.5 ps     +76.5 ps     +53.8 ps     +32.8 ps     +39.1 ps
hold, FF                  +10.35 ps    +10.43 ps    +10.53 ps    +7.62 ps     +10.28 ps    +10.15 ps
hold, SS                  n/a          +28.5 ps     +29.54 ps    +29.3 ps     +31.8 ps     +28.6 ps
shift setup               +422.0 ps    +417.8 ps    +419.2 ps    +415.5 ps    +402.5 ps    +416.3 ps
cells, synthesized        51,126       51,213       63,900       63,733       51,704       51,818
placed cells              n/a          59,060       n/a          73,131       59,593       60,177
hold repair cells         2,443        2,908        4,575        3,669        3,077        3,719
of them at macro inputs   385          495          1,339        1,057        366          817
static drop, VDD / VSS    0.47 / 0.70% 0.57 / 0.45% 0.48 / 0.62% 0.76 / 0.63% 0.57 / 0.73% 0.59 / 0.65%
port skew                 10.3 ps      8.3 ps       12.7 ps      11.3 ps      12.7 ps      19.4 ps
full load, cells, TT      25.16 mW     25.33 mW     31.5 mW      31.20 mW     29.94 mW     29.46 mW
idle / half load          6.9 / 43.7%  7.1 / 44.5%  6.4 / 46.2%  6.1 / 46.0%  7.0 / 44.2%  6.8 / 44.2%
SLVT                      7.1%         8.3%         6.2%         4.1%         7.1%         4.5%
spares, farthest point    19.4 um      19.32 um     17.89 um     17.89 um     19.36 um     19.44 um
mutants, all / control    n/a          93.3 / 95%   96.7 / 95%   96.7 / 95%   93.3 / 95%   93.3 / 95%
views, largest optimism   n/a          6.9 ps       10.1 ps      11.5 ps      12.4 ps      13.3 ps
replay                    106,751      106,751      106,807      106,807      106,751      106,751
========================= ============ ============ ============ ============ ============ ============

The hold in the FF column is sign-off's, after the 10 ps uncertainty. The
derivative's worst FF hold is the input ``fft_data[19]`` (7.62 ps), where
the flow's own report gave 10.8 ps for every level. Hold repair counts come
from ``make hold-report``, the rest from the sign-off reports and the own
checks. R16 is release 1.2, whose cell figures are those of its base (R15).

Own checks
----------

::

  SPARES PASS: 810 spares in 54 islands, 0 used, farthest row point 19.32 um from an island (limit 20 um)
  DUMP BEAT PASS: 4 of 4 runs pass (rtl), 895038 cycles checked; 8 of 8 mutants caught
  DUMP BEAT PASS: 4 of 4 runs pass (7_final), 895038 cycles checked
  SINK RATE PASS: replay_cycles 107,511 with the dump sink at 1 beat in 12 cycles, limit 107,520, margin 9
    (LANES 8, workload run, slowest of 12 phases at phase 0, fastest 107,500)
  PINS PASS: 365 pins and the die of marfa_corr.lef kept in build/1g25/views/marfa_corr.lef

The first three lines are the six-lane design's, the sink rate line the
derivative's and the pin line the grade's, whose abstract is compared with
the six-lane design's. The clock gating, threshold voltage, reset, scan,
power, utilization, gate activity, views and spare checks passed at every
level.

Database MD5s
-------------

======================== ==================================== ====================================
level                    final database                       stream
======================== ==================================== ====================================
``marfa_corr``           ``f57d7a43e9718d5d8f5dd75a33eb0583``  ``bedaa79589f391230d0eab8d5a2876e8``
``marfa_corr_l8``        ``2e8266fe24b188cf832e0d832a4be569``  ``c6357c7c0e904c88d0d978d5bd612615``
``marfa_corr_1g25``      ``ad9a52a00e66b2bb1e0afcec362abbe4``  ``01363a6ffd0e41f0ad30f7d65c2fdf2a``
======================== ==================================== ====================================

Not checked
-----------

DRC ran on 85 of 425 windows (98 of 486 for the derivative). The fakerams
have no layout, so DRC and LVS take them as black boxes, and their power is
Liberty's with the specification's supply figures (scaled for the grade).
The growth of hold repair at the macro inputs of the grade (817 against 366
in R26) and at the data pins of the six-lane design (2,908 cells against
2,443) was not traced. The ``codewrap`` runs at seven, nine and ten lanes
read cases that are not committed.
