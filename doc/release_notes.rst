Marfa-CORR release notes
========================

Marfa-CORR (``marfa_corr``) is the Galileo E1 CBOC correlator bank of a
high-accuracy GNSS receiver, hardened on ASAP7 at 941 ps (1.0625 GHz, SS,
0.63 V, 100 C) with about 51,000 cells and nine SRAM macros, with an
eight-lane derivative and a speed grade at 800 ps (1.25 GHz). The block is
flat, so there is no hierarchy to time across and no flat timing script of
its own. Each release below names its commit and the runs that built and
signed it off, newest first. The record of each run is in ``runs/`` under the
title cited here, and the figures of the last recorded whole sign-off are in
``runs/signoff.csv``.

Release 1.3 and ``marfa_corr_l8`` 1.1
-------------------------------------

Release 1.3 of the six-lane design and ``marfa_corr_l8`` 1.1 are commit
``a35f8ff``. A host code write is now answered while the replay waits for a
dump sink that holds ``dump_tready`` low (*Marfa-CORR interface*, sections
Host interface and Dumps). Every level is laid out anew from ``rtl/`` on
all layers, in the outline and pin map of the releases before.

* ``rtl/pass_seq.sv`` fetches a code window only in a gap cycle that
  advances the gap count, so no fetch holds the code macros while the gap
  waits for the dumps. With a ready sink the fetch cycles, the pass pace and
  the replay figure are unchanged.
* ``rtl/dump_out.sv`` holds release 1.2's zero dump beat. The six-lane
  design runs the dump beat bench and check itself and writes its own
  views.
* ``marfa_corr_l8`` is ``rtl/`` with ``l8/lanes.patch``, and
  ``marfa_corr_1g25`` is ``rtl/`` with its constraints at 800 ps. The
  grade's pins, pin order and outline are compared with the six-lane
  design's.
* Release 1.2's metal-only change is no longer built. Its files (``eco/``,
  ``flow/metal.tcl``) run at commit ``512abd4``, where ``make final
  CHANGE=eco1`` rebuilt release 1.2.1 byte for byte (R27).
* ``make final`` checks each level's routed database against R28's MD5 at
  8 threads.

Releases 1.2.1, ``marfa_corr_l8`` 1.0 and ``marfa_corr_1g25`` 1.0 keep the
fault. Release 1.3 and ``marfa_corr_l8`` 1.1 take the place of the first
two. The grade's new layout is not released, because its views miss their
own bound by 0.3 ps at one port (README, Open items).

Runs: *R28: new layouts of every level for the window fetch mend, recorded*
(SIGNOFF PASS at every level; six lanes +71.5 ps setup and +10.43 ps hold
at FF, eight lanes +53.8 and +7.62 ps, the grade +39.1 and +10.15 ps, and
the grade's views 13.3 ps looser than sign-off at ``fft_data[33]``). The
README gives each level's targets against R28.

*R29: release 1.3 and marfa_corr_l8 1.1, with the grade's new layout*
exported commit ``a35f8ff`` with ``git archive`` into an empty folder and
ran ``make signoff SIGNOFF_ARGS=--release`` there, in 72 minutes. It gave
SIGNOFF PASS with the release bars at all three levels, each record check
19 of 19, and every routed database and stream with R28's MD5. Every own
check of the six-lane design and of the derivative passed, and the grade's
views missed again at ``fft_data[33]``. Their open items are listed in the
README.

``marfa_corr_1g25`` 1.0
-----------------------

``marfa_corr_1g25`` 1.0 is commit ``512abd4``, the six-lane block of
release 1.2.1 at 1.25 GHz (800 ps), in release 1.2.1's outline and pin map (*Marfa-CORR
specification*, section 1.25 GHz speed grade). Releases 1.2.1 and
``marfa_corr_l8`` 1.0 are unchanged beside it.

