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

The sign-off command measured 0.47% on ``VDD`` and 0.70% on ``VSS`` inside
the block (run R16), at 69.2 mW: its power check's figure, which counts the
macros at their Liberty power with the specification's macro figures added.
*Marfa-CORR specification*, sections Power grid and Power figures, gives the
figures.

Power by load
~~~~~~~~~~~~~

The table gives the block's power in three load cases, from the project's
power check on the final netlist of run R16, with the bench's own
activity, at the typical corner (TT, 0.7 V, 25 C) and with the parasitics
extracted from the routed layout after the metal-only change
(``build/eco1/flow/6_metal.spef``). The netlist simulation has no cell delays, so
glitches are not counted. All figures are in mW.

====== ========= ======== ======= ======== ======== ========
load   switching internal leakage standard of which macros
                                  cells    clock
====== ========= ======== ======= ======== ======== ========
idle   0.57      1.06     0.11    1.74     0.92     21.17
half   3.76      7.12     0.11    10.99    2.63     21.17
full   8.93      16.12    0.11    25.16    5.25     26.90
====== ========= ======== ======= ======== ======== ========

The standard cells are the sum of switching, internal and leakage power.
The clock column is part of them. It holds the clock buffers and clock
gates, while the flip-flops' clock pins count with the flip-flops. Idle is
6.9% and half load 43.7% of full load.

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
check-power CHANGE=eco1`` writes the activity files into
``build/eco1/checks/power`` and this table into
``build/eco1/flow/reports/power_loads.rpt``.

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
which drives only a two-entry skid buffer. The replay time holds for a sink
that takes the ``8 * LANES`` beats of each pass (48 with six lanes) before
the next pass ends. A slower sink makes the replay wait, and a long enough
wait overruns the sample banks. Release 1.1 left ``dump_tdata`` undefined
while ``dump_tvalid`` was low. Since release 1.2 the beat reads zero in those
cycles, with the exceptions given under Reset sequencing (*Marfa-CORR
interface*, section Dumps). The dump ports' pins and timing budgets are
unchanged.

The host software reads a channel's state word with part 0 first. That read
takes the whole word into the block's read register, and the reads of parts
1 to 3 of the same word that follow come from it, so they belong to one state
even when the sequencer writes the word back in between. A write of any
context word, or a host reset, ends this, and the next read goes to the
memory again.

Spare cells and metal-only changes
----------------------------------

The block carries 810 spare cells in 54 islands over the whole standard-cell
area, with no row point farther than 19.4 um from an island. Each island
holds two INVx2, two NAND2x1, two NOR2x1, an AND2x2, an OR2x2, an AOI22x1,
an OAI22x1, an XOR2x1, a BUFx2, a BUFx4, an SDFHx1 scan flop and the TIELOx1
that holds every input of the island low. The names, the placement rule and
how the repairs, the scan chains and the clock tree leave the spares alone
are given in *Marfa-CORR specification*, section Spare cells.
``make spare-report`` writes ``build/flow/reports/7_final_spares.rpt`` for the
frozen design and ``make spare-report CHANGE=eco1`` writes
``build/eco1/flow/reports/7_final_spares.rpt`` for release 1.2. Each lists
every island and its cells, used and free. The spares are in the final
netlist and the views. Their outputs are open, and a free spare flop has its
clock on the tie net, so it is in no scan chain.

Release 1.2 is the first metal-only change, ``eco1`` (*Marfa-CORR
specification*, section Metal-only change). It uses three spares of island
``x8_y5``. The frozen design stays in ``rtl/``, ``constraints/`` and the flow,
and the change stands in ``eco/`` with its own sign-off configuration. A later
change, say ``eco2`` on top of ``eco1``, is made in the same way:

1. Write its RTL change as a patch against ``rtl/`` in ``eco/``, for
   ``patch -p1``. Its copy of the RTL must have the same registers as the
   layout and the next-state functions of the change to be built. The
   patched copy is the golden of the change. The frozen design's files are
   not edited.
