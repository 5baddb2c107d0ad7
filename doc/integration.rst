Marfa-CORR integration
======================

``marfa_corr`` is the Galileo E1 correlator bank of the receiver, hardened as
one flat block on ASAP7 for 941 ps (1.0625 GHz) at the slow corner (SS,
0.63 V, 100 C). The chip has one such block. It has six correlator lanes and
tracks 96 channels. It takes samples from the front end's decimator and bins
from the forward FFT on its west side, sends dumps to the tracking processor
and products to the inverse FFT on its east side, and is loaded by the host
over AXI4-Lite on its north side.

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

From the fourth rising edge of ``clk`` with ``rst_core_n`` low, the dump
port reads zero on ``dump_tdata``, ``dump_tuser`` and ``dump_tlast`` in every
cycle with ``dump_tvalid`` low, so that the chip's gate-level simulation sees
no unknown value there once the reset has acted. Only the first three cycles
after a later fall of ``rst_core_n`` are exempt. Before the first reset the
port is undefined.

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

The sign-off command measured 0.57% on ``VDD`` and 0.45% on ``VSS`` inside
the block (run R28) at 69.2 mW, its power check's figure, which counts the
macros at their Liberty power with the specification's macro figures added.
*Marfa-CORR specification*, sections Power grid and Power figures, gives the
figures.

Power by load
~~~~~~~~~~~~~

The table gives the block's power in three load cases, from the project's
power check on the final netlist of run R28, with the bench's own
activity, at the typical corner (TT, 0.7 V, 25 C) and with the parasitics
extracted from the routed layout (``build/flow/6_eco.spef``). The netlist
simulation has no cell delays, so glitches are not counted. All figures are
in mW.

====== ========= ======== ======= ======== ======== ========
load   switching internal leakage standard of which macros
                                  cells    clock
====== ========= ======== ======= ======== ======== ========
idle   0.60      1.09     0.12    1.80     0.96     21.17
half   3.90      7.27     0.12    11.28    2.76     21.17
full   9.06      16.16    0.12    25.33    5.23     26.90
====== ========= ======== ======= ======== ======== ========

The standard cells are the sum of switching, internal and leakage power.
The clock column is part of them. It holds the clock buffers and clock
gates, while the flip-flops' clock pins count with the flip-flops. Idle is
7.1% and half load 44.5% of full load.

The macros' figures come from the fakeram Liberty, which charges a fixed
energy at each clock edge of a macro and almost nothing for an access. They
count the macros whose clock runs, and the two spectra macros stop with the
search, so idle and half load have seven. These views are placeholders. The
specification gives 25 mW for the nine macros, and the sign-off command adds
that to the Liberty figure in its power and drop checks. Until the macros
have real views, allow for both figures when you plan the supply.

Each load case takes its activity from one bench run on the final netlist,
between the marks that the run prints (*Marfa-CORR specification*, section
Power figures, says why the windows stand for their loads). ``make
check-power`` writes the activity files into ``build/checks/power`` and this
table into ``build/flow/reports/power_loads.rpt``.

====== ============ ====================== ======= =========================
load   bench run    window                 cycles  activity file
====== ============ ====================== ======= =========================
idle   ``idle``     49,637 to 68,927 ns    20,499  ``idle_pins.saif``
half   ``half``     49,637 to 68,927 ns    20,499  ``half_pins.saif``
full   ``workload`` 185,805 to 205,094 ns  20,498  ``workload_pins.saif``
====== ============ ====================== ======= =========================

The marks are rounded inward to whole ns, so each activity file covers
20,498 or 20,499 of the window's 20,500 cycles. Each is made from the
simulator's net-level file beside it (for example ``idle.saif``), with the
activity of every net given to each cell pin on it.

Scan
----