* Its RTL is the frozen ``rtl/`` with release 1.2's change, applied by make
  to a copy in ``build/1g25``, with no patch of its own. Its functional
  constraints are a copy of ``constraints/func.sdc`` at 800 ps that make
  writes with the RTL copy. Its layout settings (``1g25/layout.mk``) aim
  placement at 5% of the period, scale the macro power of the flow's drop
  estimate, and give each macro a clock branch of its own
  (``flow/macro_branch.tcl``).
* ``signoff/marfa_corr_1g25.toml`` signs it off against its locked limits,
  keeps release 1.2.1's pins, pin order and outline under ``[frozen]``, and
  adds the dump beat bench and the three clock gate faults at 0.800 ns.
* Its own checks add a bound of 32.5 mW on full-load power, the pin check of
  its abstract against release 1.2.1's, and the port-by-port comparison of
  its views with sign-off.
* The plan was reviewed before the full pass, and the seven findings are 24
  to 30 of *Marfa-CORR design review*.

Runs: *R24: trial synthesis of the 1.25 GHz grade* (51,704 cells, placed at
+44.5 ps), *R25: first layouts of the 1.25 GHz grade and the macro clock
branches* (366 hold cells at macro inputs against 888 without branches),
and *R26: whole sign-off of the 1.25 GHz grade, recorded* (SIGNOFF PASS,
setup +32.8 ps, hold +10.28 ps, drop 0.57% and 0.73%, full load 29.94 mW,
idle 7.0% and half load 44.2%). The README gives the grade's targets
against R26.

*R27: release of marfa_corr_1g25 1.0, with releases 1.2.1 and l8 1.0*
exported commit ``512abd4`` with ``git archive`` into an empty folder and
ran ``make signoff SIGNOFF_ARGS=--release`` there, on a machine with an
empty build cache, in 124 minutes. It gave SIGNOFF PASS with the release
bars for the frozen design, the change, the derivative and the grade, with
nothing open, each record check 19 of 19, and every own check of every
level passed. The frozen design's database, the change's stream and the
derivative's database had their release MD5s, and the grade's database
(``c76d41401af497fe00551cea2a227857``) and stream those of R26. Its open
items are listed in the README.

The same work added to the other levels, without changing their layouts:
``make final DERIVATIVE=l8`` now stops unless the derivative's database has
its release MD5, ``check-sink-rate`` runs the eight-lane ``workload`` with a
dump sink at one beat in 12 cycles (107,500 to 107,511 cycles against the
limit of 107,520), and every level with views compares them with sign-off
port by port. ``make signoff`` builds the levels in two streams and signs
them off one at a time.

``marfa_corr_l8`` 1.0
---------------------

``marfa_corr_l8`` 1.0 is commit ``33dfad5``, the first release of the
eight-lane, 128-channel derivative (*Marfa-CORR specification*, section
Eight-lane derivative). It is a design of its own, laid out on all layers,
beside release 1.2.1 of the six-lane block, which it leaves as it was.

* Its RTL is the frozen ``rtl/`` with release 1.2's change and
  ``l8/lanes.patch`` (``LANES`` = 8), applied by make to a copy in
  ``build/l8``. Its layout settings (``l8/layout.mk``) hold the frozen
  outline of 257.580 by 171.720 um and a spare grid of 10 by 7 islands over
  the six-lane block's settings. Its bench runs read the eight-lane cases in
  ``tests/cases/l8``.
* ``signoff/marfa_corr_l8.toml`` signs it off against its locked limits,
  with a goal on the die area (46,105 um2), the dump beat bench and the three
  clock gate faults. The die-area goal later became part of the locked
  limits and left the configuration.
* The plan was reviewed before the layout, and the six findings are 18 to 23
  of *Marfa-CORR design review*.

