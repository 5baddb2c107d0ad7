R12: the dump chain's clock structure, and the trials for release 1.1
=====================================================================

Commits ``a9545de`` (RTL) and ``05cd207`` (flow), taken through the flow to
the final database in scratch copies, one for each trial. Every figure
below is the flow's own: ``make hold-report`` on the final database at the
fast corner, setup and hold from the final stage's report, routed cells
from the Vt mix check, and power from ``make check-power``. Where a trial
was also read by the sign-off command, with ``--only slack`` or ``--only
clocks,electrical,slack``, its figures are named as such. The trials that
were not taken are not committed.

The cause
---------

*R08: where hold repair goes, and two flow trials* traced 3,265 of the
6,160 repair cells to the dump chain's capture from the accumulators. The
accumulators launched under the lane gate and the accumulate gate, the
segments captured under the dump gate and the segment gate, and the two
clock paths shared only the first 55 ps of the tree. The fix had to let
the capture share most of its clock path with the launch. Three ways were
weighed before any edit:

1. The segment gate under the lane gate (the literal option). The capture
   then shares the tree down to the lane gate's buffer, and only the two
   sibling gates and their subtrees differ. The lane gate must open while
   the chain drains, in idle lanes too, and the chain still carries beats
   from one lane's branch into the next lane's, so each of the five
   boundaries between segments remains a hop between branches.
2. A tree that drives each lane's accumulate gate and the gate of that
   lane's segment from one buffer, with the two gates placed side by side.
   With the RTL of release 1.0 this cannot be built, because the two gates
   hang under different parents (the lane gate and the dump gate). It needs
   the segment gate under the lane gate first, so it was tried on top of
   the RTL of option 3.
3. The segment gate under the lane gate, and the segments drained lane by
   lane. Only the draining lane's segment shifts, a multiplexer takes its
   tap 0 to the skid buffer, and no beat crosses between lane branches.
   A flag for each lane replaces the 48 per-beat valid flags. A lane that
   did not run loads and shifts nothing, so its lane gate stays shut
   through the dump.

Two other structures were weighed and not built. Capturing the segments on
the falling edge removes the hold check, but mixes edges in the scan chains
and takes half a cycle from the setup of the capture. Two accumulator banks
per lane, one accumulating while the other drains, remove the capture
altogether but add 2,304 flops.

Option 3 was taken. It is the only one without a hop between lane
branches, and it keeps idle lanes' gates shut. Its RTL is commit
``a9545de``, and the change is finding 15 of *Marfa-CORR design review*.

The trials
----------

The trials after option 3 sought the targets of release 1.1 that option 3
alone missed: at most 3,500 repair cells, at least 2,500 fewer routed
cells, at least 40 ps of setup, and full-load power no higher than
24.8 mW. Each row names what the trial changed.

===== ================================================= ====== ======= ======= ====== ===== =========== =======
trial change                                            repair segment routed  setup  hold  idle / half full
                                                        cells  inputs  cells   ps     ps    share       mW
===== ================================================= ====== ======= ======= ====== ===== =========== =======
R11   release 1.0 (commit ``6c73a9e``)                  6,160  3,265   61,345  +41.2  +10.2 8.0 / 45.8  24.81
1     option 1, the segment gate under the lane gate    4,061  705     59,490  +33.0  +10.1 7.7 / 45.5  25.26
2     option 3                                          4,019  418     59,432  +33.4  +9.8  7.2 / 43.7  25.19
3     option 2 on option 3: each segment gate placed    4,046  407     59,459  +33.2  +9.9  7.2 / 43.7  25.19
      beside its lane's accumulate gate
4     trial 2, and the macros' clock pins moved up the  3,557  374     n/a     +30.2  +10.2 n/a         n/a
      tree, also onto shared nets
5     trial 2, and the tree's own useful skew (40 ps)   4,019  418     59,432  +33.4  +9.8  n/a         n/a
6     trial 2, and the macros' clock pins moved up      3,485  428     58,792  +29.4  +10.2 6.9 / 43.6  25.09
      their own chains of buffers
7     trial 6, and setup repaired to a 45 ps margin     3,461  371     58,817  +68.7  +10.3 6.9 / 43.5  25.38
8     trial 6, and setup repaired to a 20 ps margin,    3,464  415     58,739  +45.3  +10.2 6.9 / 43.6  25.15
      with a power recovery step