The block has 16 scan chains of 804 or 805 flops, from ``scan_in[i]`` to
``scan_out[i]``. Hold ``scan_en`` high to shift, at up to 100 MHz, and low
in functional operation. ``scan_en`` also opens all clock gates of the
block. Each flop of a chain inverts its data, because the ASAP7 scan flop
has only an inverted output, and some hops between flops pass an inverter.
Whether a chain returns its input inverted therefore depends on the number
of both, not on its length alone. The scan order view gives each chain's
flops in order and states whether the chain inverts. The macros are not in
the chains.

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
which drives only a two-entry skid buffer. A sink that takes the
``8 * LANES`` beats of each pass (48 with six lanes) within the pass keeps
the passes at their pace. The replay figure counts to the last beat of
pass 15, so it also needs that pass's beats taken at one in 17 cycles or
faster at six lanes. *Marfa-CORR interface*, section Dumps, gives the rate
for each lane count. A slower sink makes the replay wait, and a long enough
wait overruns the sample banks. The beat reads zero while ``dump_tvalid`` is
low, with the exceptions that the same section gives.

The host software reads a channel's state word with part 0 first. That read
takes the whole word into the block's read register, and the reads of parts
1 to 3 of the same word that follow come from it, so they belong to one state
even when the sequencer writes the word back in between. A write of any
context word, or a host reset, ends this, and the next read goes to the
memory again.

Spare cells and metal-only changes
----------------------------------

The block carries 810 spare cells in 54 islands over the whole standard-cell
area, with no row point farther than 19.3 um from an island (run R28).
Each island holds two INVx2, two NAND2x1, two NOR2x1, an AND2x2, an OR2x2,
an AOI22x1, an OAI22x1, an XOR2x1, a BUFx2, a BUFx4, an SDFHx1 scan flop and
the TIELOx1 that holds every input of the island low. The names, the
placement rule and how the repairs, the scan chains and the clock tree leave
the spares alone are given in *Marfa-CORR specification*, section Spare
cells. ``make spare-report`` writes ``build/flow/reports/7_final_spares.rpt``,
which lists every island and its cells, used and free. The spares are in the
final netlist and the views. Their outputs are open, and a free spare flop
has its clock on the tie net, so it is in no scan chain.

A metal-only change on a released layout follows release 1.2's change
(*Marfa-CORR specification*, section Metal-only change), whose make rules,
scripts and sign-off configuration are those of commit ``512abd4``. The
current Makefile builds no such change. A change needs:

* a patch to a copy of ``rtl/``, which keeps the layout's registers and gives
  the next-state functions of the fix, as the golden of the change
* a change description that builds gates on free spares and moves pins from
  net to net, committed with its generator if it is generated
* a metal stage that reads the released routed database, stops unless that
  database has its released MD5, applies the description, routes the touched
  nets again and stops if a cell was added, removed, moved or resized
* its own sign-off configuration, with a ``[frozen]`` table against the
  released layout (base layers, placement, pins, pin order, outline, ports
  and clock tree), goals of zero cells added, removed, moved and resized,
  the change's bench runs and a fault that breaks the change

A change that needs a new flop uses a spare flop. Its clock pin then joins
the clock tree, which the frozen check reports as a changed sink, so name
that spare under ``except`` of ``[frozen]`` with the reason.

SRAM models
-----------

The nine macros are the platform's fakerams (``fakeram7_256x256``,
``fakeram_256x128`` and ``fakeram_256x64``). They come with LEF, a
typical-only Liberty and a Verilog model, and with no layout. These
parts of the hand-off rest on them and are estimates or placeholders until
the chip's memories replace them:

* Timing of every path that starts or ends at a macro. The block's
  constraints give the macros a derate of 10% instead of 5%, at every
  corner, because their only view is typical.
* The macros' power, which the Liberty charges as a fixed energy at each
  clock edge, and the static drop, which adds the specification's macro
  figures to it.
* DRC and LVS, which treat the macros as black boxes with their LEF pins.
  The GDS holds them as empty cells of the same names.
* The bench and the gate-level runs, which use functional models of the
  memories (the project's own in ``tb/models`` in the project's simulator).

Their pins are all on one vertical edge on M4, with 50 ps of hold at every
corner. A replacement memory must keep the pin edge and the footprint, or
the floorplan has to be redone.

Views
-----

