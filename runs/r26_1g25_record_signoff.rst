R26: whole sign-off of the 1.25 GHz grade, recorded
===================================================

Commit ``ac24930``, the layout of R25 that was kept (R24's second netlist,
macro clock branches), built by ``make signoff-level DERIVATIVE=1g25
SIGNOFF_ARGS=--record`` in 48 minutes: the views, the sign-off command with
``--record`` on ``signoff/marfa_corr_1g25.toml`` in both modes, and the
own checks.

The first start of this run stopped in the views: setup repair had put a
``CKINVDCx20`` on a scan hop of chain 5, which the chain tracer did not
know (``Error: views.tcl, 116 chains: chain 5 meets CKINVDCx20_ASAP7_75t_L
rebuffer2446 at pin Y``). The tracer and the own checks' inverter test take
clock inverters since ``ac24930``, and the run was started again.

Verdict
-------

::

  PASS  frozen       3 of 3 items passed, 677 s
  PASS  slack        36 of 36 items passed, 484 s
  PASS  mutants      2 of 2 items passed, 1477 s
  PASS  power        3 of 3 items passed, 1519 s
  PASS  ir           2 of 2 items passed, 1827 s
  PASS  faults       3 of 3 items passed, 33 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS marfa_corr_1g25: 30 passed; not applicable: antenna, rebuilt, levels, record

``runs/r26_1g25_signoff_excerpt.txt`` holds the verdict lines and the
chosen items, and ``runs/signoff.csv`` the 17 recorded figures.

================================== ================ ==========================
target                             limit            R26
================================== ================ ==========================
setup, SS, ``func``                met at 800 ps    +32.8 ps (``dump_tready``)
hold, FF and SS                    met              +10.28 ps (FF), +31.8 (SS)
shift                              10 ns            setup +402.5 ps
size check                         75,000           51,598 counted
outline and pins (frozen check)    unchanged        0 changes in pins, order,
                                                    outline
die area (goal)                    41,804 um2       41,803 um2
replay (goal)                      107,520 cycles   106,751 cycles
static drop                        2% a rail        VDD 0.57%, VSS 0.73%
port skew                          40 ps            12.7 ps
mutants, all / control             85 / 70%         93.3 / 95%
coverage, lines / branches         90%              99.8 / 99.0%
================================== ================ ==========================

The bench's eleven runs, the dump beat runs and the gate-level runs from
three random starts and from all ones passed at 0.800 ns. DRC ran on 85 of
the die's 425 windows with no violation beyond the 15 rules that stock
blocks break. Equivalence and the RTL check passed.

Own checks
----------

::

  CLOCK GATING PASS: 99.96% of 12866 flip-flops behind a clock gate (5 ungated), limit 92% at least
  VT MIX PASS: SLVT 7.1% of 59593 cells, limit 35% at most (LVT 92.9%, RVT 0.0%)
  RESET X PASS: 0 unknown of 5030 control output samples in 502 cycles (rtl)
  SCAN SHIFT PASS: 16 of 16 chains shift correctly, lengths 804 to 805, 12866 of 12866 flops chained
  POWER PASS: half 44.2% (limit 60%), idle 7.0% (limit 15%) of full load 29.937 mW (limit 32.5 mW)
  UTILIZATION PASS: starting utilization 53.2% (2_floorplan.def), target 53% within 1 points, 54.2% after 3_place.def
  GATE ACTIVITY PASS: 96 of 96 gates meet the rules
  DUMP BEAT PASS: 4 of 4 runs pass (rtl), 895038 cycles checked; 8 of 8 mutants caught
  DUMP BEAT PASS: 4 of 4 runs pass (7_final), 895038 cycles checked
  PINS PASS: 365 pins and the die of marfa_corr.lef kept in build/1g25/views/marfa_corr.lef
  SPARES PASS: 810 spares in 54 islands, 0 used, farthest row point 19.36 um from an island (limit 20 um)
  VIEWS PASS: 11 checks passed

The comparison of the views with this run's timing, port by port, was
written after the run (``e9f6814``) and run on its output::

  VIEWS SIGNOFF PASS: 638 port checks compared, model at most +12.4 ps looser than sign-off,
  bound 13 ps; 72 inputs without a sign-off path not compared

The largest optimism is on ``fft_data[47]`` (12.4 ps, setup) and
``scan_in[6]`` (12.2 ps, setup). The spare report's excerpt is
``runs/r26_1g25_spare_cells.rpt``, and the layout picture
``doc/layout_1g25.png``.

Hold repair
-----------

``make hold-report DERIVATIVE=1g25``::

  hold WNS, fast corner 10.8 ps
  repair cells: 3077
  by the pin served: macro 366, data 1594, scan 883, logic 234, port 0

Not checked
-----------

The fakerams have no layout, so DRC and LVS take them as black boxes and
their power is Liberty's with the scaled supply figures. The views of the
resets and 72 inputs whose paths are never the worst at their endpoint were
not compared with sign-off. The growth of hold cells at data pins (1,594
against 790 in release 1.2.1) was not traced.