9     trial 8, with BUFx4f and BUFx6f in the tree       4,798  430     60,259  +45.7  +10.3 n/a         n/a
10    trial 8, with placement and repair pricing the    2,962  299     58,613  +30.4  +10.4 6.8 / 43.7  25.71
      power of random inputs
12    trial 8, with a macro moving only onto a net that 3,201  410     58,489  +43.3  +10.2 7.0 / 43.6  25.20
      drives nothing else (taken)
===== ================================================= ====== ======= ======= ====== ===== =========== =======

"Segment inputs" counts the repair cells at the segment registers' data
and scan inputs. Trial 11 was a control on the RTL of release 1.0, with one
signal renamed: synthesis gave the same netlist byte for byte, so the flow
repeats exactly, and the trials above differ from R11 because their
netlists differ.

What each trial showed:

* Options 1 and 3 remove most of the chain's repair cells. Option 1 keeps
  705 at the segment inputs and needs 156 more at the skid buffer's
  entries, which capture from lane 5's branch. Option 3 keeps 418.
* The capture now shares the tree down to the buffer behind the lane gate.
  In trial 12 the worst capture from the accumulators meets hold with 16.7
  ps and no repair cell, with 16.9 ps of reconvergence credit against the
  7.8 ps of R08. The mean clock arrival at each lane's accumulators and at
  its segment differs by 2.2 ps at most.
* Option 2 changed nothing. The placer had already put each segment gate
  within 5 um of its lane's accumulate gate, and one buffer behind the lane
  gate already drives both.
* Without the chain's share, the macro inputs took the largest group (about
  1,240 cells in trial 2). The tree clocked each macro with its drivers,
  and a macro input needs 50 ps of hold. Moving a macro's clock pin up the
  chain of buffers that drives it clocks it earlier and removed about 500
  cells. Trial 4 walked up through any buffer, so that pins joined nets
  with other sinks, and one sample bank macro ended 29 ps later at the
  fast corner than before. Trials 6 and 8 left a macro's own net only, but
  could still join a net with other sinks one level up. The spectra macros
  did so and slowed their neighbours, which left ``prod_valid`` 49 ps late
  against the port registers' mean at the slow corner. Trial 8 failed the
  sign-off command's port skew check for it (49.8 ps against 47.05). Trial
  12 moves a pin only onto a net that drives nothing else and passes.
* The tree builder's useful skew did nothing under the 25 ps skew bound.
  Smaller tree buffers added about 1,300 repair cells.
* Setup ended 29 to 33 ps at the flow's final timing without a margin.
  Trial 6 read 37.3 ps in the sign-off command's timing check, under the 40
  ps that release 1.1 keeps. A 20 ps margin in the repairs from the tree on
  gave 43.3 ps in the flow and 49.8 ps in the sign-off command (trial 12).
* The power recovery step of trial 8 was taken back by the tool (no area
  saved), so trials 8 and 12 ran without it in effect.

The flow of trial 12 is commit ``05cd207``. In trial 12 the sign-off
command's timing check read setup +49.8 ps and hold +10.0 ps, and its
clocks and electrical checks passed.

Full-load power
---------------

Every trial with the new RTL reads 25.1 to 25.7 mW at full load against
24.81 mW in R11, and none meets the target of release 1.1. Idle and
half-load power fell, and with them both shares. Three trials aimed at the
power: the recovery step (no change), smaller tree buffers (not usable for
the hold cells they cost) and power-priced placement (25.71 mW, since its
random inputs do not stand for the workload). Against R11, trial 12 spends
0.35 mW more in combinational cells, 0.08 mW more in the clock tree and
0.04 mW less in registers. A scratch analysis, not kept, gave each cell's
power to the registers that its output reaches first. It put about 0.21 mW
of the difference in cells that reach no register, the largest of them
buffers that setup repair added for the 20 ps margin, 0.08 mW in the dump
unit's new multiplexer and enables, and 0.05 mW in the multiply, which
synthesis mapped with 120 more cells. The dump unit's registers use 0.035
mW less than in R11, since five of the six segments no longer shift
through each drain. The row stays missed and is listed in the README.

Unchecked here
--------------

The trials ran in a scratch copy of the flow, and only trial 12 was read by
the sign-off command beyond timing. Trials 4, 5 and 9 were not measured for
power. Routed cells of trial 4 were not counted.