Runs: *R20: trial synthesis of the eight-lane derivative* (63,900 cells
against the planned 64,000), *R21: first layout of the eight-lane
derivative* (placed at +46.2 ps, routed with no violation), and *R22: whole
sign-off of the eight-lane derivative, recorded* (SIGNOFF PASS, setup
+76.5 ps, hold +10.53 ps, drop 0.48% and 0.62%, idle 6.4% and half load
46.2% of 31.5 mW). The README gives the derivative's targets against R22.

*R23: release of marfa_corr_l8 1.0, with release 1.2.1* exported commit
``33dfad5`` with ``git archive`` into an empty folder and ran ``make signoff
SIGNOFF_ARGS=--release`` there. It gave SIGNOFF PASS with the release bars
for the frozen design, the change and the derivative, with nothing open,
each record check 19 of 19, and every own check of every level passed. The
frozen design's database and the change's stream had the MD5s of release
1.2.1, and the derivative's database that of R22. Its open items are listed
in the README.

Release 1.2.1
-------------

Release 1.2.1 is commit ``8b97e71``. It is release 1.2's layout byte for
byte, held as the requirements keep an ECO (*Marfa-CORR specification*,
section Metal-only change, and finding 17 of *Marfa-CORR design review*):

* ``rtl/``, ``constraints/``, the synthesis script and the flow's stages and
  settings are the frozen design's, as at ``e503307``
  (``git diff e503307 -- rtl constraints`` is empty). ``make final`` builds
  the frozen design from the checkout and stops when its routed database is
  not R15's (MD5 ``fc14a8e6c3e3291d6df1efe182ddda14``, at 8 threads).
* The change ``eco1`` is the RTL patch ``eco/dump_beat.patch``, the change
  description ``eco/dump_beat.eco`` with its generator, its test files in
  ``eco/tests`` and its settings ``eco/eco1.mk``. Make applies the patch to a
  copy of ``rtl/`` in ``build/eco1``, which the change's synthesis,
  equivalence, bench runs and own checks read. ``make final CHANGE=eco1``
  builds the change on the frozen design's database.
* ``signoff/marfa_corr.toml`` signs off the frozen design, and
  ``signoff/marfa_corr_eco1.toml`` the change, with its frozen table, goals,
  fault and dump beat bench run. Each has its own rows in
  ``runs/signoff.csv``. The hand-off views are the change's.

``make release`` rebuilt the release from a fresh clone and ran the sign-off
command with its release bars on both configurations (*R19: release 1.2.1*,
commit ``8b97e71``). It gave SIGNOFF PASS for the frozen design
(``marfa_corr``) and for the change (``marfa_corr_eco1``), with nothing open,
and every own check that applies to each passed.

Run R18 (*R18: release 1.2.1 from a plain export, both levels recorded*,
commit ``c3d6134``) built it from a plain export of the repository, which is
``git archive`` unpacked into an empty folder with no ``.git``. There
``make signoff SIGNOFF_ARGS=--record`` gave the same two verdicts and
recorded both configurations' figures in ``runs/signoff.csv``. The frozen
design's rows are R15's, and the change's equal R16's. In both runs the
frozen design's routed database and the change's stream had the MD5s of R15
and of release 1.2.