``make views`` builds the hand-off views from the six-lane design's final
database, netlist and stream in ``build/flow`` into ``build/views``. Each
view can also be built alone by naming its file, for example ``make
build/views/marfa_corr_ss.lib``. The views are generated and are not
committed. Every view that is not a copy is written by ``flow/views.tcl`` in
a layout session of its own. The figures in this section come from run R28,
the whole sign-off of every level, unless another run is named.

The layout is built first when it is missing, by ``make final`` from the
checkout. The routed database of run R28 has MD5
``f57d7a43e9718d5d8f5dd75a33eb0583`` and its stream
``bedaa79589f391230d0eab8d5a2876e8``. The Makefile holds that MD5
(``RELEASED_DB_MD5``), and ``make final`` stops unless it builds that
database again, which it does only at eight threads.

===================== ======================== ===============================================
view                  file in ``build/views``  made by
===================== ======================== ===============================================
GDS                   ``marfa_corr.gds``       copy of the final stream, in which KLayout
                                               merged the platform's cell layouts
LEF                   ``marfa_corr.lef``       ``write_abstract_lef -bloat_occupied_layers``
Liberty, SS           ``marfa_corr_ss.lib``    ``write_timing_model`` with the slow corner
                                               alone loaded
Liberty, FF           ``marfa_corr_ff.lib``    ``write_timing_model`` with the fast corner
                                               alone loaded
scan netlist          ``marfa_corr.v``         copy of the final netlist
scan order            ``marfa_corr_scan.def``  each chain traced in the final database, as
                                               the ``SCANCHAINS`` section of a DEF
SPEF, SS and FF       ``marfa_corr.spef``      ``extract_parasitics`` with the platform's
                                               rules, then ``write_spef``
SDC, ``func``         ``marfa_corr_func.sdc``  ``write_sdc`` of ``constraints/func.sdc`` as
                                               read against the built clock tree
SDC, ``shift``        ``marfa_corr_shift.sdc`` ``write_sdc`` of ``constraints/shift.sdc``
===================== ======================== ===============================================

``make views-check`` reads every view back in the open tools and writes
``build/views/readback.rpt``, as described under Read-back below.

Layout and abstract
~~~~~~~~~~~~~~~~~~~

The die is 249.318 by 167.67 um. The block uses M1 to M7 for signals and M9
for its supply straps, with M8 straps over the macros, so chip signals cannot
be routed over it. The LEF blocks M1 to M9 over the whole outline, so treat
the outline as blocked on all layers. Its 363 signal pins lie on M4 (west and
east) and M5 (north), and ``VDD`` and ``VSS`` are given as their M9 straps (40
and 41 of them).

The platform ships LEF and Liberty views of the SRAM macros but no layout.
The GDS therefore holds the cells ``fakeram7_256x256``, ``fakeram_256x128``
and ``fakeram_256x64`` (nine instances) by name and without shapes, and you
must merge the memories' layouts into the chip's stream. Every standard cell
has its layout. The GDS gives the outline on layer 235/0, pin shapes on
datatype 251 and pin labels on datatype 2 of M4, M5 and M9.

Timing model
~~~~~~~~~~~~

Each Liberty view is written with one corner loaded, because with both
loaded the fast view takes the slow corner's clock-to-output. It is written
from a copy of the ``func`` constraints without the ``set_driving_cell``
lines, because the clock port's driver would otherwise be counted into every
arc. Both models time the ``func`` mode only and read the SPEF below.

The SRAM macros have a typical-only timing model. Figures in these views
that involve a macro path inside the block are estimates for that reason.

Use the models as follows:

* Apply your cell-delay derates to the block's instance as to any cell. The
  model's clock-to-output arcs are nominal delays, while its setup and hold
  tables already hold the block's 5% derates. With the 5% of the block's own
  constraints applied at the top, the model's port slack is within 0.6 ps of
  the flat netlist's for all but two groups (see Read-back).
* The arcs count from the ``clk`` pin and include the block's clock tree.
  The port budgets count from the mean clock arrival at the block's
  registers, and the ``func`` SDC names a register clock pin near that mean
  as ``-reference_pin``. At the top, add that pin's clock arrival to each
  input delay and subtract it from each output delay, the late arrival for
  ``-max`` and the early one for ``-min``. In the layout of run R28 it is
  257.9 ps early and 303.6 ps late at SS, and 159.7 ps and 185.9 ps at
  FF.
