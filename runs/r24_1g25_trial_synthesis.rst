R24: trial synthesis of the 1.25 GHz grade
==========================================

The frozen RTL with release 1.2's change, in the copy under ``build/1g25``,
with the frozen synthesis script and the functional constraints at 800 ps,
slow corner, LVT with SLVT allowed, eight threads
(``make synth DERIVATIVE=1g25``), then the floorplan and placement in
release 1.2.1's outline (``make place DERIVATIVE=1g25``).

Two attempts
------------

The first attempt (commit ``a46f5db``) read the copy of the functional
constraints under ``build/1g25/constraints``. Synthesis refused that copy's
source of ``constraints/common.sdc``, a folder it may not read from there::

  Warning: [SDC-002] build/1g25/constraints/func.sdc:13: couldn't read
  "constraints/common.sdc": no such file in the folders that may be read

So it built for 800 ps without the uncertainty, the derates, the drivers
and the loads. The layout still read its constraints in full and placed at
+37.4 ps (R25 took this netlist to a first layout). The fix (``a29d362``
in ``tools/``) gives synthesis the repository's ``constraints`` folder to
read from. The frozen design's netlist stayed the same byte for byte with
it.

The second attempt (commit ``a29d362``) read the constraints in full.

=================== ============ ============ ==================
item                release 1.2  first        second (kept)
                    (941 ps)     attempt      attempt
=================== ============ ============ ==================
cells               51,126       51,266       51,704
registers           12,866       12,866       12,866
cell area um2       7,688.7      7,717.6      7,755.8
full adders         2,338        2,249        2,065
estimate, worst     n/a          -8 ps        +14 ps
placed setup, SS    +38.7 (R15)  +37.4        +44.5
=================== ============ ============ ==================

No register was added and no RTL patch was needed. The extra cells are
faster adders: at 800 ps synthesis keeps 8 or 9 full adders at the bottom of
each accumulator and NCO chain and looks ahead over the rest. Each lane
takes 5,085 to 5,276 cells (5,030 to 5,234 at 941 ps), the spectral
multiply 5,935 (5,595).

The netlist's own worst path, before the layout's buffering, is the
spectral multiply's adder from the flight register, at +1.9 ps::

  Endpoint u_spec_mul.high_real_real[1][14]$_DFF_P_/D, slack 1.9031,
  from u_spec_mul.flight_sof$_SDFF_PP0_/CLK

Placed timing
-------------

The placement's setup slack at the slow corner, with scan flops, clock
gates, 5% OCV and 28 ps of uncertainty and ideal clocks, is +44.5 ps
against the bar of -40 ps (5% of the period), so no path needed work before
the clock tree. The worst paths by class:

======================================================== =========
path                                                     slack ps
======================================================== =========
spectral multiply, ``beat_count`` to ``low_imag_real``   +44.5
carrier NCO, ``carrier_rate`` to ``theta[31]``           +44.8
spectral multiply, other product bits                    +47.1 to
                                                         +48.0
resets to their synchronizers (bound of 470 ps)          +395.8
======================================================== =========

Hold at the fast corner was -11.8 ps before the tree, as expected with
ideal clocks.