+--------------------------------------+-----------------------+------------------------+--------+
| target of release 1.2.1              | limit                 | R18, R19               | result |
+======================================+=======================+========================+========+
| diff of ``rtl`` and ``constraints``  | empty                 | empty                  | met    |
| against ``e503307``                  |                       |                        |        |
+--------------------------------------+-----------------------+------------------------+--------+
| frozen design's routed database,     | MD5 ``fc14a8e6...``   | ``fc14a8e6...``        | met    |
| built from the checkout              |                       |                        |        |
+--------------------------------------+-----------------------+------------------------+--------+
| change's stream                      | MD5 ``47dabcd0...``   | ``47dabcd0...``        | met    |
+--------------------------------------+-----------------------+------------------------+--------+
| ``marfa_corr``, the frozen design    | SIGNOFF PASS with     | PASS; R18's rows equal | met    |
|                                      | ``--release``,        | R15's, R19's record 19 |        |
|                                      | figures of R15        | of 19                  |        |
+--------------------------------------+-----------------------+------------------------+--------+
| ``marfa_corr_eco1``, the change      | SIGNOFF PASS with     | PASS; 0/0/0/0, 12 nets | met    |
|                                      | ``--release``, frozen | rerouted; ``equiv``    |        |
|                                      | 0/0/0/0, equivalence  | and ``rtl`` PASS;      |        |
|                                      | with the patched      | faults 4 of 4; R18's   |        |
|                                      | copy, faults 4 of 4,  | rows equal R16's,      |        |
|                                      | figures of R16        | R19's record 19 of 19  |        |
+--------------------------------------+-----------------------+------------------------+--------+
| plain export, no ``.git``            | both PASS, both MD5s  | both PASS, both MD5s   | met    |
|                                      |                       | (R18)                  |        |
+--------------------------------------+-----------------------+------------------------+--------+
| own checks, views, spare report,     | pass as in R16        | pass in both           | met    |
| ``eco-check``, dump beat check       |                       |                        |        |
+--------------------------------------+-----------------------+------------------------+--------+

The sign-off command's frozen check was tried again for this release with
the frozen design's routed database as its start, and stopped on the same
schema error, so it still reads the base's DEF (Known limits).

Known limits
~~~~~~~~~~~~

These were known at release 1.2.1 and are written down in full here. The
first is a target of release 1.1 that is still missed, and the rest fail no
check.

* Full-load standard-cell power is 25.16 mW (R16) against the 24.8 mW of
  release 1.0, which release 1.1 was to keep (25.20 mW in R13). Release
  1.2's own bound of 25.45 mW is met, and idle and half-load power stay far
  inside the specification's limits. *R12: the dump chain's clock
  structure, and the trials for release 1.1* gives the three trials aimed
  at it and where the difference lies: buffers that setup repair added for
  its 20 ps margin, the dump unit's new multiplexer and enables, and the
  multiply, which synthesis mapped with 120 more cells.
* Hold at FF is +10.35 ps (R16) against +10 ps. Hold repair keeps 6 ps in
  the flow, and six endpoints that sign-off read lower than the flow took
  one more delay cell after the ECO round. Their thresholds (14 ps at a
  macro input, 10.8 ps elsewhere) rest on one comparison of the flow's
  extraction with sign-off's on the base (*R15: the base of release 1.2,
  with spare cells*), and a later base may need them set again.
* 2,443 delay cells still repair hold in the base, 4.2% of its 57,767
  routed cells (R15). The largest groups are the macro inputs and the logic
  just before them, whose 50 ps hold time exceeds a scan flop's clock to
  output, and the scan hops between clock gates. The dump segments' inputs
  take 399 (R15).
* The ports were compared with release 1.0 in every cycle of every bench
  run, at six and eight lanes, by a scratch wrapper that is not kept as a
  check (finding 15 of *Marfa-CORR design review*). Only ``dump_tdata``
  while ``dump_tvalid`` is low differed. Release 1.2 makes the whole beat
  zero there, which its own bench run checks, but no run compares release
  1.2's ports with release 1.0's cycle by cycle.
* Five macros are clocked 10 to 34 ps earlier than the tree would clock
  them, up to 37.7 ps ahead of their drivers. The paths into them keep over
  270 ps of setup in the flow, but the macros' timing views are
  typical-only, so this margin is an estimate.
* The ASAP7 platform ships no layout and only typical timing views for its
  SRAM macros, so the macros are black boxes in DRC and LVS, and timing
  through them is an estimate. Their power is the Liberty's placeholder
  figure, and the sign-off command adds the specification's 25 mW to it in
  its power and drop checks.
* The DRC deck ran on 85 of the die's 425 windows, as the sign-off command
  samples a die of this size. The rest of the die went unchecked by it.
