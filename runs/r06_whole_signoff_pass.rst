R06: whole sign-off passes
==========================

Commit ``cc73de0``, rebuilt by ``make signoff SIGNOFF_ARGS=--record`` from a
clean clone: every stage from synthesis to GDS and views, the sign-off
command on every check, then the project's own checks. The verdict line::

  SIGNOFF PASS marfa_corr: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

Two changes since R05 decided it. The four unread low address bits are
listed under ``[[allow]]`` with their reason (``b47cc56``), which cleared
``structure``. The M9 straps now stand 6.08 um apart instead of 12.16 um
(``cc73de0``). The drop map of R05 showed the worst nodes at the ends of
channel rows that crossed a single strap of their net, where the current ran
up to 11.7 um along the thin M1 and M2 rails from the nearest stack, about
1.2 mV per um. More stack columns on the old straps lowered the worst VDD
node only from 16.9 to 13.9 mV in the flow's estimate, while the halved
pitch took it to 5.0 mV.

================================ ============ ============
figure                           R05          R06
================================ ============ ============
static drop VDD                  1.93%        0.54%
static drop VSS                  1.29%        0.63%
setup slack, SS, func            +34.7 ps     +34.1 ps
hold slack, FF                   +7.7 ps      +7.7 ps
clock skew                       30.4 ps      22.6 ps
signal wire length               357,384 um   357,905 um
mutants caught, all / control    90% / 85%    93% / 95%
verdict                          FAIL         PASS
================================ ============ ============

The checks of the run, with their times in seconds::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 70 s
  PASS  structure    7 of 7 items passed, 87 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 118 s
  PASS  bench        14 of 14 items passed, 127 s
  PASS  placement    4 of 4 items passed, 170 s
  PASS  coverage     3 of 3 items passed, 180 s
  PASS  crossings    3 of 3 items passed, 196 s
  PASS  equiv        6 of 6 items passed, 275 s
  PASS  grid         7 of 7 items passed, 325 s
  PASS  rtl          6 of 6 items passed, 472 s
  PASS  electrical   13 of 13 items passed, 575 s
  PASS  parasitics   3 of 3 items passed, 580 s
  PASS  corners      11 of 11 items passed, 587 s
  PASS  slack        36 of 36 items passed, 588 s
  PASS  lvs          7 of 7 items passed, 653 s
  PASS  macros       15 of 15 items passed, 862 s
  PASS  gatesim      22 of 22 items passed, 1066 s
  PASS  exceptions   3 of 3 items passed, 1125 s
  PASS  constrained  19 of 19 items passed, 1126 s
  PASS  clocks       10 of 10 items passed, 1126 s
  PASS  sdc          20 of 20 items passed, 1127 s
  PASS  mutants      2 of 2 items passed, 1198 s
  PASS  power        3 of 3 items passed, 1213 s
  PASS  routing      6 of 6 items passed, 1338 s
  PASS  drc          3 of 3 items passed, 1400 s
  PASS  ir           2 of 2 items passed, 1506 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared

The DRC deck counted 53,714 markers of 14 rules that stock blocks also
break, which the command does not judge, against 34,983 of 13 rules in R05.
The extra stacks roughly doubled the via rules among them, and M4.S.4 is
new to the list. The deck ran on 85 of the die's 425 windows of 10 um,
which the command draws for a die of this size, so the rest went unchecked
by it. Timing paths through the macros rest on their typical-only
views, so those slacks are estimates, as the command notes.

The project's own checks on the final netlist of this run, from
``make checks``::

  CLOCK GATING PASS: 99.97% of 12802 flip-flops behind a clock gate
  VT MIX PASS: SLVT 3.5% of 66692 cells, limit 35% at most
  RESET X PASS: 0 unknown of 5030 control output samples in 502 cycles
  SCAN SHIFT PASS: 16 of 16 chains shift correctly, lengths 800 to 801
  POWER PASS: half 45.3% (limit 60%), idle 7.3% (limit 15%) of full load
    25.031 mW, standard cells only, typical corner, loads from extracted
    parasitics; activity of the bench runs test=workload 185805 to
    205094 ns, test=half and test=idle 49637 to 68927 ns
  UTILIZATION PASS: starting utilization 53.0%, 53.7% after placement

The whole ``make signoff`` took 39 minutes of wall time on the shared
machine.