* The model holds no path exceptions. Set the two-cycle paths of the
  ``axil_*`` ports at the top as the ``func`` SDC sets them.
* The model times ``rst_core_n`` and ``rst_axil_n`` as synchronous inputs of
  the synchronizers' first stages, with the clock tree included. The block's
  own bound on these pins (470 ps from the pin to the first stage, with the
  clock latency ignored) cannot be carried by the model. Inside the block the
  path takes 52.4 ps at SS (run R28), so bound the chip's reset wires to the
  rest, and never time the model's reset pins with ``-ignore_clock_latency``,
  which leaves the tree latency in the check and passes by about 247 ps too
  much.

Parasitics
~~~~~~~~~~

One SPEF serves both corners. The platform's extraction rules
(``rcx_patterns.rules``) hold a single process corner, and the sign-off
command extracts once with the same rules and times its slow and fast
corners on that extraction. The layout tool writes the SPEF from the final
database, and both Liberty views are timed on it. It annotates every net
that has a load. The 1,017 drivers left without parasitics in run R28 are
the 756 open outputs of the free spare cells and 261 unused outputs of full
adders. None of them drives a load, so none has a wire.

The layout tool's extractor gives more capacitance than the open extractor
that the sign-off command runs on the same rules. On the layout of run R16
it gave 64.2 pF against 58.2 pF over all nets (17% at the median net) with
2% less resistance, and this comparison was not repeated on the layout of
run R28. Timing on this SPEF is therefore pessimistic for setup on most
ports, as the comparison below shows.

Scan order and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

``marfa_corr_scan.def`` lists each chain from ``scan_in[i]`` to
``scan_out[i]`` as an ordered list of its scan flops, with ``SI`` and ``QN``
as the common scan pins. A comment above each chain gives its length and
whether it inverts. The buffers, inverters and hold cells between flops are
not listed.

The SDC views contain the drivers and loads of the block's constraints and
count the port budgets from the reference pin named above. OpenSTA passes no
rising edge through the kit's clock gate while its test enable is held high,
so in the ``shift`` mode only 12 of the 12,875 registers on the clock tree
receive a rising clock edge. To time the shift mode in full, read a copy of
the kit's ``SEQ`` Liberty in which the clock arc of the ``ICG`` cells has no
``when`` condition.

Read-back
~~~~~~~~~

``make views-check`` runs ``checks/views.py``, which reads each view and
fails on a view that is missing, cannot be read or does not match:

================ ======================= ==================================================
view             read by                 checked
================ ======================= ==================================================
scan netlist     the project's netlist   ports, cells, drivers of every net
                 reader
scan order       the same reader         16 chains, each hop from ``scan_in[i]`` through
                                         every listed flop to ``scan_out[i]`` over buffers
                                         and inverters only, every scan flop but the free
                                         spares exactly once
SPEF             OpenROAD, with the      no warning on reading, every net with a load
                 scan netlist            annotated
SDC, ``func``    OpenROAD, with the      no warning on reading, setup and hold met at SS
                 netlist and SPEF        and FF
SDC, ``shift``   OpenROAD, with the      no warning on reading, setup and hold met at SS
                 netlist and SPEF        on the registers that the timer clocks
LEF              OpenROAD, with the      class, outline, every port as a pin with its
                 technology and cell     direction and a shape, power and ground pins,
                 LEFs                    obstructions on M1 to M9
GDS              KLayout                 one top cell, outline equal to the LEF's, a label
                                         for every port, every netlist cell placed as often
                                         as in the netlist, no cell without layout but the
                                         SRAM macros
Liberty, SS, FF  OpenROAD, in a wrapper  no warning on reading and linking, every port as a
                 top around the LEF and  pin with its direction, worst port slack by group
                 model                   under the ``func`` budgets against the netlist with
                                         the SPEF, the model 2 ps looser to 10 ps tighter
================ ======================= ==================================================