* Three mutants survive. The two that hold a clock gate open are caught by
  the project's gate activity check, and the sign-off command's fault table
  shows it, but its own bench cannot see them at the ports. The third
  removes a reset that no port can tell apart while the reset pin is held
  for the four cycles that the interface requires. *Marfa-CORR
  specification*, section Verification, gives the reasons. The sign-off
  command's draw holds none of the RTL lines that release 1.2 changed, and
  the dump beat check mutates them itself (8 of 8 caught).
* The hand-off SPEF is the layout tool's extraction, which gives about 10%
  more wire capacitance than the sign-off command's. Against the sign-off
  command's timing in R16, the Liberty models are optimistic for setup by
  2.6 ps on the ``prod_*`` outputs, 5.0 ps on the ``dump_*`` outputs and
  1.0 ps on the ``scan_*`` outputs, and for hold by 2.1 to 4.6 ps on every
  input group but ``dump_*``. This is mostly because the ``func`` view's
  reference pin is not the register that the sign-off command takes as
  nearest the mean arrival. The models carry no path exceptions and cannot
  bound the reset pins as the block's constraints do. One SPEF serves both
  corners, because the platform's extraction rules hold one corner.
  *Marfa-CORR integration*, section Views, gives the details and the
  margins to keep.
* The timer passes no clock edge through a clock gate whose test enable is
  held high, so the read-back of the ``shift`` constraints times only 12
  registers. The sign-off command times the shift mode in full.
* The power windows hold four pass ends in three pass intervals, cover no
  whole block period and see random input data at full load only. These
  limits were not measured (*Marfa-CORR specification*, section Power
  figures).
* The worst drop of the grid moved from rail ends in macro channels (*R09:
  an M8 layer in the core grid*) to clock buffers: on VSS a buffer of the
  multiply's tree in the spectra channel (0.70%), on VDD one that clocks the
  odd code macro (0.47%), both in R16.
* The four-state reset check does not catch a unit gate whose enable simply
  lacks the reset, because the simulator clocks registers on an unknown
  gate output. The sign-off command's gate-level runs from random starts
  cover that case.
* The metal-only change was chosen by the generator's evaluation of the
  base's netlist over 4,096 random register states, in two states. The
  equivalence checks prove it. Unknown values are judged only by the dump
  beat check's gate-level runs in four states, which found an earlier
  description that the two-state evaluation passed and that left
  ``dump_tuser`` unknown after reset (*R16: whole sign-off of release 1.2,
  the metal-only change on the base*).
* The dump beat's monitor prints a second ``BENCH PASS`` after its own
  summary, because a run must end on that line and the summary can only
  follow the bench's verdict. A run that stopped on a fatal error with no
  error counted would still end on it. The bench's only fatal message
  carries ``BENCH FAIL``, so such a run still fails.
* The beat is undefined before the first reset and in the three cycles
  after a later fall of ``rst_core_n``, as the interface states.
* CI runs the function checks on both configurations of the release but
  builds only the frozen design, and only through placement. The change's
  layout and the frozen design's MD5 are checked by ``make signoff`` alone.
* The frozen design repeats byte for byte only at 8 threads, so
  ``make final`` refuses another thread count rather than build a base that
  the change cannot read.
* Each change's settings name the MD5 of its base, which the metal stage
  checks, but not that of its own result. A later change on top of ``eco1``
  must add the MD5 of ``eco1``'s database once that is signed off.
* The sign-off command's frozen check reads the base's DEF, because its
  OpenROAD cannot read the flow's database (schema 0.139 against 0.129).
* The free spares leak, and the power check counts them, but nothing
  measures their share.

Release 1.2
-----------

Release 1.2 is commit ``aced295``. Its release run is R17 (*R17: release
1.2*), and its record run R16 (*R16: whole sign-off of release 1.2, the
metal-only change on the base*, commit ``a3dd5e7``). Its base is commit
``e503307``, signed off in R15 (*R15: the base of release 1.2, with spare
cells*).

