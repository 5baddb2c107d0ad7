Marfa-CORR integration
======================

``marfa_corr`` is the Galileo E1 correlator bank of the receiver, hardened as
one flat block on ASAP7 for 941 ps (1.0625 GHz) at the slow corner (SS,
0.63 V, 100 C). The chip has one such block. It has six correlator lanes and
tracks 96 channels. It takes samples from the front end's decimator and bins
from the forward FFT on its west side, sends dumps to the tracking processor
and products to the inverse FFT on its east side, and is loaded by the host
over AXI4-Lite on its north side.

Views
-----

===================== ==========================================================
view                  contents
===================== ==========================================================
GDS                   full layout of the block with the macros merged
LEF                   outline, pins, supply straps and obstructions
Liberty, SS and FF    port timing of the block at the slow and fast corners,
                      for setup and for hold
scan netlist          gate-level Verilog after scan stitching, with the 16
                      chains in place
SPEF                  parasitics extracted from the routed block
SDC, ``func``         clock at 941 ps, port budgets and the two-cycle host
                      paths
SDC, ``shift``        clock at 10 ns for scan shift with ``scan_en`` high
===================== ==========================================================

The macros have a typical-only timing model. Figures in these views that
involve a macro path inside the block are estimates for that reason.

The die is 249.3 by 167.7 um. The block uses M1 to M7 for signals and M9 for
its supply straps, with M8 straps over the macros, so chip signals cannot be
routed over it. Treat the whole outline as blocked on all layers.

Clock and phase
---------------

All registers and macros of the block run on ``clk`` at 1.0625 GHz. The host
bus runs at 531.25 MHz and must come from the same divider as ``clk``, so that
each rising bus edge falls on a rising edge of ``clk``. ``div2_phase`` must
be high in each ``clk`` cycle that ends on a rising bus edge and low in the
others. Take it from the divider that makes the bus clock.

The block samples its ``axil_*`` inputs only at the end of cycles with
``div2_phase`` high and changes its ``axil_*`` outputs only at those edges.
Its SDC treats these ports as two-cycle paths, which is correct only while
the bus master runs on the bus clock in phase with ``div2_phase``.

The port budgets count from the mean arrival of ``clk`` at the block's
registers. Balance the chip's clock tree so that the clock reaches the
block's registers together with the registers of the neighbouring blocks.
The latency of the block's own tree from the ``clk`` pin to its registers,
at both corners after routing, is given in *Marfa-CORR specification*,
section Clocking.

In scan shift ``clk`` runs at 100 MHz with ``scan_en`` high. A capture cycle
with ``scan_en`` low is covered by the ``func`` constraints.

Reset sequencing
----------------

``rst_core_n`` and ``rst_axil_n`` are active low and asynchronous at the
pins. Each passes through a two-stage synchronizer, and ``clk`` must run
while a reset is low, because the synchronizers need its edges. Hold a reset
low for at least four ``clk`` cycles. The two resets can be asserted and
released in any order, and each can be applied alone in mid-traffic. What
each does alone is given in *Marfa-CORR interface*, section Clocks and
resets.

The memories keep their contents through either reset, and the host can load
them while ``rst_core_n`` is still low. A bring-up goes as follows:

1. Start ``clk`` and ``div2_phase`` and hold both resets low.
2. Release ``rst_axil_n``. The bus slave raises its ready signals a few bus
   edges later and takes the first transfer at the bus edge after they rise,
   as given in *Marfa-CORR interface*, section Clocks and resets.
3. Load the codes, the spectra, the context state and rate words,
   ``LANE_CFG`` and ``CHAN_EN``. Then set ``CTRL.TRACK`` and, for
   acquisition, ``CTRL.SEARCH``.
4. Release ``rst_core_n``. ``smp_tready`` then rises, and sample beats are
   accepted.

Pins
----

===== ================================================ ====== =====
side  ports                                            pins   layer
===== ================================================ ====== =====
west  ``smp_*``, ``fft_*``                             68     M4
east  ``dump_*``, ``prod_*``                           144    M4
north ``axil_*``, ``clk``, ``rst_core_n``,             151    M5
      ``rst_axil_n``, ``div2_phase``, ``scan_*``
south none
===== ================================================ ====== =====

The macro row lies along the south edge, and the west and east pins lie in
the upper part of their edges, above the row. The LEF gives each pin's
position. Place the decimator and the forward FFT to the west, the inverse
FFT and the path to the tracking processor to the east, and the host bus to
the north.

Power
-----

Connect ``VDD`` and ``VSS`` to the block's M9 straps, which repeat every
6.08 um for each net. The static drop inside the block must stay at or
under 2% of the supply on each rail, measured from the M9 straps at full
load. This 2% is the block's share of the drop. The chip's own drop from its
supply to the straps adds to it, and the chip's budget must allow for the
sum.

The sign-off command measured 0.62% on ``VDD`` and 0.47% on ``VSS`` inside
the block (run R07), with the macros at the specification's power figures.
*Marfa-CORR specification*, section Power grid, gives the figures.

Scan
----

The block has 16 scan chains of 806 or 807 flops, from ``scan_in[i]`` to
``scan_out[i]``. Hold ``scan_en`` high to shift, at up to 100 MHz, and low
in functional operation. ``scan_en`` also opens all clock gates of the
block. Each flop of a chain inverts its data, because the ASAP7 scan flop
has only an inverted output. Whether a chain returns its input inverted
therefore depends on its length, which the scan netlist gives with the order
of each chain. The macros are not in the chains.

Port budgets
------------

The port budgets are given in *Marfa-CORR specification*, section Port
budgets, as external delays in picoseconds. The chip must deliver each input
and take each output within its share, counted from the mean clock arrival
described above. The block's timing assumes a ``BUFx2_ASAP7_75t_R`` driver on
each input and a 5 fF load on each output. The block meets hold with no
external delay. Clock skew between the block and a neighbour comes out of
the neighbour's share.

Sources and sinks
-----------------

The front end delivers one beat of four samples in 80 cycles (53.125 MS/s)
and follows AXI4-Stream rules. ``smp_tready`` is low while the block is in
core reset, while ``CTRL.TRACK`` is clear, and while the next bank to fill
still holds a block that has not finished its 16 passes. The front end must
then hold its beat, and ``STATUS.OVERRUN`` records a stall while
``CTRL.TRACK`` is set. At the stated rate no overrun occurs while the dump
sink keeps up.

The forward FFT sends two bins a cycle on ``fft_valid`` in frames of 1,024
beats, with ``fft_sof`` on the first beat, and has no handshake. Beats count
only while ``CTRL.SEARCH`` is set. The products leave seven cycles later on
``prod_valid`` and ``prod_sof``, also without a handshake. The inverse FFT
must therefore take each beat that ``prod_valid`` marks.

The dump sink follows AXI4-Stream rules and may stall with ``dump_tready``,
which drives only a two-entry skid buffer. The replay time holds for a sink
that takes the ``8 * LANES`` beats of each pass (48 with six lanes) before
the next pass ends. A slower sink makes the replay wait, and a long enough
wait overruns the sample banks.

The host software reads a channel's state word with part 0 first. That read
takes the whole word into the block's read register, and the reads of parts
1 to 3 of the same word that follow come from it, so they belong to one state
even when the sequencer writes the word back in between. A write of any
context word, or a host reset, ends this, and the next read goes to the
memory again.