The check counts a driver that has no net, such as an open output of a free
spare, as an unused output, as it does one whose net has no load. In run R28
every check passes. The report reads, in part::

  PASS  scan order   16 chains of 804 to 805 flops, 12866 listed of the
                     netlist's 12866 scan flops, 54 free spare flops left out
  PASS  spef         61956 nets in the netlist, 0 loaded nets without
                     parasitics, 1017 unused cell outputs without a wire, 756
                     of them open outputs of free spares
  PASS  sdc func ss  netlist and SPEF, setup +65.0 ps, hold +30.7 ps, a
                     rising clock edge at 12875 of 12929 registers, 54 of them
                     free spare flops that no clock reaches
  PASS  sdc func ff  netlist and SPEF, setup +211.7 ps, hold +10.8 ps, a
                     rising clock edge at 12875 of 12929 registers, 54 of them
                     free spare flops that no clock reaches
  PASS  sdc shift ss netlist and SPEF, setup +417.6 ps, hold +37.4 ps, a
                     rising clock edge at 12 of 12929 registers, 54 of them
                     free spare flops that no clock reaches
  PASS  lef          249.318 x 167.67 um, 363 signal pins, VDD 40 shapes on
                     M9, VSS 41 shapes on M9, obstructions on LVTN, LVTP,
                     M1, M2, M3, M4, M5, M6, M7, M8, M9, SLVTN, SLVTP
  PASS  gds          top marfa_corr, outline 249.318 x 167.67 um, 365 pin
                     labels, 159 cells placed (4 fill cells beside the
                     netlist's), without layout: fakeram7_256x256,
                     fakeram_256x128, fakeram_256x64
  PASS  liberty ss   cell marfa_corr, 363 pins linked, port setup slack
                     within 0.6 ps of the netlist's
  PASS  liberty ff   cell marfa_corr, 363 pins linked, port hold slack
                     within 3.1 ps of the netlist's

Two groups differ by more than 2 ps between model and netlist, both at FF.
The model's hold checks are 3.1 ps tighter than the netlist's on
``dump_tready`` and 2.8 ps on ``div2_phase``. Both errors are on the safe
side. The reset pins are listed but not compared, for the reason given
under Timing model.

Not read: the layout of the SRAM macros, which does not exist, DRC and LVS of
the GDS, which sign-off runs, the ``shift`` mode at FF and behind the clock
gates, and the scan order in any tool but the check's own script. Each check
was seen to fail once on a broken copy of its view, and the broken copies
are not kept.

Model against sign-off
~~~~~~~~~~~~~~~~~~~~~~

``make views-signoff`` compares the models, under the ``func`` budgets as
above, with the sign-off command's own timing of the same routed block, port
by port, and writes ``build/views/signoff_ports.rpt``. Sign-off's figures are
the port paths in its list of the worst path to each endpoint. Setup is
compared at SS and hold at FF. The table gives the largest optimism of each
group in run R28, where a positive figure means that the model is looser
than sign-off.

============== ===== ================ ================
group          side  setup optimism,  hold optimism,
                     SS (ps)          FF (ps)
============== ===== ================ ================
``smp_*``      in    none             3.8
``smp_*``      out   none             none
``fft_*``      in    4.7              5.4
``prod_*``     out   2.3              3.2
``dump_*``     in    none             none
``dump_*``     out   6.9              2.5
``axil_*``     in    none (1 of 69)   4.6
``axil_*``     out   3.5              3.0
``div2_phase`` in    none             0.2
``scan_*``     in    1.2              3.2
``scan_*``     out   0.7              3.2
============== ===== ================ ================

Keep the optimism of each group as margin at the top: 7 ps of setup on the
``dump_*`` outputs, 5 ps on the ``fft_*`` inputs, 4 ps on the ``axil_*``
outputs, 3 ps on the ``prod_*`` outputs, 2 ps on the ``scan_*`` inputs and 1
ps on the ``scan_*`` outputs, and 6 ps of hold on the ``fft_*`` inputs, 5 ps
on the ``axil_*`` inputs, 4 ps on the ``smp_*`` inputs, the ``prod_*``
outputs and the ``scan_*`` ports, 3 ps on the ``axil_*`` and ``dump_*``
outputs and 1 ps on ``div2_phase``. Sign-off lists the worst path to each
endpoint only, so 71 input checks, most of them of the ``axil_*`` inputs at
SS, have no sign-off figure and were not compared.

The differences come from the reference register and from the parasitics.
The sign-off command picks its reference register at each corner on its own
parasitics. On them, the reference pin that the SDC view names receives the
clock 1.4 ps later than sign-off's at SS and 0.6 ps later at FF in run R28.
Against sign-off, the views therefore let each input arrive later and give
each output more time by about these amounts, which tightens input setup
and output hold and loosens input hold and output setup. The rest comes from
the SPEF view's parasitics and, on ``dump_tready`` and ``div2_phase``, from
the model's own errors described under Read-back. In run R13, on an earlier
layout, the netlist and SDC views timed with sign-off's parasitics in place
of the SPEF view gave sign-off's worst slacks exactly and every group within
1.8 ps of sign-off's. That timing was not repeated on the views of run R28.

Eight-lane derivative
---------------------

``marfa_corr_l8`` is the bank with eight lanes and 128 channels. Its ports,
registers, clocking, resets, scan scheme, port budgets and memory map are
those of the six-lane block, and everything above applies to it except the
figures in this section. The host reads ``LANES`` = 8 from the ID register,
and channels 0 to 127 are valid. The figures come from run R28 (sign-off
command, own checks and views).

Outline and pins
~~~~~~~~~~~~~~~~

The die is 261.900 by 176.040 um (46,104.9 um2), with the core 2.16 um
inside it. The macro row lies along the south edge as in the six-lane
block, and the pins sit on the same sides and layers.

===== ================================================ ====== ===== ======================
side  ports                                            pins   layer position (um)
===== ================================================ ====== ===== ======================
west  ``smp_*``, ``fft_*``                             68     M4    y = 90.1 to 171.5
east  ``dump_*``, ``prod_*``                           144    M4    y = 89.8 to 171.7
north host pins, ``clk``, ``rst_core_n``,              151    M5    host from x = 66.0 to
      ``rst_axil_n``, ``div2_phase``, ``scan_*``                    195.9, scan outside
south none
===== ================================================ ====== ===== ======================

The LEF (``build/l8/views/marfa_corr.lef``) gives each pin's position.

Port timing
~~~~~~~~~~~

The port budgets are the six-lane block's (*Marfa-CORR specification*,
section Port budgets) and are met in ``func`` and ``shift``. The registers
on port paths lie within 11.3 ps of the mean clock arrival (298.4 ps at SS,
184.6 ps at FF), against 47.05 ps allowed. The Liberty views gave port setup
slack within 1.7 ps of the netlist's at SS and port hold slack within 3.5 ps
at FF. Compared with the sign-off command's timing port by port (``make
views-signoff DERIVATIVE=l8``), the models are looser by at most 11.5 ps of
setup on the ``prod_*`` outputs, 8.8 ps on the ``axil_*`` outputs, 8.6 ps on
the ``dump_*`` outputs and 6.0 ps on the ``scan_*`` outputs, and by at most
8.5 ps of hold on the ``fft_*`` inputs, 5.5 ps on the ``axil_*`` inputs,
3.9 ps on the ``scan_*`` inputs and 2.9 ps elsewhere. Keep these as margins
at the top. Sign-off lists no figure for 76 input checks, most of them of
the ``axil_*`` inputs at SS, which were not compared.

