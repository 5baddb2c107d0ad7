R25: first layouts of the 1.25 GHz grade and the macro clock branches
=====================================================================

Layouts of the grade to the routed database and the stream in release
1.2.1's outline (``make final DERIVATIVE=1g25``, eight threads), the first
on R24's first netlist, the others on its second, with four ways of clocking
the macros. Trials that no commit holds were run in scratch copies of the
checkout with the script changed as described.

First layout
------------

Commit ``a46f5db``, R24's first netlist, the frozen design's macro clock
advance (a macro's pin moves up a chain of buffers that drives it alone, by
up to 70 ps at the slow corner). The flow read +36.4 ps of setup at the slow
corner and +10.8 ps of hold at the fast one after the ECO round. A partial
run of the sign-off command on it passed all 14 checks that it ran (lock,
design, size, frozen, electrical, parasitics, corners, slack, power,
exceptions, constrained, clocks, sdc, ir)::

  PASS  frozen       3 of 3 items passed, 460 s
  PASS  slack        36 of 36 items passed, 595 s
  figures: synth_cells=51266 power_mw=81.344 period_ns=0.8
  setup_slack_ns=0.040426 hold_slack_ns=0.010525

The frozen check kept release 1.2.1's pins, pin order and outline. The
flow moved six macros up one buffer each, 10 to 11 ps, and left three on
their tree latency. The macro inputs took 420 or more hold cells (the hold
report then listed only its 25 largest groups).

Macro clock branches
--------------------

At eight lanes the same advance moved no macro, because each macro's leaf
buffer shared its net with other sinks. The grade therefore gives each macro
a buffer of its own (``flow/macro_branch.tcl``). The four ways below ran on
R24's second netlist with everything else equal. The hold report counts the
repair cells by the pin that each serves.

================================ ======== ======== ========= =========
macro clocking                   repair   at macro setup,    hold,
                                 cells    inputs   flow (ps) flow (ps)
================================ ======== ======== ========= =========
chains only, as in release 1.2.1 3,675    888      +37.1     +10.9
branch from the highest net      3,077    366      +39.4     +10.8
within 70 ps of the macro's own
latency, placed at its leaf
(kept, ``20daa56``)
branch within 70 ps of the       4,209    540      +32.4     +10.8
drivers' mean, placed beside
the tree net's driver, the
clock port's net allowed
the same, placed at the leaf,    3,196    416      +32.0     +10.8
the clock port's net left out
================================ ======== ======== ========= =========

With the kept branches every macro sits ahead of the registers that drive
it, by 13.4 to 69.1 ps at the slow corner and 8.9 to 41.2 ps at the fast
one (clock report after the tree). The code macros, which the tree had
clocked about 28 ps after their drivers, end only 13 to 15 ps ahead, and
they take 343 of the 366 macro-input cells. Branches measured against the
drivers' mean moved the code macros 36 ps ahead but cost more cells
elsewhere: placed beside a high tree net's driver, the branches hung long
wires on that net and on the clock port's, which moved whole subtrees and
gave 1,166 cells on logic pins, and placed at the leaf they still took 416
at the macro inputs. Neither was taken.

The kept layout
---------------

Commit ``a149ab2``. The flow reads +39.4 ps of setup at the slow corner and
+10.8 ps of hold at the fast corner, 1.13% of static drop on ``VDD`` and
1.06% on ``VSS`` (its own estimate with the scaled macro power). Routing
ended with no overflow and no violation. Paths into the macros keep at
least 188.7 ps of setup and paths out of them at least 377.1 ps (flow
extraction, slow corner).

The routed design has 64,190 cells besides fill, 1,016 more than release
1.2.1 (``flow/cell_classes.py``): 994 more logic cells and 385 fewer full
adders (faster adders), 256 fewer repair buffers, 656 more hold cells and 7
more clock tree cells.