Release 1.2 is what a chip team does after tape-out. Commit ``e503307``
froze its design, which is release 1.1's RTL and flow with spare cells over
the whole standard-cell area: 54 islands of 15 cells on a 9 by 6 grid, 810
cells, every input tied low, locked in place and kept from the repairs, the
scan chains and the clock tree (*Marfa-CORR specification*, section Spare
cells). The flow also gives six endpoints one more delay cell after the ECO
round, where sign-off reads hold lower than the flow (R15).

The change ``eco1`` then makes ``dump_tdata``, ``dump_tuser`` and
``dump_tlast`` zero in every cycle with ``dump_tvalid`` low, from the fourth
rising edge after ``rst_core_n`` falls (finding 16 of *Marfa-CORR design
review*). It is built in the metal layers alone on the frozen design's
routed database, with three spares of one island, and proved against the
patched RTL. The sign-off command's frozen check found no cell added,
removed, moved or resized. *Marfa-CORR integration*, section Spare cells and
metal-only changes, describes the spares and how a later metal-only change is
made.

================================================== =========== =========== ============= ======
target of release 1.2                              limit       base (R15)  1.2 (R16)     result
================================================== =========== =========== ============= ======
spare cells, share of routed cells                 1 to 2%     1.38%       1.38%, 3 used met
farthest row point from an island                  about 20 um 19.4 um     19.4 um       met
frozen check, cells added, removed, moved, resized 0           n/a         PASS, 0       met
equivalence, ``equiv`` and ``rtl``                 PASS        PASS        PASS          met
setup slack, SS, func (1.1: +49.8)                 +40 ps      +46.2 ps    +46.2 ps      met
hold slack, FF (1.1: +10.0)                        +10 ps      +10.35 ps   +10.35 ps     met
``dump_*`` port budget and skew                    met         met         met           met
routed cells, spares aside                         59,074      57,767      57,767        met
full-load power, standard cells (1.1: 25.20)       25.45 mW    25.16 mW    25.16 mW      met
idle / half-load share (1.1: 7.0 / 43.6%)          8.0 / 44.6% 6.9 / 43.7% 6.9 / 43.7%   met
mutants caught, all / control                      93 / 95%    93 / 95%    93 / 95%      met
beat while ``dump_tvalid`` is low                  zero        undefined   zero, checked met
================================================== =========== =========== ============= ======

The specification's targets, as the sign-off command and the project's own
checks measured them in R16:

=============================== ======================== ========================= ======
target                          limit                    measured                  run
=============================== ======================== ========================= ======
clock, functional               941 ps at SS             setup +46.2 ps (SS),      R16
                                                         hold +10.35 ps (FF)
scan shift                      10 ns                    setup +422.0 ps, hold     R16
                                                         +10.35 ps
uncertainty, derates            28 / 10 ps, 5%           in every mode (``sdc``)   R16
port budgets                    40 to 100% of a period   met (``sdc``), port       R16
                                from the mean arrival    skew 10.3 ps
replay of 16 passes             107,520 cycles           106,751 cycles            R16
bin to product latency          constant, at most 8      7 cycles, asserted in     R16
                                                         every bench run
cells                           about 50,000 (size check 51,126 synthesized        R16
                                75,000)
outline                         1.5 to 1, 53%, die at    245.0 x 163.35 um core,   R16
                                most 41,804 um2          53.1%, die 41,803 um2
idle power                      at most 15% of full      6.9% of 25.2 mW           R16
half-load power                 at most 60% of full      43.7% of 25.2 mW          R16
flops behind clock gates        at least 92%             99.96%                    R16
clock gates that close          each gate, and idle      96 of 96 gates            R16
                                units shut