The dump sink must take the 64 beats of pass 15 at one in 12 cycles or
faster, or the replay of a block exceeds the specification's limit of
107,520 cycles. A sink of one beat in 15 cycles, which serves the six-lane
block, misses it at eight lanes (*Marfa-CORR specification*, section
Eight-lane derivative).

Power
~~~~~

Connect ``VDD`` and ``VSS`` to the M9 straps, as for the six-lane block. The
sign-off command measured 0.76% on ``VDD`` and 0.63% on ``VSS`` inside the
block, at 72.8 mW with the macros.

The power check on the final netlist, with the bench's own activity at eight
lanes, the typical corner and the parasitics extracted from the routed
layout (``build/l8/flow/6_eco.spef``), gives these figures in mW. Half load
is four of the eight lanes, with the search off.

====== ========= ======== ======= ======== ======== ======== ============
load   switching internal leakage standard of which macros   share of
                                  cells    clock             full load
====== ========= ======== ======= ======== ======== ======== ============
idle   0.628     1.145    0.124   1.897    1.023    21.173   6.1%
half   4.975     9.258    0.121   14.355   3.357    21.173   46.0%
full   11.047    20.032   0.119   31.197   6.421    26.896   100%
====== ========= ======== ======= ======== ======== ======== ============

The windows are those that the bench's runs print at eight lanes: 51,011 to
70,301 ns for ``idle`` and ``half``, 187,179 to 206,468 ns for ``workload``.
``make check-power DERIVATIVE=l8`` writes the activity files into
``build/l8/checks/power`` and this table into
``build/l8/flow/reports/power_loads.rpt``. The macro figures are the same
placeholders as for the six-lane block.

