R07: host reset and read fixes, scan chains by clock gate
=========================================================

Commit ``1513783``, rebuilt by ``make signoff SIGNOFF_ARGS=--record`` from a
clean clone: every stage from synthesis to GDS and views, the sign-off
command on every check, then the project's own checks. The verdict line::

  SIGNOFF PASS marfa_corr: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

Three changes since R06 went into it. Findings 12 and 14 of *Marfa-CORR
design review* changed the RTL (``5874685``). The host reset passes a third
register that loads only at the end of cycles with ``div2_phase`` low, and
context reads go through a read register of 96 flops (part 0 is never
answered from it, so synthesis keeps only bits 32 to 127), with its word
address and a valid flag. The bench gained the tests of findings 11 to 14
(``9282f1b``). Before the fixes, its output monitor failed at the host
resets whose pin fell with ``div2_phase`` low::

  AXI4-Lite outputs changed at edge 83263, which ends a cycle with
  div2_phase low

and the whole-read test failed with parts of the written-back word::

  read 13f4: data eac2933c, expected bee4cd3c

The third change is in the layout (``1513783``). Hold repair was the
largest single use of cells in R06, and most of it sat on scan hops between
two gated branches of the clock tree. Such a hop shares only the top of the
tree, so the 5% clock derates on the rest of both branches cost it 10 to 20
ps of hold at the fast corner. Each chain now takes the flops of one clock
net after another inside its strip, so that most hops stay inside one
gate's subtree. A trial placement with the chains ordered along a walk of
the whole core, gate by gate, also cut the repair but added 3.5% of signal
wire, against 1.8% for the order by strip. The floorplan now takes the core
size frozen with the RTL. Sized from the new synthesis, the core would
have grown by 0.43 um in width and one row in height.

The R07 RTL with the R06 chain order was also taken through the flow, on
the same synthesized netlist. That run is the "old order" column.

================================ ============ ============ ============
figure                           R06          old order    R07
================================ ============ ============ ============
cells added by hold, tree stage  n/a          7,232        2,461
hold cells in the routed design  about        9,889        6,160
                                 12,300
cells in the routed design       66,692       n/a          61,345
signal wire length               357,905 um   366,608 um   373,265 um
setup slack, SS, func            +34.1 ps     +69.7 (flow) +46.9 ps
hold slack, FF                   +7.7 ps      +8.1 (flow)  +10.1 ps
synthesized cells                51,334       51,274       51,274
starting utilization             53.0%        52.9%        53.1%
power, full load                 69.43 mW     n/a          69.37 mW
static drop VDD / VSS            0.54 / 0.63% n/a          0.62 / 0.47%
mutants caught, all / control    93% / 95%    n/a          93% / 95%
verdict                          PASS         not run      PASS
================================ ============ ============ ============

The "old order" figures are the flow's own, not the sign-off command's. The
flow's setup figure moves by tens of picoseconds between placements that
differ only in detail, so the drop from +69.7 ps to +41.2 ps at the same
stage of the flow is not all due to the new order. The sign-off command
read +46.9 ps.

The checks of the run, with their times in seconds::

  PASS  bench        14 of 14 items passed, 129 s
  PASS  coverage     3 of 3 items passed, 165 s
  PASS  equiv        6 of 6 items passed, 321 s
  PASS  slack        36 of 36 items passed, 395 s
  PASS  lvs          7 of 7 items passed, 651 s
  PASS  gatesim      22 of 22 items passed, 1185 s
  PASS  power        3 of 3 items passed, 1336 s
  PASS  routing      6 of 6 items passed, 1352 s
  PASS  mutants      2 of 2 items passed, 1398 s
  PASS  drc          3 of 3 items passed, 1466 s
  PASS  ir           2 of 2 items passed, 1597 s

The other 17 checks passed too. The DRC deck ran on 85 of the die's 425
windows, as the command draws them for a die of this size, and counted
53,961 markers of 14 rules that stock blocks also break. The rest of the die
went unchecked by it. Paths through the macros rest on their typical-only
views, so those slacks are estimates. The worst hold path is now a scan hop
inside the sequencer (``u_pass_seq.read_word[53]`` to ``read_word[113]``),
and the worst setup path is still an accumulator loop of a lane. Of the
6,160 hold cells of the final netlist, about 4,150 lead to register data
inputs and about 1,010 to scan inputs, counted by following each cell's
output to the first register pin.

The project's own checks on the final netlist of this run, from
``make checks``::

  CLOCK GATING PASS: 99.96% of 12908 flip-flops behind a clock gate
    (5 ungated), limit 92% at least
  VT MIX PASS: SLVT 4.1% of 61345 cells, limit 35% at most
  RESET X PASS: 0 unknown of 5030 control output samples in 502 cycles
  SCAN SHIFT PASS: 16 of 16 chains shift correctly, lengths 806 to 807
  POWER PASS: half 45.8% (limit 60%), idle 8.0% (limit 15%) of full load
    24.810 mW, standard cells only, typical corner, loads from extracted
    parasitics; activity of the bench runs test=workload 185805 to
    205094 ns, test=half and test=idle 49637 to 68927 ns
  UTILIZATION PASS: starting utilization 53.1%, 53.8% after placement

The whole ``make signoff`` took 39 minutes of wall time on the shared
machine. ``runs/signoff.csv`` holds this run's figures.
