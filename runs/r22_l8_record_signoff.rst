R22: whole sign-off of the eight-lane derivative, recorded
==========================================================

Commit ``5715169``, in the working checkout, on the layout of R21. The
sign-off command ran with ``--record`` on ``signoff/marfa_corr_l8.toml``
(39 min 42 s). While it ran, commit ``5226dc0`` moved the eight-lane cases
from ``build/l8/cases`` to the committed ``tests/cases/l8``, which hold the
same files (``make check-cases DERIVATIVE=l8``), so the later bench, gate
and mutant runs read the committed copy. The verdict line::

  SIGNOFF PASS marfa_corr_l8: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, record

Nothing is pending. The ``record`` check wrote the derivative's 17 figures
to ``runs/signoff.csv`` beside those of the frozen design and its change,
which stay as they were, and that file is committed in ``03aedf8``. The
build at commit ``7fdceb9`` gave the signed-off routed database byte for
byte (MD5 ``c6b4599936dffb8ffb0c8e36202b9284``).

Sign-off figures
----------------

=================================== ======================= ===========================
figure                              limit                   R22
=================================== ======================= ===========================
setup, func, SS / TT / FF           0 after 28 ps, 5% OCV   +76.5 / +188.5 / +230.5 ps
hold, func, FF / TT / SS            0 after 10 ps, 5% OCV   +10.53 / +17.34 / +29.54 ps
setup / hold, shift, SS             0                       +419.2 / +29.5 ps
port skew, func                     47.05 ps                12.7 ps (432 port registers)
clock slew at the pins, TT          60 ps                   28.7 ps
cells (size check)                  64,000 planned,         63,783 logic cells, 63,900
                                    96,000 at most          synthesized
die area                            46,105 um2              46,104.9 um2
replay of 16 passes                 107,520 cycles          106,807 cycles
static drop, VDD / VSS              2%                      0.48% / 0.62%
power, workload, TT                 none                    73.0 mW with the macros
coverage, lines / branches          90%                     99.8% / 99.0%
mutants, all / control              85% / 70%               96.7% / 95%
DRC                                 no class beyond stock   0 (98 of 486 windows)
router violations, opens, shorts    0                       0, 0, 0
=================================== ======================= ===========================

Equivalence (``equiv``) of the final netlist with the synthesized one, and
``rtl`` of the synthesized netlist with the eight-lane RTL, passed, each over
185 outputs, 16,129 registers and 1,251 macro inputs. The bench's eleven
runs passed on the RTL, and on the synthesized and the final netlists from
three random starts and from all ones. The three planted clock gate faults
were caught by the gate activity check on the derivative, the dump segment
fault as ``u_dump_out.g_segment[5].u_segment_gate open in the half window``.

Two mutants survive, the ones that survive at six lanes: the reset of
``sum_valid`` in the multiply and the ``reset`` term of its unit gate
(*Marfa-CORR specification*, section Verification).

The worst setup path is in the multiply, ``product_imag_real[1][0]`` to
``sum_imag[1][19]``. The worst drop lies at clock buffers on both rails, as
at six lanes.

Own checks
----------

``make -k checks DERIVATIVE=l8`` ran beside the sign-off command, on the
same layout (26 min 43 s on four cores):

============================== ======================================
check                          result
============================== ======================================
``check-gating``               99.97% of 16,128 flops, 5 ungated
``check-vt``                   SLVT 6.2% of 74,279 cells
``check-reset``                0 unknown of 5,030 samples
``check-scan``                 16 of 16 chains of 1,008 flops shift
``check-power``                idle 6.4%, half 46.2% of 31.50 mW
``check-util``                 52.9% at the floorplan, 53.9% placed
``check-gate-activity``        116 of 116 gates meet the rules
``spare-report``               1,050 spares, 1.41%, 17.89 um
============================== ======================================

The power table (``build/l8/flow/reports/power_loads.rpt``, standard cells
at the typical corner, in mW):

====== ========= ======== ======= ======== ======== ========
load   switching internal leakage standard of which macros
                                  cells    clock
====== ========= ======== ======= ======== ======== ========
idle   0.639     1.220    0.141   2.000    1.096    21.173
half   5.017     9.409    0.139   14.564   3.505    21.173
full   11.208    20.153   0.135   31.496   6.426    26.896
====== ========= ======== ======= ======== ======== ========

Hold repair
-----------

``make hold-report DERIVATIVE=l8`` counts 4,575 repair cells, against 2,443
at six lanes (R15). The macro inputs take 1,339 of them, against 385. At six
lanes the clock pins of five macros moved up their own buffer chains after
the tree was built, which the flow does where a macro's clock net has no
other sink. At eight lanes the tree gave each macro a leaf buffer of its
own, but every such buffer hangs on a net that also feeds two to four other
buffers or a clock gate, read on ``build/l8/flow/4_cts.odb``. The flow never
moves a macro's pin onto such a net, whose other sinks it would slow, so no
pin moved ("macro clock: 0 tree buffers removed"), and the macro inputs
take about one cell each, as in release 1.0. The dump segments' inputs take 455
(263 on scan hops), against 399. No target bounds the count, and hold is
met. This is listed as an open item of the derivative.

The views
---------

``make views views-check DERIVATIVE=l8`` then wrote the hand-off views into
``build/l8/views`` from the same routed database and read them back::

  VIEWS PASS: 11 checks passed
  views: PASS  liberty ss   cell marfa_corr, 363 pins linked, port setup
               slack within 0.7 ps of the netlist's
  views: PASS  liberty ff   cell marfa_corr, 363 pins linked, port hold
               slack within 2.9 ps of the netlist's

The netlist and SPEF views with the ``func`` SDC view gave +72.6 ps of
setup at SS and +10.8 ps of hold at FF.