Scan
~~~~

The derivative has 16 chains of 1,008 flops. The 70 spare scan flops are not
in the chains.

Views
~~~~~

``make views DERIVATIVE=l8`` builds the nine view files of the six-lane
block, with the same names, from the derivative's final database in
``build/l8/flow`` into ``build/l8/views``. ``make views-check
DERIVATIVE=l8`` reads them back (11 checks, all passed in R28). The
derivative's layout is built first when it is missing, by ``make final
DERIVATIVE=l8`` from the checkout. ``make signoff-level DERIVATIVE=l8``
builds it, writes the views and runs the sign-off command and the own
checks. The routed database of run R28 has MD5
``2e8266fe24b188cf832e0d832a4be569`` and its stream
``c6357c7c0e904c88d0d978d5bd612615``. ``l8/l8.mk`` holds that MD5
(``RELEASED_DB_MD5``), and ``make final`` stops unless it builds that
database again, which it does only at eight threads.

1.25 GHz grade
--------------

``marfa_corr_1g25`` is the six-lane block clocked at 1.25 GHz (800 ps). Its
ports, registers, resets, scan scheme, memory map and function are the
six-lane design's, and so are its outline and every pin, so it takes the
six-lane design's place on the chip unchanged. Everything above applies to
it except the clock figures and the figures in this section, which come
from run R28.

Clocks and bus ratio
~~~~~~~~~~~~~~~~~~~~

Run ``clk`` at 1.25 GHz and the host bus at 625 MHz from the same divider,
with ``div2_phase`` high in each ``clk`` cycle that ends on a rising bus
edge, as above. Scan shift stays at 100 MHz. The block's tree reaches its
registers 266.2 to 298.8 ps after the ``clk`` pin at SS (mean 275.2 ps) and
162.3 to 181.0 ps at FF (mean 168.5 ps), after routing.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 249.318 by 167.67 um (41,803 um2), and each of the 365 pins lies
at the place, on the layer and with the shape of the six-lane design's. The
sign-off command's frozen check compared the routed grade with the six-lane
design's routed layout (0 changes to pins, pin order and outline), and
``make check-pins-lef DERIVATIVE=1g25`` compared the two abstracts pin by
pin, with all 365 pins and the die kept. The nine macros stand where they
stand in the six-lane design.

Port timing
~~~~~~~~~~~

The port budgets are the same shares of the period as the six-lane block's
(*Marfa-CORR specification*, section 1.25 GHz speed grade, which gives them
in ps at 800 ps) and are met in ``func`` and ``shift``. The registers on
port paths lie within 19.4 ps of the mean clock arrival at SS, against
40 ps allowed. The tightest port is ``dump_tready``, with +44.1 ps of setup
at SS.

The Liberty views were compared with the sign-off command's timing of the
same layout, port by port (``make views-signoff DERIVATIVE=1g25``, report
``build/1g25/views/signoff_ports.rpt``). A positive figure means that the
model is looser than sign-off.

============== ===== ================ ================
group          side  setup optimism,  hold optimism,
                     SS (ps)          FF (ps)