SLVT share of cells             at most 35%              7.1%                      R16
pins                            by side                  floorplan check passed    R16
signal and supply layers        M1 to M7, M8 and M9      no signal above M7        R16
static IR drop                  2% a rail                VDD 0.47%, VSS 0.70%      R16
DRC and LVS                     no error beyond a stock  0 and 0                   R16
                                block
scan                            full scan, 16 chains     16 chains of 804 to 805   R16
                                                         flops shift
hand-off views                  GDS, LEF, SS and FF      all read back, models     R16
                                Liberty, scan netlist,   within 5.0 ps of the
                                SPEF, SDC                netlist's port slack
=============================== ======================== ========================= ======

The release run R17 (commit ``aced295``) gave the same figures. So did the
change's configuration, ``marfa_corr_eco1``, in run R18 of release 1.2.1
(commit ``c3d6134``) and in its release run R19 (commit ``8b97e71``), whose
frozen design gave R15's.

Power is standard-cell power from the bench's own runs on the final netlist,
at the typical corner, each between the marks that its run prints:
``workload`` for full load, ``half`` and ``idle``. *Marfa-CORR
specification*, section Power figures, sets it beside the sign-off command's
power figure (69.2 mW with the macros).

Release 1.1's stream still builds from its commit: ``make final`` in a fresh
clone at ``eac04ca`` gave it byte for byte (MD5
``684d6be5d3921655a917406c8b284a5f``), checked during release 1.2.

Release 1.1
-----------

Release 1.1 is commit ``eac04ca``, signed off with the release bars in R14
(*R14: release 1.1*). R13 (*R13: whole sign-off of the design for release
1.1*, commit ``05cd207``) recorded its figures, and R12 (*R12: the dump
chain's clock structure, and the trials for release 1.1*) holds the trials
that led to it.

Commit ``a9545de`` changes the dump output for release 1.1 (finding 15 of
*Marfa-CORR design review*, whose reason is *R08: where hold repair goes,
and two flow trials*). Release 1.1 cut hold repair by moving each dump
segment's clock gate under its lane's gate, so the dump chain's capture is
clocked with the lanes, and clocked five macros ahead of their drivers. Hold
repair fell from 6,160 to 3,201 cells.

Against the targets of release 1.1, in R13:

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

The full-load power row (no higher than release 1.0's 24.81 mW) stays
missed. Release 1.2 reads 25.16 mW (R16), and the row is the first of the
known limits of release 1.2.1.

Release 1.0's stream still builds from its commit: ``make final`` in a fresh
clone at ``6c73a9e`` gave it byte for byte (MD5
``bb698cf4c10b317b8de20b2f7b87e1f5``), checked during release 1.1.

Release 1.0
-----------

Release 1.0 is commit ``6c73a9e``, in which every target of the
specification was signed off with the release bars in R11 (*R11: release
1.0*), against the figures that R10 recorded.

The RTL was frozen at commit ``b47cc56``, with ``LANES`` = 6 and a core of
245.0 by 163.35 um (1.50 to 1) at 53.0% starting utilization, derived in
*Marfa-CORR specification*, section Sizes and margins. The outline has
since also become a locked limit (die area at most 41,804 um2). Every later
RTL change names its reason: a report, a review finding or a failing test.
Commit ``5874685`` fixes findings 12 and 14 of *Marfa-CORR design review*
(the host reset now starts and ends at bus edges, and a context word is read
whole), and the starting utilization became 53.1%. Commit ``d405aed``
changed only the enable of the host interface's assertions.

=================================== ====================
figure                              R11
=================================== ====================
setup slack, SS, func / shift       +46.9 / +419.6 ps
hold slack, FF                      +10.1 ps
synthesized cells (limit)           51,274 (75,000)
hold repair cells                   6,160
die area (goal)                     41,803 um2 (41,804)
full-load power, standard cells     24.81 mW
idle / half-load share              8.0 / 45.8%
=================================== ====================
