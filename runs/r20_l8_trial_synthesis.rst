R20: trial synthesis of the eight-lane derivative
=================================================

Commit ``5715169``: the frozen RTL with release 1.2's change and
``l8/lanes.patch`` (``LANES`` = 8), in the copy under ``build/l8``, with the
frozen synthesis script, slow corner, LVT with SLVT allowed, 941 ps, eight
threads (``make synth DERIVATIVE=l8``).

Synthesis gives 63,900 cells, 0.2% under the 64,000 that the derivative's
limits plan, so the planned size stands. R01 gave 63,671 at eight lanes on
the RTL of its commit ``6fd5116``.

================== ================ ========== ================
unit               cells            registers  area um2
================== ================ ========== ================
each lane          4,977 to 5,205   1,173      741.0 to 762.9
``u_dump_out``     9,050            3,242      1,477.7
``u_spec_mul``     5,683            1,301      851.7
``u_pass_seq``     3,089            838        478.6
``u_code_fetch``   2,653            487        385.0
``u_host_if``      2,412            678        359.3
``u_smp_buffer``   703              194        105.9
top and resets     155              4          8.3
total              63,900           16,128     9,626.1
================== ================ ========== ================

The macros add 12,383.5 um2 (Liberty). Against six lanes (51,126 cells for
the same patched RTL, run R16), the two more lanes add about 10,000 cells,
the dump chain 2,183 for its two more segments, the sequencer 512 and the
host interface 334.

Worst endpoints by the synthesis estimate::

  u_spec_mul sum_imag[0][19]                      +5.9 ps
  u_spec_mul sum_imag[1][19]                     +11.4 ps
  u_spec_mul sum_real[0][19]                     +25.0 ps
  g_lane[5] accumulator_i[143]                   +26.4 ps

Outline
-------

The floorplan script, run once without the six-lane outline, sized the core
from this netlist by the method of *Marfa-CORR specification*, section Sizes
and margins: 10,801.8 um2 of cells with every flop at scan-flop size and
12,608.4 um2 of macro footprints at 53% give 44,170 um2, a height of
171.60 um, rounded to 636 rows (171.720 um), and a width of 257.580 um
(4,770 sites), 52.9%. That outline was then frozen in the derivative's settings (now
``l8/layout.mk``), and
``signoff/marfa_corr_l8.toml`` holds the die (261.900 x 176.040 um) to
46,105 um2.

The bench's eleven runs passed on the eight-lane RTL with cases written for
eight lanes, and the ``workload`` run measured a replay of 106,807 cycles,
713 under the specification's limit.