============== ===== ================ ================
``smp_*``      in    4.0              none
``smp_*``      out   none             4.2
``fft_*``      in    13.3             1.5
``prod_*``     out   none             3.1
``dump_*``     in    0.6              none
``dump_*``     out   none             3.1
``axil_*``     in    none (0 of 69)   none
``axil_*``     out   none             5.1
``div2_phase`` in    none             none
``scan_*``     in    2.6              1.7
``scan_*``     out   none             5.1
============== ===== ================ ================

The setup optimism of 13.3 ps on ``fft_data[33]`` exceeds the check's bound
of 13 ps, so ``make views-signoff DERIVATIVE=1g25`` failed in run R28 on
that one port. Keep the optimism of each group as margin at the top: 14 ps
of setup on the ``fft_*`` inputs, 4 ps on the ``smp_*`` inputs, 3 ps on the
``scan_*`` inputs and 1 ps on ``dump_tready``, and 6 ps of hold on the
``axil_*`` and ``scan_*`` outputs, 5 ps on ``smp_tready``, 4 ps on the
``prod_*`` and ``dump_*`` outputs and 2 ps on the ``fft_*`` and ``scan_*``
inputs. Sign-off lists the worst path to each endpoint only, so 72 input
checks, most of them of the ``axil_*`` inputs at SS, have no sign-off
figure and were not compared. The resets are not compared, for the reason
given under Read-back. In run R28 the same comparison gave at most 6.9 ps
of optimism for the six-lane design's views and 11.5 ps for
``marfa_corr_l8``'s.

Power
~~~~~

Connect ``VDD`` and ``VSS`` to the M9 straps, as for the six-lane block.
The sign-off command measured 0.59% on ``VDD`` and 0.65% on ``VSS`` inside
the block at 81.0 mW with the macros, whose supply figures it scales by the
clock ratio (4.71, 3.53 and 2.36 mW).

The power check on the final netlist, with the bench's own activity at
0.800 ns, the typical corner and the parasitics extracted from the routed
layout (``build/1g25/flow/6_eco.spef``), gives these figures in mW.

====== ========= ======== ======= ======== ======== ======== ============
load   switching internal leakage standard of which macros   share of
                                  cells    clock             full load
====== ========= ======== ======= ======== ======== ======== ============
idle   0.688     1.208    0.109   2.005    1.030    24.700   6.8%
half   4.487     8.416    0.105   13.008   3.081    24.700   44.2%
full   10.476    18.879   0.101   29.455   5.957    31.432   100%
====== ========= ======== ======= ======== ======== ======== ============

Full load is 29.46 mW against the grade's budget of 32.5 mW. The windows
are 42,200 to 58,599 ns for ``idle`` and ``half`` and 157,964 to
174,363 ns for ``workload``, 20,499 cycles each. ``make check-power
DERIVATIVE=1g25`` writes the activity files into ``build/1g25/checks/power``
and this table into ``build/1g25/flow/reports/power_loads.rpt``. The macro
figures are the same placeholders as for the six-lane block.

Scan
~~~~

The grade has the six-lane block's 16 chains of 804 or 805 flops.

Views and rebuild
~~~~~~~~~~~~~~~~~

``make views DERIVATIVE=1g25`` builds the nine view files of the six-lane
block, with the same names, into ``build/1g25/views``, and ``make
views-check DERIVATIVE=1g25`` reads them back (11 checks, all passed in
R28). The models are written from the grade's own constraints at 800 ps.
``make final DERIVATIVE=1g25`` builds the layout from the checkout, and
``make signoff-level DERIVATIVE=1g25`` builds it, writes the views and runs
the sign-off command and the own checks. The routed database of run R28 has
MD5 ``ad9a52a00e66b2bb1e0afcec362abbe4`` and its stream
``01363a6ffd0e41f0ad30f7d65c2fdf2a``. ``1g25/1g25.mk`` holds that MD5
(``RELEASED_DB_MD5``), and ``make final`` stops unless it builds that
database again, which it does only at eight threads. The grade's pin checks read the six-lane
design's placed DEF in ``build/flow`` and its abstract in ``build/views``,
so build those first (``make final views``).