2. Write the change description in ``eco/``. A line ``gate NAME FUNCTION
   SPARE`` builds a new gate on a free spare of that function, ``net NAME``
   makes a new net, ``rewire INSTANCE/PIN FROM TO`` cuts a pin from one net and
   joins it to another, and ``join INSTANCE/PIN NET`` gives an open output a
   net. A generated description is committed with its generator, and its
   header says so, as ``eco/dump_beat.eco`` is with ``eco/generate.py``.
3. Write its settings, ``eco/eco2.mk``, after ``eco/eco1.mk``. They name the
   base (``CHANGE_BASE = build/eco1/flow``, with the MD5 of that database
   once it is signed off), every patch from the first change on
   (``CHANGE_PATCHES``), the description (``METAL_CHANGES``), its generator
   and its own checks. Add the name to ``CHANGES`` in the Makefile. The last
   change in ``CHANGES`` ships, and the hand-off views are its own.
4. Write its configuration, ``signoff/marfa_corr_eco2.toml``, as
   ``signoff/marfa_corr_eco1.toml`` is written. It includes the locked limits
   and the shared file, names the copy of the design description in
   ``build/eco2``, and holds a ``[frozen]`` table against the base's routed
   DEF, the goals on cells added, removed, moved and resized, the change's
   bench runs and at least one fault that breaks the change.
5. ``make final CHANGE=eco2`` checks the base's MD5, runs the metal stage
   and then the final stage, the stream and the picture. The metal stage
   stops if any cell was added, removed, moved or resized, or if the router
   leaves a violation, and its report ``build/eco2/flow/reports/6_metal.rpt``
   lists the spares used and the nets touched.
6. ``make signoff`` rebuilds the frozen design and every change from a clean
   checkout and runs the sign-off command on each configuration, then the own
   checks that apply to each. Every one must give SIGNOFF PASS. The frozen
   check compares the change's layout with the base's, keeping the base
   layers, the placement, the pins and their order, the outline, the ports
   and the clock tree. The equivalence checks compare the change's final
   netlist with its synthesized patched copy and with that copy itself.
   Record the new figures with ``make signoff SIGNOFF_ARGS=--record``, which
   writes each configuration's rows of ``runs/signoff.csv``.

A change that needs a new flop uses a spare flop. Its clock pin then joins
the clock tree, which the frozen check reports as a changed sink; name that
spare under ``except`` of ``[frozen]`` with the reason.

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

``make views`` builds the hand-off views from the final database, netlist
and stream of the layout that ships, release 1.2's change ``eco1``
(``build/eco1/flow``), into ``build/views``. Each view can also be
built alone by naming its file, for example ``make
build/views/marfa_corr_ss.lib``. The views are generated and are not
committed. Every view that is not a copy is written by ``flow/views.tcl`` in
a layout session of its own. The figures in this section come from run R16
(commit ``a3dd5e7``), the whole sign-off of release 1.2.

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
  constraints applied at the top, the model's port slack is within 0.7 ps of
  the flat netlist's for all but two groups (see Read-back).
* The arcs count from the ``clk`` pin and include the block's clock tree.
  The port budgets count from the mean clock arrival at the block's
  registers, and the ``func`` SDC names a register clock pin near that mean
  as ``-reference_pin``. At the top, add that pin's clock arrival to each
  input delay and subtract it from each output delay, the late arrival for
  ``-max`` and the early one for ``-min``. In the layout of run R16 it is
  265.5 ps early and 313.8 ps late at SS, and 164.6 ps and 192.7 ps at
  FF.
* The model holds no path exceptions. Set the two-cycle paths of the
  ``axil_*`` ports at the top as the ``func`` SDC sets them.
* The model times ``rst_core_n`` and ``rst_axil_n`` as synchronous inputs of
  the synchronizers' first stages, with the clock tree included. The block's
  own bound on these pins (470 ps from the pin to the first stage, with the
  clock latency ignored) cannot be carried by the model. Inside the block the
  path takes 48.8 ps at SS (run R16), so bound the chip's reset wires to the
  rest, and never time the model's reset pins with ``-ignore_clock_latency``,
  which leaves the tree latency in the check and passes by about 253 ps too
  much.

Parasitics
~~~~~~~~~~

One SPEF serves both corners. The platform's extraction rules
(``rcx_patterns.rules``) hold a single process corner, and the sign-off
command extracts once with the same rules and times its slow and fast
corners on that extraction. The layout tool writes the SPEF from the final
database, and both Liberty views are timed on it. It annotates every net
that has a load. The 1,011 drivers left without parasitics in run R16 are
the 753 open outputs of the free spare cells and 258 unused outputs of full
adders. None of them drives a load, so none has a wire, and the spare
outputs and three of the full-adder outputs have no net at all in the
netlist.

The layout tool's extractor gives more capacitance than the open extractor
that the sign-off command runs on the same rules, 64.2 pF against 58.2 pF
over all nets in run R16 (17% at the median net) with 2% less resistance.
Timing on this SPEF is therefore pessimistic for setup on most ports, as the
comparison below shows.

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
spare or one of the three full-adder outputs named under Parasitics, as an
unused output, as it does one whose net has no load. In run R16 every check
passes. The report reads, in part::

  PASS  scan order   16 chains of 804 to 805 flops, 12866 listed of the
                     netlist's 12866 scan flops, 54 free spare flops left out
  PASS  spef         61585 nets in the netlist, 0 loaded nets without
                     parasitics, 1011 unused cell outputs without a wire, 753
                     of them open outputs of free spares
  PASS  sdc func ss  netlist and SPEF, setup +41.0 ps, hold +30.9 ps, a
                     rising clock edge at 12875 of 12929 registers, 54 of them
                     free spare flops that no clock reaches
  PASS  sdc func ff  netlist and SPEF, setup +201.0 ps, hold +10.8 ps, a
                     rising clock edge at 12875 of 12929 registers, 54 of them
                     free spare flops that no clock reaches
  PASS  sdc shift ss netlist and SPEF, setup +421.2 ps, hold +39.4 ps, a
                     rising clock edge at 12 of 12929 registers, 54 of them
                     free spare flops that no clock reaches
  PASS  lef          249.318 x 167.67 um, 363 signal pins, VDD 40 shapes on
                     M9, VSS 41 shapes on M9, obstructions on LVTN, LVTP,
                     M1, M2, M3, M4, M5, M6, M7, M8, M9, SLVTN, SLVTP
  PASS  gds          top marfa_corr, outline 249.318 x 167.67 um, 365 pin
                     labels, 162 cells placed (4 fill cells beside the
                     netlist's), without layout: fakeram7_256x256,
                     fakeram_256x128, fakeram_256x64
  PASS  liberty ss   cell marfa_corr, 363 pins linked, port setup slack
                     within 5.0 ps of the netlist's
  PASS  liberty ff   cell marfa_corr, 363 pins linked, port hold slack
                     within 4.9 ps of the netlist's

Two groups differ by more than 2 ps between model and netlist. The model's
setup check on ``dump_tready`` is 5.0 ps tighter than the netlist's at SS,
and at FF its hold checks are 4.9 ps tighter on ``dump_tready`` and 2.9 ps
on ``div2_phase``. All these errors are on the safe side. The reset pins are
listed but not compared, for the reason given under Timing model.

Not read: the layout of the SRAM macros, which does not exist, DRC and LVS of
the GDS, which sign-off runs, the ``shift`` mode at FF and behind the clock
gates, and the scan order in any tool but the check's own script. Each check
was seen to fail once on a broken copy of its view, and the broken copies
are not kept.

Model against sign-off
~~~~~~~~~~~~~~~~~~~~~~

The table compares the worst port slack of each group from the models, under
the ``func`` budgets as above, with the sign-off command's own timing of the
same routed block in run R16 (commit ``a3dd5e7``), from whose build the views
were made. Sign-off's figures are the port paths in its list of the worst
path to each endpoint. Setup is at SS and hold at FF, in picoseconds. A
positive difference means that the model is looser than sign-off.

============== ===== ====== ======== ===== ===== ======== =====
group          ports setup  setup    diff  hold  hold     diff
                     model  sign-off       model sign-off
============== ===== ====== ======== ===== ===== ======== =====
``smp_*``      in    +143.3 +145.8   -2.5  +23.3 +18.7    +4.6
``smp_*``      out   +235.0 +235.2   -0.3  +61.2 +63.4    -2.3
``fft_*``      in    +238.3 +241.5   -3.2  +15.2 +12.2    +3.0
``prod_*``     out   +189.9 +187.3   +2.6  +61.6 +63.1    -1.5
``dump_*``     in    +49.6  +63.5    -13.9 +26.6 +27.2    -0.6
``dump_*``     out   +238.6 +233.6   +5.0  +40.8 +43.9    -3.2
``axil_*``     in    +524.8 n/a            +16.2 +12.6    +3.6
``axil_*``     out   +693.3 +696.0   -2.7  +51.1 +53.2    -2.1
``div2_phase`` in    +210.0 +219.6   -9.6  +22.4 +20.3    +2.1
``scan_*``     in    +287.8 +297.5   -9.7  +18.9 +15.1    +3.7
``scan_*``     out   +263.2 +262.1   +1.0  +60.1 +63.3    -3.1
============== ===== ====== ======== ===== ===== ======== =====

Sign-off's list holds no setup figure for the ``axil_*`` inputs at SS,
because a register path is worse at every endpoint that they reach. In run
R13 the open timer on the netlist and ``func`` SDC views with sign-off's own
parasitics gave +514.2 ps for the group, 7.2 ps more than the model. That
timing was not repeated on the views of run R16.

The differences come from the reference register and from the parasitics.
The sign-off command picks its reference register at each corner on its own
parasitics. On them, the reference pin that the SDC view names receives the
clock 3.7 ps later than sign-off's at SS and 3.2 ps later at FF. Against
sign-off, the views therefore let each input arrive later and give each
output more time by about these amounts, which tightens input setup and
output hold and loosens input hold and output setup. The rest comes from the
SPEF view's parasitics and, on the ``dump_*`` inputs and ``div2_phase``,
from the model's own errors described under Read-back. It was not split
further on run R16. In run R13 the netlist and SDC views, timed with
sign-off's parasitics in place of the SPEF view, gave sign-off's worst
slacks exactly and every group within 1.8 ps of sign-off's, with the two
reference registers 1.7 ps (SS) and 0.3 ps (FF) apart. That run was not
repeated on the views of run R16.

The views are thus optimistic for setup by 2.6 ps on the ``prod_*``
outputs, 5.0 ps on the ``dump_*`` outputs and 1.0 ps on the ``scan_*``
outputs, and for hold by 2.1 to 4.6 ps on every input group but the
``dump_*`` inputs. Keep 3 ps of setup margin at the top on the ``prod_*``
and ``scan_*`` outputs and 6 ps on the ``dump_*`` outputs, and 5 ps of hold
margin on the ``smp_*``, ``fft_*``, ``axil_*`` and ``scan_*`` inputs and on
``div2_phase``.

Port by port, against the sign-off command's timing of run R23 on the same
layout (``make views-signoff``, report ``build/views/signoff_ports.rpt``),
the models of release 1.2.1 are looser at single ports than the group
figures above show: for setup by up to 10.6 ps on the ``prod_*`` outputs,
7.2 ps on the ``scan_*`` outputs, 6.4 ps on the ``dump_*`` outputs, 6.2 ps
on the ``axil_*`` outputs and 1.3 ps on the ``fft_*`` inputs, and for hold
by up to 7.3 ps on the ``fft_*`` inputs, 5.8 ps on the ``scan_*`` inputs,
4.9 ps on the ``smp_*`` and ``axil_*`` inputs and 4.7 ps on the ``prod_*``
outputs. Take these per-port figures as the margins at the top in place of
those above.

Eight-lane derivative
---------------------

``marfa_corr_l8`` is the bank with eight lanes and 128 channels. Its ports,
registers, clocking, resets, scan scheme, port budgets and memory map are
those of the six-lane block, and everything above applies to it except the
figures in this section. The host reads ``LANES`` = 8 from the ID register,
and channels 0 to 127 are valid. The figures come from run R22 (sign-off
command, own checks and views) on the layout of run R21.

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
on port paths lie within 12.7 ps of the mean clock arrival (295.3 ps at SS,
182.5 ps at FF), against 47.05 ps allowed. The Liberty views gave port setup
slack within 0.7 ps of the netlist's at SS and port hold slack within 2.9 ps
at FF. Compared with the sign-off command's timing of run R22 port by port
(``make views-signoff DERIVATIVE=l8``), the models are looser by at most
10.1 ps of setup on the ``fft_*`` inputs, 3.5 ps on the ``scan_*`` inputs
and 1.6 ps elsewhere, and by at most 9.2 ps of hold on the ``prod_*``
outputs, 7.2 ps on the ``scan_*`` outputs, 6.7 ps on the ``axil_*`` outputs
and 4.6 ps elsewhere. Keep these as margins at the top. Sign-off lists no
figure for 73 input checks, most of them of the ``axil_*`` inputs at SS,
which were not compared.

The dump sink must take the 64 beats of pass 15 at one in 12 cycles or
faster, or the replay of a block exceeds the specification's limit of
107,520 cycles. A sink of one beat in 15 cycles, which serves the six-lane
block, misses it at eight lanes (*Marfa-CORR specification*, section
Eight-lane derivative).

Power
~~~~~

Connect ``VDD`` and ``VSS`` to the M9 straps, as for the six-lane block. The
sign-off command measured 0.48% on ``VDD`` and 0.62% on ``VSS`` inside the
block, at 73.0 mW with the macros.

The power check on the final netlist, with the bench's own activity at eight
lanes, the typical corner and the parasitics extracted from the routed
layout (``build/l8/flow/6_eco.spef``), gives these figures in mW. Half load
is four of the eight lanes, with the search off.

====== ========= ======== ======= ======== ======== ======== ============
load   switching internal leakage standard of which macros   share of
                                  cells    clock             full load
====== ========= ======== ======= ======== ======== ======== ============
idle   0.639     1.220    0.141   2.000    1.096    21.173   6.4%
half   5.017     9.409    0.139   14.564   3.505    21.173   46.2%
full   11.208    20.153   0.135   31.496   6.426    26.896   100%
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
DERIVATIVE=l8`` reads them back (11 checks, all passed in R22). The
derivative's layout is built first when it is missing:
``make final DERIVATIVE=l8`` builds it from the checkout in about four
minutes at eight threads, and gives the signed-off database byte for byte
(MD5 ``c6b4599936dffb8ffb0c8e36202b9284``). ``make signoff-level
DERIVATIVE=l8`` builds it, writes the views and runs the sign-off command
and the own checks.

1.25 GHz grade
--------------

``marfa_corr_1g25`` is the six-lane block clocked at 1.25 GHz (800 ps). Its
ports, registers, resets, scan scheme, memory map and function are release
1.2.1's, and so are its outline and every pin, so it takes release 1.2.1's
place on the chip unchanged. Everything above applies to it except the
clock figures and the figures in this section, which come from run R26 on
the layout of run R25.

Clocks and bus ratio
~~~~~~~~~~~~~~~~~~~~

Run ``clk`` at 1.25 GHz and the host bus at 625 MHz from the same divider,
with ``div2_phase`` high in each ``clk`` cycle that ends on a rising bus
edge, as above. Scan shift stays at 100 MHz. The block's tree reaches its
registers 290.3 to 319.9 ps after the ``clk`` pin at SS (mean 303.6 ps) and
176.6 to 195.7 ps at FF (mean 187.2 ps), after routing.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 249.318 by 167.67 um (41,803 um2), and each of the 365 pins lies
at the place, on the layer and with the shape of release 1.2.1's. The
sign-off command's frozen check compared the routed grade with release
1.2.1's layout (0 changes to pins, pin order and outline), and
``make check-pins-lef DERIVATIVE=1g25`` compared the two abstracts pin by
pin. The nine macros stand where they stand in release 1.2.1.

Port timing
~~~~~~~~~~~

The port budgets are the same shares of the period as the six-lane block's
(*Marfa-CORR specification*, section 1.25 GHz speed grade, which gives them
in ps at 800 ps) and are met in ``func`` and ``shift``. The registers on
port paths lie within 12.7 ps of the mean clock arrival at SS, against
40 ps allowed. The tightest port is ``dump_tready``, with +32.8 ps of setup
at SS.

The Liberty views were compared with the sign-off command's timing of the
same layout, port by port (``make views-signoff DERIVATIVE=1g25``, report
``build/1g25/views/signoff_ports.rpt``). A positive figure means that the
model is looser than sign-off.

============== ===== ================ ================
group          side  setup optimism,  hold optimism,
                     SS (ps)          FF (ps)
============== ===== ================ ================
``smp_*``      in    3.7              1.1
``smp_*``      out   none             3.4
``fft_*``      in    12.4             2.9
``prod_*``     out   none             5.6
``dump_*``     in    5.2              none
``dump_*``     out   none             3.6
``axil_*``     in    none (1 of 69)   1.8
``axil_*``     out   none             5.9
``div2_phase`` in    1.5              none
``scan_*``     in    12.2             3.1
``scan_*``     out   none             4.8
============== ===== ================ ================

Keep the optimism of each group as margin at the top: 13 ps of setup on the
``fft_*`` and ``scan_*`` inputs, 6 ps on the ``dump_*`` inputs and 4 ps on
the ``smp_*`` inputs and ``div2_phase``, and 6 ps of hold on the
``prod_*``, ``axil_*`` and ``scan_*`` outputs and 4 ps on the other groups.
Sign-off lists the worst path to each endpoint only, so 72 input checks,
most of them of the ``axil_*`` inputs at SS, have no sign-off figure and
were not compared. The resets are not compared, for the reason given under
Read-back. The same comparison gave at most 10.6 ps of optimism for release
1.2.1's views and 10.1 ps for ``marfa_corr_l8``'s.

Power
~~~~~

Connect ``VDD`` and ``VSS`` to the M9 straps, as for the six-lane block.
The sign-off command measured 0.57% on ``VDD`` and 0.73% on ``VSS`` inside
the block at 81.4 mW with the macros, whose supply figures it scales by the
clock ratio (4.71, 3.53 and 2.36 mW).

The power check on the final netlist, with the bench's own activity at
0.800 ns, the typical corner and the parasitics extracted from the routed
layout (``build/1g25/flow/6_eco.spef``), gives these figures in mW.

====== ========= ======== ======= ======== ======== ======== ============
load   switching internal leakage standard of which macros   share of
                                  cells    clock             full load
====== ========= ======== ======= ======== ======== ======== ============
idle   0.685     1.298    0.121   2.103    1.130    24.700   7.0%
half   4.509     8.595    0.118   13.222   3.232    24.700   44.2%
full   10.665    19.159   0.113   29.937   6.219    31.432   100%
====== ========= ======== ======= ======== ======== ======== ============

Full load is 29.94 mW against the grade's budget of 32.5 mW. The windows
are 42,200 to 58,599 ns for ``idle`` and ``half`` and 157,964 to
174,363 ns for ``workload``, 20,499 cycles each. ``make check-power
DERIVATIVE=1g25`` writes the activity files into ``build/1g25/checks/power``
and this table into ``build/1g25/flow/reports/power_loads.rpt``. The macro
figures are the same placeholders as for the six-lane block.

Scan
~~~~

The grade has the six-lane block's 16 chains of 804 or 805 flops. One hop
of chain 5 passes a clock inverter (``CKINVDCx20``) that the setup repair
placed, which the scan order view counts as an inversion.

Views and rebuild
~~~~~~~~~~~~~~~~~

``make views DERIVATIVE=1g25`` builds the nine view files of the six-lane
block, with the same names, into ``build/1g25/views``, and ``make
views-check DERIVATIVE=1g25`` reads them back (11 checks, all passed in
R26). The models are written from the grade's own constraints at 800 ps.
``make final DERIVATIVE=1g25`` builds the layout from the checkout in about
five minutes at eight threads, and stops unless the routed database has
release 1.0's MD5 (``c76d41401af497fe00551cea2a227857``, R26, and again
from a plain export in R27); its stream had MD5
``9a4879144008df549d24e0199424e44a`` in both. As for the frozen design,
the guard refuses a thread count other than eight, the only one at which
the grade was built. ``make signoff-level DERIVATIVE=1g25`` builds it,
writes the views and runs the sign-off command and the own checks. The
grade's pin check reads release 1.2.1's abstract in ``build/views``, so
build that first (``make views``).
