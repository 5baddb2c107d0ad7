Marfa-CORR specification
========================

Marfa-CORR (``marfa_corr``) is the Galileo E1 CBOC correlator bank of the
receiver. It stores the front end's 2-bit complex samples in blocks of 6,656,
replays each block 16 times through ``LANES`` correlator lanes, and swaps the
lanes' channel states between passes. ``LANES`` is 6, the default of the RTL,
so the bank tracks 96 channels, each with eight delay taps. Beside the
tracking path it multiplies forward-FFT bins by stored replica spectra for
acquisition and streams the products to the inverse FFT. The block is flat,
runs on one clock at 941 ps (1.0625 GHz) on ASAP7, and contains nine SRAM
macros and about 51,000 cells. The eight-lane derivative ``marfa_corr_l8``,
with 128 channels in an outline of its own, is described under Eight-lane
derivative, and the 1.25 GHz grade ``marfa_corr_1g25``, in the same outline
and pins, under 1.25 GHz speed grade.

What you see at the ports and registers, the memory words and the outcome of
requests that meet on one resource are specified in *Marfa-CORR interface*,
which holds where the two documents differ. The figures in this document are
measured on the synthesized, placed and routed design unless they are marked
as estimates.

Data flow
---------

================= ========================================= =========== =============
unit              function                                  cells, plan cells,
                                                            (est.)      synthesized
                                                                        (R28)
================= ========================================= =========== =============
``smp_buffer``    sample stream input, packing into 64-bit  700         712
                  words, ping-pong banks, replay serializer
``code_fetch``    code macros, 508-to-144-bit funnel,       2,500       2,716
                  window broadcast
``pass_seq``      block and pass control, context swap and  1,800       2,573
                  write-back, window load order, host
                  read register
``corr_lane``     carrier and code NCOs, wipe-off, tap      4,300 a     5,039 to
                  replicas, 16 accumulators, context        lane        5,248 a lane
                  shadow
``dump_out``      dump segments, beat multiplexer, output   6,300       6,890
                  skid buffer
``spec_mul``      spectral multiply, rounding, saturation,  3,200       5,613
                  spectra banks
``host_if``       AXI4-Lite slave, register file,           2,000       2,085
                  wide-word staging
``marfa_corr``    top level with the units, ``LANES``                   157, and 3 in
                  lanes, reset synchronizers and unit                   each of the
                  clock gates                                           two reset
                                                                        synchronizers
total                                                       50,900 at   51,213 at
                                                            eight lanes six lanes
================= ========================================= =========== =============

Each unit is built at full size for any value of ``LANES``. The lanes, the
dump chain and the spectral multiply came out above the plan. Most of the
extra cells are the inverters that the QN-only flops of ASAP7 bring, and in
``spec_mul`` the flop copies of word 0 of each spectra bank.

Samples arrive on the sample stream at one beat of four samples in 80
cycles. ``smp_buffer`` packs four beats into a 64-bit word of 16 samples and
writes one word in 320 cycles into the bank being filled. When the 416
words of a block are written, ``pass_seq`` starts the replay. ``smp_buffer``
then reads one word in 16 cycles and sends one sample a cycle along the
broadcast spine to all lanes, while the other bank fills with the next block.

Before each pass ``pass_seq`` has read the context of the next channel into
the shadow of each lane. In the gap before the pass the lanes exchange shadow
and live state, ``code_fetch`` reads the code window of each lane's channel,
and the lanes load their windows one lane a cycle. Each lane wipes the
carrier off the samples, forms the replicas of its eight taps and keeps 16
sums. At the pass end the sums move into the lanes' dump segments, and
``dump_out`` sends them to the east pins lane by lane while the next pass
runs. During that pass ``pass_seq`` writes the finished states back to the
context memory and loads the shadows again.

``spec_mul`` works apart from tracking. It takes two bins a cycle from the
west pins, multiplies them by the stored spectrum of the active bank and sends
the products out on the east side seven cycles later. ``host_if`` serves the
host's register and memory accesses, and assembles memory words wider than
32 bits in its staging register.

Tracking
--------

Blocks and passes
~~~~~~~~~~~~~~~~~

A block arrives in 133,120 cycles. Its replay starts once its last beat is
written, and all 16 passes must end within the specification's limit of
107,520 cycles from that point. In pass ``p`` lane ``l`` runs channel
``p * LANES + l``, and all lanes see samples 0 to 6,655 of the block in
order, one a cycle. Replay of the next block starts only after pass 15 of the
previous one. ``STATUS`` shows whether a block is being replayed and which
pass is running.

The passes follow each other at a fixed pace, measured at six, eight and ten
lanes.

========================================================== =====================
interval at the spine                                      cycles
========================================================== =====================
block complete to the first sample of pass 0               4 x ``LANES`` + 11
                                                           (35 at six lanes)
last sample of a pass to the first sample of the next      ``LANES`` + 6
                                                           (12 at six lanes)
start of a pass to the start of the next                   6,661 + ``LANES``
                                                           (6,667 at six lanes)
========================================================== =====================

Lane pipeline
~~~~~~~~~~~~~

The arithmetic of a lane is given in *Marfa-CORR interface*, section Lane
function. A sample passes through these registers.

========= ==================== =================================================
cycle     register             work
========= ==================== =================================================
0         serializer           sample taken from the bank word (``smp_buffer``)
1         spine                sample registered once for the lanes
                               (``smp_buffer``)
2         lane input           sample registered in each lane, where the carrier
                               and code NCOs step
3         phase and fraction   ``theta[31:28]`` and the slices of ``f`` that the
                               taps need, with the chip carry
4         wipe-off             ``I'`` and ``Q'``, and the three window bits
                               around the prompt
5         multiples            25, 13, 19 and 6 times ``I'`` and ``Q'``, and
                               each tap's choice and sign
6         term                 each tap's signed term for I and for Q
7         accumulate           the 16 accumulators
========= ==================== =================================================

A sample reaches the accumulators 5 cycles after the lane's input register and
7 cycles after the serializer. In CBOC mode a tap takes 25 times the wiped
sample where its two subcarrier terms have the same sign and 13 times where
they differ, because 19 + 6 = 25 and 19 - 6 = 13. The other modes take 19 or
6 times.

The carrier NCO, the code NCO and the accumulators are single-cycle loops by
architecture, and the accumulators are the worst paths after synthesis
(*R01: trial synthesis and the lane count*). Everything else is pipelined,
and the term is registered before the accumulator adder.

Each tap takes its subcarrier signs from its offset phase and its chip from
the window. No delay line therefore has to be refilled at a pass boundary. The
replica amplitudes 19 and 6 stand in a ratio of 3.17, close to the square
root of 10 that splits the CBOC power 10/11 to 1/11 between BOC(1,1) and
BOC(6,1).

The spine has one register stage, and every lane registers the sample again
at its input. All lanes therefore take the same sample in the same cycle and
see the pass boundary together.

Context cycle
~~~~~~~~~~~~~

The context memory holds a state word (``theta``, ``f``, ``n``, ``c``) for
each channel and a rate word (``w``, ``r``) for each pair of channels, which
is 1.5 words a channel and 240 words at ten lanes. Channel enables, tap modes
and tap spacing are host registers in flops. Each lane has one shadow of its
context, which also holds the enable of the channel that it was read for.
At the swap each lane also copies its tap modes and spacing, and uses only
the copy during the pass, so every dump of a pass comes from one setting
and neither a host write nor a host reset changes a pass in progress.

A channel of pass ``p`` goes through these steps in each block:

1. Context read. During pass ``p - 1`` (for pass 0, once the block is
   complete) ``pass_seq`` reads the state word and the rate word into the
   lane's shadow. It clamps a code rate above ``0x05555555`` as it loads the
   shadow, and it latches the channel's enable bit. The contexts of disabled
   channels are read too, with the enable latched low.
2. Pending. A channel whose context read found it enabled is pending
   write-back from that read until its state word is written, so clearing
   its enable bit in the meantime does not open its state word to the host.
3. Swap. At the end of pass ``p - 1`` live state and shadow are exchanged in
   one cycle. The shadow now holds the finished state of the channel of pass
   ``p - 1``.
4. Run. The lane runs pass ``p`` if the latched enable is set. Otherwise the
   lane stays clock-gated for the pass and its dumps are dropped. The next
   swap moves the finished state into the shadow.
5. Write-back. During pass ``p + 1`` ``pass_seq`` first writes back the state
   words of the channels that ran enabled and then reads the contexts of pass
   ``p + 2``. Only state words are written back.

After pass 15 the sequencer writes back at once and reads the contexts of
pass 0 only when the next block is complete. Between blocks no channel is
pending, and you can write any state word whose channel is disabled.

For each lane the sequencer takes a write-back cycle if the lane's channel
ran enabled, then a state read and a read of the rate word of the lane's own
channel. A rate word is therefore read once for each of its two channels, and
a pass uses at most 3 x ``LANES`` memory cycles (18 at six lanes). The host
gets all other cycles of the context memory. The shadows and the swap sit
under a separate clock gate, opened by the sequencer's load and swap strobes,
and not under the gate that stops an idle lane. The swap strobe also opens
the gate of the live state, because a lane that was idle in one pass must
still take the context of its next channel.

Note that clearing an enable does not stop a channel whose context has
already been read with the enable set. That channel runs its pass and then
writes back its state. A state write in between is refused, as the pending
rule above says. After you clear the enable of a channel of pass ``p``, wait
until ``STATUS`` shows a pass after ``p``, or the end of the replay, before
you write its state word. For ``p`` = 15, pass 0 of the next block counts,
because ``REPLAY`` can stay set when blocks follow back to back. A write
refused with SLVERR can be repeated. The outcome of each host access during
the cycle is listed in *Marfa-CORR interface*, section Meeting requests.

Code window
~~~~~~~~~~~

The window of a pass is 144 chips of the channel's code, from one chip
before the chip index ``n0`` at the pass start. The clamped code rate
advances at most 138.7 chips in a pass, and the taps lie within one chip of
the prompt. The taps therefore use window bits 0 to 141 at most.

In the gap before a pass ``code_fetch`` reads, for each lane in turn, the two
code words that hold the window. Word ``v`` of a code and the next word lie
in different macros (even words in one, odd words in the other), and both
are read in one cycle. The windows of lanes 0 to ``LANES`` - 4 are read at
the start of the gap, and the others from the cycle in which the swap is
decided, which can wait for the dumps. The fetch presents 508 bits to the
funnel, which selects the 144 bits from the window's first chip on. The
window travels along the spine, and the lanes load it one lane a cycle.

A code has 4,092 chips in 16 words, and bits 252 to 255 of word 15 are
unused. When the window's first word is word 15, the fetch presents bits 0
to 251 of word 15 followed by word 0 of the same code, and the window
continues at chip 0. Otherwise it presents all 256 bits of the first word
followed by bits 0 to 251 of the next. Word indexes count modulo 16. A
window wraps when its first chip is 3,949 or later, which is a pass start at
chip 0 or at chips 3,950 to 4,091.

Dumps
~~~~~

At a pass end each lane that ran an enabled channel copies its 16
accumulators into its dump segment (16 x 24 bits), and the accumulators
restart with the next sample. A flag for each lane notes whether it ran.
The lanes leave in order from lane ``LANES - 1`` down to lane 0, eight beats
each. The beat format is given in *Marfa-CORR interface*, section Dumps.

Only the segment of the lane whose beats are leaving shifts, one beat a
cycle while the output has room, and a multiplexer takes tap 0 of that
segment to the output. The beats of a lane whose flag is clear are counted
out in the same eight cycles and dropped, and its segment is neither loaded
nor shifted. Each segment's clock gate hangs under the gate of its lane, so
that the segment and the accumulators that it copies share the lane's
branch of the clock tree (Clock gating and power). ``dump_tready`` drives
only a two-entry skid buffer at the output, and the shift enable comes
from the buffer's registered state. The 55% port budget leaves too little
of the cycle to fan ``dump_tready`` out to the six segments.

Entry 0 of the skid buffer drives the port. It loads whenever the port is
free (``dump_tready`` high or ``dump_tvalid`` low): entry 1 if the buffer is
full, else the beat that the chain pushes in that cycle, and zero when
neither follows. The beat therefore reads zero in every cycle with
``dump_tvalid`` low, and the dropped beats of idle lanes never reach the
port. The reset clears ``dump_tvalid`` and the buffer's count at the third
rising edge after ``rst_core_n`` falls, and entry 0 loads zero at the fourth.

With ``dump_tready`` high the segments drain in about ``8 * LANES`` cycles
(48 at six lanes). If beats are still waiting at the next pass end, the
replay waits.

Spectral multiply
-----------------

The function of the spectral path is given in *Marfa-CORR interface*,
section Spectral multiply. It crosses the block from the west pins to the
multiply channel at the east end of the macro row and out to the east pins.
A beat presented in the cycle that ends at edge ``e`` is held in these
registers:

======= ======================= ==========================================
edge    register                work
======= ======================= ==========================================
e       input                   beat taken beside the ``fft_*`` pins
e + 1   flight                  beat carried across the block
e + 2   multiply stage 1        stored bins selected, 12 x 4
                                half-products with the low and high
                                halves of each stored value
e + 3   multiply stage 2        products, the halves joined
e + 4   add                     real and imaginary sums
e + 5   round and saturate      division by 16, rounding, saturation
e + 6   output                  products beside the ``prod_*`` pins
======= ======================= ==========================================

The products are therefore present in the cycle that ends at edge ``e + 7``.
One spectra word holds the eight bins of four beats. Word 0 of each bank is
kept in flops and loaded when the host writes word 0, because a frame start
can come in any cycle and the macro would answer too late for its first beat.
The other words are fetched one word ahead into an even and an odd window,
so the multiply reads the active bank once in four beats. A host write to a
word held in flops or in a window replaces the held copy too. The bank
selected by ``CTRL.BANK`` becomes active at the next counted ``fft_sof``.

Note that saturation can act only on the imaginary part, and only when both
parts of the bin are -2,048 and both stored parts are -128. That product is
+524,288, which scales to +32,768 and saturates to +32,767. All other inputs
stay within -32,760 and +32,760 after scaling. A saturation test must use
that case.

Host access
-----------

``host_if`` samples the bus at the end of each cycle with ``div2_phase``
high. It takes the write address and the write data in either order, each on
its own handshake. Register accesses answer at the first bus edge after the
one that accepts them. Memory accesses wait for a free cycle of the macro,
and on the context memory the sequencer goes first. Memory words wider than
32 bits are collected part by part in one staging register and written when
their last part arrives. A spectra write to the active bank is refused at
that last part while the search runs. After a host reset the slave takes its
first transfer at the bus edge after its ready signals rise. The address map,
the register fields and the refused accesses are given in *Marfa-CORR
interface*, sections Host interface and Meeting requests.

The staging register is loaded before use and has no reset. After power-up
or a host reset you must write all parts of a word before its last part.

A state word has 81 bits, so the host reads it in several parts, and the
sequencer can write it back between two of them. Context reads therefore go
through a 128-bit read register in ``pass_seq``. A read of part 0 reads the
whole word into it, and a later read of part 1, 2 or 3 of the same word is
answered from it. Any other read fills it from the memory in the same way.
A host write to the context memory or a host reset empties it. The host
reads part 0 first to get the four parts of one word.

Memories
--------

Each macro stands behind a wrapper. Read data is valid only in the cycle
after the read, because the macro model drives unknowns while its enable is
low, and it is registered in that cycle.

================ ==================== ===== ===================================
wrapper          macro                count use
================ ==================== ===== ===================================
``sram_256x64``  ``fakeram_256x64``   4     sample banks, two macros a bank
``sram_256x256`` ``fakeram7_256x256`` 2     codes, even and odd words
``sram_256x128`` ``fakeram_256x128``  1     channel contexts
``sram_256x128`` ``fakeram_256x128``  2     replica spectra, one macro a bank
================ ==================== ===== ===================================

A sample bank holds one block of 416 words. Word ``w`` of a block holds
samples ``16w`` to ``16w + 15``, sample ``16w + i`` in bits ``4i+3:4i`` with
the code of the sample stream. Words 0 to 255 lie in the first macro of the
bank and words 256 to 415 in the second.

The layouts of the other memories are those of *Marfa-CORR interface*,
sections Context words, Code words and Spectra words. Code word ``16c + v``
lies in the even macro when ``v`` is even and in the odd macro otherwise, at
address ``8c + v / 2`` (rounded down). The context macro and each spectra
macro use the word address of the interface document.

The macros have a typical-only timing model (218 ps from clock to read data,
50 ps setup and hold). Timing figures that involve a macro are estimates for
that reason.

Clocking
--------

All registers and macros run on ``clk``, which has a single tree. The host
bus runs at 531.25 MHz from the same divider as ``clk``, and its rising edges
fall on alternate edges of ``clk``. The block receives the bus phase on
``div2_phase``, which is high in each cycle that ends on a bus clock edge.
``host_if`` loads its bus input registers only at the end of such cycles, and
its bus outputs change only at those edges.

The constraints declare the paths from the ``axil_*`` inputs and to the
``axil_*`` outputs as two-cycle paths within ``clk``. Such an exception is
only correct while the registers at its ends load on bus edges alone, and
static timing cannot see the enables that make this so. Assertions in
``host_if`` therefore check that each capturing register of these paths and
each ``axil_*`` output changes only at the end of cycles with ``div2_phase``
high, in reset too, and that the host reset changes only as a bus cycle
starts. The testbench also fails on any change of an ``axil_*`` output away
from a bus edge, from the first host reset on. Without these checks a
change in ``host_if`` could create a one-cycle path that sign-off would
still pass. All
other paths are single-cycle, including those from the host registers into
the core.

====== ========= ========= ================================================
mode   clock     period    use
====== ========= ========= ================================================
func   ``clk``   941 ps    normal operation, ``scan_en`` low
shift  ``clk``   10 ns     scan shift at 100 MHz, ``scan_en`` high
====== ========= ========= ================================================

The clock tree is built of LVT buffers with its skew bounded at 25 ps, and
the tree builder estimates its wires with the values of M5. The macros' clock
pins sit on the same tree as the registers, and the flow can clock a macro
ahead of the registers that drive its inputs (Timing after routing). The
latencies below are the flow's after routing, and the slew is the sign-off
command's (run R28).

============================================== ===============================
item                                           value
============================================== ===============================
buffers                                        709, ``BUFx8`` to ``BUFx24``
levels                                         10
register latency, slow corner                  270.6 to 290.8 ps, mean 279.9 ps
register latency, fast corner                  165.3 to 182.1 ps
port registers, distance from the mean         at most 7.1 ps
macro clock pins against their drivers, slow   13.5 ps ahead to 0.7 ps behind
slew at the clock pins, typical corner         29.0 ps
============================================== ===============================

Resets
------

``rst_core_n`` resets the sample buffer, the pass sequencer, the lanes, the
dump output and the spectral multiply. ``rst_axil_n`` resets the AXI4-Lite
slave and the host registers. Both are asynchronous at the pins and pass
through a two-stage synchronizer each (``reset_sync``). The registers behind
them use a synchronous reset, because the ASAP7 scan flop has no asynchronous
clear. A synchronous reset acts only on a clocked register. The synchronized
reset of each domain is therefore ORed into the enable of each clock gate in
that domain. Datapath registers that are loaded before use have no reset.
The memories keep their contents through either reset.

============== ======================================== ======================================
reset alone    stops                                    carries on
============== ======================================== ======================================
``rst_core_n`` sample acceptance, replay, lanes, dumps  host registers and host access to all
               and products. The partly filled block    memories. The context memory keeps
               and unsent dumps are dropped, and no     the last state written back.
               channel is left pending.
``rst_axil_n`` the bus slave, with any transfer in      the pass in progress, which ends and
               progress. The host registers return to   sends its dumps. Contexts already
               their reset values. ``CTRL`` then stops  read with the enable set run their
               acceptance and the search, and each      next pass, with the reset tap modes
               channel reads as disabled from its next  and spacing.
               context read.
============== ======================================== ======================================

The port behaviour during and after each reset is given in
*Marfa-CORR interface*, section Clocks and resets.

The ``axil_*`` ports are timed over two cycles, so the host logic must
change only at bus edges, also as its reset starts and ends. The host reset
therefore passes a third register after its synchronizer, which loads only
at the end of cycles with ``div2_phase`` low. Its output changes only as a
bus cycle starts, and the host registers and the bus slave take it at the
bus edge that ends that cycle. Without this register a host reset that
rose in the middle of a bus cycle cleared the read response one ``clk``
cycle before the bus edge at which the master samples it.

Clock gating and power
----------------------

Clock gates stand behind the wrapper ``clk_gate`` around the ASAP7 ICG, with
``scan_en`` on its test enable. Gating is in two levels. Unit gates near the
root of the tree serve each lane, the dump chain, the spectral multiply and
the staging register, and register-group gates sit under them. The context
shadows and the swap have a separate gate, as described above. With no
lane or search active, the lanes' datapath gates and the multiply's unit
gate stay closed. The sample buffer, the sequencer, the dump output and the
host interface run as the sample stream and the replay need, and each
lane's context gates open for its context reads and the swap once a pass.

Each lane's dump segment has its gate under the lane's gate, beside the
accumulate gate, and not under the dump output's unit gate. The lane gate
also opens for the segment's capture at a pass end and for its eight beats
of the drain, when the lane ran in that pass. The capture from the
accumulators therefore shares the lane's branch of the clock tree down to
the buffer behind the lane gate, and only the two sibling gates and their
subtrees lie apart. Release 1.0 clocked the segments under the dump gate,
so that launch and capture shared only the first 55 ps of the tree, and
hold repair put 3,265 cells on the segments' inputs (*R08: where hold
repair goes, and two flow trials*). The dump gate now clocks only the beat
counter, the lane flags and the skid buffer.

At least 92% of the flops must sit behind a gate. The design has 96 clock
gates, and 99.96% of its 12,866 flops sit behind one (run R28). Only the
four flops of the reset synchronizers and the bus-phase register of the host
reset run free.

Power is standard-cell power from the testbench runs. The full-load run
has all lanes and the search active. The idle run has the clock running and
nothing active and must stay at or under 15% of full load. The half-load run
has half the lanes and no search and must stay at or under 60%. By flop count
the two ratios come to about 5% and 48% (estimates). The project's power
check measures them on the final netlist from the bench's own activity, and
the README gives its figures. Each segment of a lane that ran shifts
eight times a pass, which is small beside the lanes.

Power figures
~~~~~~~~~~~~~

Three power figures appear in the project's records. Each answers a
different question, so compare them only as the table shows.

=============== ======================= ========================= ==================
figure          power check, full load  sign-off power check      macro power of
                                                                  the specification
=============== ======================= ========================= ==================
value (R28)     25.3 mW                 69.2 mW                   25 mW
includes        standard cells only;    standard cells 17.3 mW,   the nine macros
                the macros' Liberty     the macros' Liberty       at 4, 3 and 2 mW
                power (26.9 mW) is      26.9 mW, and the 25 mW    (Power grid)
                given apart             of the specification
                                        added to it
corner          TT, 0.7 V, 25 C         TT, 0.7 V, 25 C           none
activity        ``workload`` run on the ``workload`` run on the   stated figures
                final netlist, project  final netlist, sign-off
                simulator               command's simulator
window          20,500 cycles inside    the whole run, 423,072    none
                the replay (below)      cycles
parasitics      flow extraction of the  the sign-off command's    none
                routed layout           own extraction
used for        idle and half-load      the static drop check     added to each
                ratios                                            macro's Liberty
                                                                  power by sign-off
=============== ======================= ========================= ==================

Without its macros, the sign-off figure is 17.3 mW of standard cells. It is
an average over the whole ``workload`` run, in which the lanes replay in
about half of the cycles, while reset, the host set-up, the first block's
fill and the gaps after each replay hold them stopped. The power check
measures inside a replay, with all lanes and the search running, and reads
25.3 mW. Both read the same 26.9 mW from the macros' Liberty, which
charges a fixed energy at each clock edge of a macro whether it is accessed
or not. The sign-off command adds the specification's 25 mW to that figure,
so it counts 51.9 mW of macros and 69.2 mW in all, and its static drop check
uses this total. The drop is therefore computed at about twice the macro
power that the specification gives, which errs on the safe side, and at
less standard-cell power than inside a replay.

Each load case's window starts 20,000 cycles after the run's first block is
complete and lasts 20,500 cycles. The replay of that block reaches pass 3
20,036 cycles after the block is complete, at 6,667 cycles a pass, so every
window holds passes 3 to 5 whole, the last 35 cycles before pass 3 and the
first 464 cycles of pass 6. The three load cases are measured at the
same point of a replay, so their ratios compare like with like. In the
``workload`` window all six lanes run enabled channels, the next block
arrives at the front-end rate and FFT frames pass through the multiply back
to back. In the ``half`` window lanes 0 to 2 run, lanes 3 to 5 stay gated
and the search is off. In the ``idle`` window every channel is disabled, but
the replay still goes through its passes, so the sample buffer, the
sequencer and the dump chain work as in the other cases.

The windows represent the block while it replays, with three limits that
were not measured. A window spans 3.07 pass intervals and holds four pass
ends, so the work of one pass end counts once more than its share. No
window covers a whole block period: at the front-end rate a block arrives
every 133,120 cycles and its replay takes about 106,750, so the average over
a period is lower than the window's in every case. In the ``workload``
window the sources drive random values on their data lines between beats,
while the ``half`` and ``idle`` runs hold them at zero.

Synthesis maps to LVT, and SLVT goes only to paths that need it. SLVT cells
must stay at or under 35% of all cells.

Scan
----

All flops are scan flops, in 16 chains of 804 or 805 flops from
``scan_in[i]`` to ``scan_out[i]``. The chains are stitched by location after
the first global placement. The core is cut into 16 strips of equal flop
count from west to east, one for each chain. Inside a strip the chain takes
the flops of one clock gate after another, from north to south, so that most
hops stay inside one gate's subtree of the clock tree and need no hold
repair. In the RTL ``scan_out`` is tied low and
``scan_in`` is not read. ``scan_en`` reaches the scan enable of every flop
through a buffer tree, and it opens all clock gates through their test
enable. The macros are not in the chains.

The ASAP7 scan flop has only an inverted output, so each stage of a chain
inverts the data. Whether a chain returns its input inverted therefore depends
on its length, and a chain of even length returns it as sent. The scan shift
check traces each chain and measures its length and inversion.

Spare cells
-----------

The block carries spare cells, so that a fix of function found after
tape-out can be made in the metal layers alone. They stand in 54 islands of
15 cells each, 810 cells in all, which is 1.4% of the routed cells. Every
cell is LVT, like the registers and the clock tree.

========= ==================== ========== =====
kind      cell                 per island total
========= ==================== ========== =====
``inv``   ``INVx2``            2          108
``nand2`` ``NAND2x1``          2          108
``nor2``  ``NOR2x1``           2          108
``and2``  ``AND2x2``           1          54
``or2``   ``OR2x2``            1          54
``aoi22`` ``AOI22x1``          1          54
``oai22`` ``OAI22x1``          1          54
``xor2``  ``XOR2x1``           1          54
``buf2``  ``BUFx2``            1          54
``buf4``  ``BUFx4``            1          54
``sdff``  ``SDFHx1``           1          54
``tie``   ``TIELOx1``          1          54
========= ==================== ========== =====

The mix follows the block's logic, which is mostly counters, multiplexers,
adders and enables. An AOI22 or OAI22 also serves as a two-input AOI or OAI
with one input tied, and the two buffers can drive a rewired net of high
fanout or delay a path for hold.

The islands follow one rule over the whole core. The core is divided into a
grid of 9 columns by 6 rows, each cell of it 27.2 um square, and an island
stands at the centre of each grid cell. A centre that falls on a macro or its
keep-out moves to the nearest point of a standard-cell row that holds the
island and lies at least one island width from every other island, so the
islands of the macro band line the channels between the macros and never
overlap. An island's cells stand side by side in one row, centred on
its point. No point of a standard-cell row lies farther than 19.3 um from an
island (the spare report of run R28). No island is placed for a known fix.

Each island's tie cell drives a net that holds every input of the island
low, the flop's clock, data, scan enable and scan input included. The
outputs are left unconnected. Names give the grid column (0 to 8, west to
east), the grid row (0 to 5, south to north), the kind and a count:

============================== ==========================================
name                           object
============================== ==========================================
``spare_x3_y2_nand2_1``        the second NAND2 of the island in column 3, row 2
``spare_x3_y2_tie``            the island's tie cell
``spare_x3_y2_lo``             the tie cell's net
============================== ==========================================

The spares are made in the placement stage, after the scan chains are
stitched and after the repairs of that stage, and the detailed placement that
follows legalizes them with the rest. They are then locked in place, and
every spare but the flops, and every tie net, is marked don't-touch. Later
legalization, timing and hold repair, resizing and buffer removal therefore
leave them alone. The flops are not marked, because the tree builder refuses
a don't-touch flop. Their clock pins hang on the tie net, so no clock reaches
them, the tree builder never sees them as sinks, and the repairs find no timed
path through them. They stay out of the scan chains and are not scan
stitched. The spares stay in the final database, the DEF, the stream, the
netlists and the views.

The placement stage lists the islands, and the spare report lists each island
with its cells, used and free, and measures the largest distance from a
standard-cell row to an island. The layout picture marks the islands.

A spare counts as used once a metal-only change connects one of its outputs
to a load or one of its inputs to a net other than its tie net, and it then
counts as the logic or register that it has become. The project's own checks
recognise free spares by their name:

==================== =======================================================
check                free spares
==================== =======================================================
clock gating         free spare flops left out of the flop count, and listed
threshold voltage    counted with the other standard cells, by flavour
reset                free spare flops left out, since they hold no state
scan shift           free spare flops left out of the chain count, and listed
floorplan            free spare flops left out of the chain trace
power                counted, with their leakage and no switching
utilization          counted as standard-cell area, and listed
views read-back      free spare flops left out of the scan order, and their
                     open outputs named beside the parasitics
==================== =======================================================

Metal-only change
-----------------

The spare cells let a released layout take a fix of function in the metal
layers alone, with every cell, the placement, the clock tree, the pins and
the outline kept as they were signed off. The files of release 1.2's change,
which made the dump beat read zero while ``dump_tvalid`` is low, stay in
``eco/`` and ``flow/metal.tcl`` and run at commit ``512abd4``. No target
reads them, because ``rtl/`` carries the zero beat (Dumps) and every level
is laid out from ``rtl/`` on all layers. What a new change needs is listed
in *Marfa-CORR integration*, section Spare cells and metal-only changes.

Floorplan
---------

The core is a rectangle 1.5 wide to 1 tall, sized so that the synthesized
cells and the macros fill 53% of it. Its size is derived under Sizes and
margins and is frozen with the RTL.

All nine macros stand in one row along the south edge, which has no pins. A
macro has its signal pins on M4 along one vertical edge (west in R0). Macros
are therefore placed in pairs, one in MY and one in R0, with their pin edges
facing a channel, and each channel holds the logic that talks to them.
Macros are placed in R0 or MY only. From west to east the row holds:

1. The sample banks, two stacks of two, facing the channel with the stream
   packer and the replay serializer.
2. The two code macros, facing the funnel channel near the middle of the row.
3. The context macro, facing the channel with the swap multiplexers.
4. The two spectra macros, facing the multiply channel at the east end.

Every macro has a keep-out of 2.16 um. A stacked macro starts on a multiple
of 2.16 um, which is a whole number of rows and of M4 pitches, so that its
pins lie on routing tracks. The channel widths are derived under Sizes and
margins.

Each macro input needs about one hold buffer at the fast corner, because the
macros' 50 ps hold time with 10 ps uncertainty exceeds the clock-to-output
time of a scan flop. The channels keep room for a buffer on each of the 1,242
macro inputs. A macro clocked ahead of its drivers needs fewer (Timing after
routing).

The band above the macro row holds the lanes, the dump chain, the sequencer,
the host interface and the flight path of the spectral multiply. The
samples reach the lanes through one spine register in ``smp_buffer``. The FFT
path runs from the west pins along the band to the multiply channel and out
to the east pins.

===== ================================================ ====== =====
side  ports                                            pins   layer
===== ================================================ ====== =====
west  ``smp_*``, ``fft_*``                             68     M4
east  ``dump_*``, ``prod_*``                           144    M4
north ``axil_*``, ``clk``, ``rst_core_n``,             151    M5
      ``rst_axil_n``, ``div2_phase``, ``scan_*``
south none
===== ================================================ ====== =====

West and east pins lie above the macro row. The floorplan, pin and macro
scripts find objects by name and derive all coordinates from the macro sizes
and the core.

Power grid
----------

Signals use M1 to M7. The standard-cell rails are on M1 and M2, and the
supply straps on M9, joined to the rails by via stacks from M2 to M9. The
M9 straps of each net repeat every 6.08 um, so that the shortest row, in a
macro channel, crosses two straps of each net. With one, the end of such a
row could lie a whole pitch from its nearest stack along the thin rails, and
that set the worst drop. The macros' supply pins on M4
are reached through straps on M5 to M7 and M8 straps that run under the M9
straps. The supply is fed at the block's M9 straps.

The core has no M8 straps, although the requirements give M8 and M9 to the
supply. Because the block is fed over the whole length of its M9 straps, M8
straps in the core can lower the drop only by bringing more via stacks down
to the rails. In the trials of *R09: an M8 layer in the core grid*, M8 straps
between the rails, joined to M9 alone, left the drop unchanged (0.62% on VDD,
0.47% on VSS). An M8 strap over every rail, with one more stack from M2 to M8
between each pair of stacks, lowered it to 0.35% and 0.37%. That grid doubles
the 15,114 stacks through M3 to M7 and takes 7% of the router's M6 capacity,
and the grid generator cannot place its stacks. With the drop under a third
of the limit, the core keeps its stacks to M9 only. If the chip needs a
larger share of the drop, you can take the M8 grid after a new sign-off of
the layout. ASAP7 gives no current-density limit. On the layout of run R16
the worst current was 47.6 uA in a stack, which has a single cut in V5. It
was not measured on the present layout.

The static drop must stay at or under 2% of the supply on each rail at full
load. The macros count as follows.

==================== ===== ========= ========
macro                count power     total
==================== ===== ========= ========
``fakeram7_256x256`` 2     4 mW      8 mW
``fakeram_256x128``  3     3 mW      9 mW
``fakeram_256x64``   4     2 mW      8 mW
==================== ===== ========= ========

The drop measured by the sign-off command at the power of its own power
check (69.2 mW in run R28, see Power figures), fed at the M9 straps, and the
flow's own estimate at the slow corner with an activity of 0.1 are these.

======= ====================== ====================== =======
rail    sign-off (run R28)     flow estimate (R28)    limit
======= ====================== ====================== =======
VDD     0.57%                  0.87%                  2%
VSS     0.45%                  0.97%                  2%
======= ====================== ====================== =======

The worst node of each rail lies at a clock buffer in the channel of the
sample banks. On VDD it is the buffer that drives the clock pin of the
first sample bank macro alone (x = 21.7 um). On VSS it is a buffer of the
tree's fourth level (x = 25.7 um).

The flow's estimate gives each macro the figure in the table above. The
sign-off command adds that figure to the macro's Liberty power. Neither is
a measurement, so both drop figures are estimates.

Timing after routing
--------------------

The sign-off command's timing check, with parasitics extracted from the
routed layout and 5% derates, meets setup and hold in both modes. Paths that
start or end at a macro rest on its typical-only model, so their slack is an
estimate.

======= ============ ====================
check   corner       worst slack (R28)
======= ============ ====================
setup   slow (SS)    +71.5 ps
hold    fast (FF)    +10.43 ps
======= ============ ====================

The routed layout holds 3,026 hold cells, 5.2% of its 58,250 cells besides
taps, spare cells and macros (run R28, counted by ``flow/cell_classes.py``).
They are the cells of hold repair, the 10 late ones of the ECO round and the
delay cells that the repairs put on port and setup paths.

Each dump segment captures its lane's accumulators at a pass end, and the
two share the lane's branch of the clock tree down to the buffer behind the
lane gate (Clock gating and power). The hold report (``make hold-report``)
splits the repair cells by the pin that they serve. On the layout of run
R28 it counts 2,908: 495 at macro inputs, 1,181 at data pins, 949 on scan
hops and 283 at other logic. On the layout of run R15 the worst capture met
hold with about 15 ps and no repair cell, and the segments' inputs took 399
of 2,443 repair cells, 234 of them on scan hops. In release 1.0 the two hung under different gated branches that shared only
the first 55 ps of the tree, and the segments' inputs took 3,265 of 6,160
cells (*R08: where hold repair goes, and two flow trials*). *R12: the dump
chain's clock structure, and the trials for release 1.1* gives the options
and trials.

The macro inputs need repair because their 50 ps hold time exceeds a scan
flop's clock to output. After the tree is built, each macro's clock pin
moves up the chain of buffers that drives it alone, by up to 70 ps at the
slow corner and onto no net with other sinks. In the layout of run R28 the
context macro moves up by 12.6 ps, and the other eight keep the tree's
latency. Setup repair from the tree on keeps a margin of 20 ps, since the
trials without it ended under 40 ps. Before the chains took one clock gate's
flops after another (run R06), hold repair added about 12,300 cells, 18% of
all cells, most of them on scan hops.

Sizes and margins
-----------------

Lane count
~~~~~~~~~~

``LANES`` was set after the first synthesis to the value whose cell count
came nearest the planned 50,000 cells. The other values are given in *R01:
trial synthesis and the lane count*.

The last column gives the synthesis of ``rtl/`` in run R28, for
``marfa_corr`` at six lanes and for ``marfa_corr_l8`` at eight.

========= ======== ======== ==========================================
``LANES`` cells    cells    note
          (R01)    (R28)
========= ======== ======== ==========================================
8         63,671   63,733   the plan's value, and the derivative's
                            (planned 64,000, Eight-lane derivative)
6         50,783   51,213   nearest 50,000, chosen for ``marfa_corr``
========= ======== ======== ==========================================

Synthesis of ``rtl/`` at the slow corner gives these totals for the six-lane
design (run R28).

=================================== ================
item                                value
=================================== ================
cells                               51,213
registers                           12,866
standard-cell area                  7,695.7 um2
macro area (Liberty)                12,383.5 um2
=================================== ================

Core size
~~~~~~~~~

The core counts the macros at their footprints from the LEF sizes of the
platform.

==================== ================ ===== ==============
macro                size (um)        count area (um2)
==================== ================ ===== ==============
``fakeram_256x64``   16.72 x 42.00    4     2,808.96
``fakeram7_256x256`` 33.25 x 84.00    2     5,586.00
``fakeram_256x128``  16.72 x 84.00    3     4,213.44
total                                       12,608.40
==================== ================ ===== ==============

With the cell area ``A_cells``, the macro area ``A_macros`` and the
utilization ``U``, the core of aspect 1.5 is::

    A_core = (A_cells + A_macros) / U
    height = sqrt(A_core / 1.5)
    width  = 1.5 * height

The height is rounded to whole rows of 0.27 um and the width to whole sites
of 0.054 um. The cell area counts every flop at the size of the scan flop
that replaces it. The table gives the sizing at the RTL freeze. The core
then stays at that size, and the floorplan takes it from its settings, so a
later change of the RTL moves the starting utilization and not the outline.
The floorplan of run R28 starts at 53.1%, with 8,633.6 um2 of cells.

==================================== ======================
item                                 value
==================================== ======================
cells, flops at scan-flop size       8,617.0 um2
macros                               12,608.4 um2
utilization                          53.0%
core                                 244.998 x 163.350 um
aspect                               1.50
die, with a margin of 2.16 um        249.3 x 167.7 um
==================================== ======================

The macro row is 84 um tall, which leaves a band of about 77 um above it
with the keep-out. The macros take 150.1 um of the width, and the rest is
shared among the channels by the number of macro pins that face each one,
with no channel under 18.4 um. Two macros that stand back to back are
separated by their two keep-outs.

================== ============ ====================
channel            width (um)   macro inputs faced
================== ============ ====================
sample banks       18.4         296
code funnel        30.8         532
context            18.4         138
spectra            18.6         276
================== ============ ====================

Freeze
~~~~~~

The outline above is frozen, with the floorplan and the pin map, and a
change of the RTL leaves it as it is. Every change of the RTL names its
reason, which is a run report, a review finding or a failing test.

Pass budget
~~~~~~~~~~~

================================================== ==============
item                                               cycles
================================================== ==============
arrival of a block (6,656 samples x 20)            133,120
limit for the 16 passes                            107,520
sample cycles (16 x 6,656)                         106,496
idle cycles between passes (15 x 11)               165
idle cycles before pass 0 (4 x ``LANES`` + 10)     34
end of pass 15 to its last dump beat               56
replay, measured by the ``workload`` run           106,751
margin                                             769
================================================== ==============

The testbench's ``workload`` run counts the replay from the acceptance of a
block's last beat to the edge at which the dump sink takes the last dump
beat of pass 15, and reports it as ``replay_cycles``. The ``LANES`` + 5 idle
cycles between passes (11 at six lanes) cover the drain of the lane
pipeline, the swap and the window load. Up to 62 idle cycles between passes
would still fit.

Throughput and sink rate
~~~~~~~~~~~~~~~~~~~~~~~~

A dump sink that takes the ``8 * LANES`` beats of a pass (48 at six lanes)
before the next pass ends, 6,667 cycles later, keeps the passes at their
pace. The replay figure counts to the last beat of pass 15, so it also needs
the 48 beats of that pass taken at one in 17 cycles or faster (Eight-lane
derivative, Pass budget). A sink that falls behind makes the replay wait at
the pass end, and a long enough wait overruns the sample banks.

Accumulator range
~~~~~~~~~~~~~~~~~

A sample part is at most 3 in magnitude and a table value at most 7, so
``|I'|`` and ``|Q'|`` are at most 3 x 7 + 3 x 7 = 42. The replica is at most
19 + 6 = 25. A block of 6,656 samples therefore sums to at most
6,656 x 42 x 25 = 6,988,800, which is below 2^23 = 8,388,608. The 24-bit
accumulators cannot overflow in a block, with 1,399,807 to spare. No table
entry has both values at 7, and with the table as it stands ``|I'|`` stays at
or under 30.

Spectral latency
~~~~~~~~~~~~~~~~

The multiply channel spans about 212 to 230 um from the west edge of the
die. The flight register splits that distance into two hops of about 107 um
(estimate). With the two multiply stages, the add, the rounding and the
output register the latency is 7 cycles, one below the specification's limit
of 8, and the path meets setup after routing.

Port budgets
~~~~~~~~~~~~

A budget is an external delay given as a share of the period and counted
from the mean clock arrival at the block's registers. The rest of the period
is left for the path inside the block, less 28 ps of setup uncertainty. Hold
is checked with 10 ps of uncertainty and no external delay. Sign-off applies
a 5% derate to the paths inside. Drivers are ``BUFx2_ASAP7_75t_R``, and each
output drives 5 fF.

============== ============================ ====== =========== ========= ==========
interface      ports                        side   share       external  inside,
                                                               (ps)      less 28 ps
============== ============================ ====== =========== ========= ==========
samples        ``smp_*`` in and out         west   40%         376.4     536.6
FFT bins       ``fft_*`` in                 west   45%         423.45    489.55
products       ``prod_*`` out               east   45%         423.45    489.55
dumps          ``dump_*`` in and out        east   55%         517.55    395.45
host           ``axil_*`` in and out        north  50% of      941       913
                                                   1,882 ps
phase          ``div2_phase``               north  40%         376.4     536.6
resets         ``rst_*``                    north  none        none      470 bound
scan (shift)   ``scan_*`` in and out        north  40% of      4,000     5,972
                                                   10 ns
============== ============================ ====== =========== ========= ==========

The host figures span two cycles of ``clk``, as described under Clocking. In
the ``func`` mode the scan ports take the default of 40% of the 941 ps period.
The resets have no input delay. Each is bounded to 470 ps of wire and buffer
delay from its pin to the first stage of its synchronizer, with the clock
latency ignored, and has no hold check.

Eight-lane derivative
---------------------

``marfa_corr_l8`` is the bank with the eight lanes and 128 channels that the
requirements plan. It has the six-lane design's function, the same nine
macros, clock, modes, ports and pin sides, and an outline, floorplan, spare
cells, sign-off and release of its own. The six-lane block stays the main
product, and the derivative does not touch its layout.

RTL
~~~

The derivative's RTL is ``rtl/`` with ``LANES`` = 8, in a copy that make
writes under ``build/l8``. A one-line patch, ``l8/lanes.patch``, sets the
default of ``LANES`` to 8 in the copy. The testbench instantiates the block
with no parameter override, so the copy's default is the lane count. No
other RTL edit is needed. Every unit is built at full size for any lane
count, and only the lane array, the dump segments, the context sequencing
and the per-lane enables grow with ``LANES``.

The bench runs read the eight-lane cases in ``tests/cases/l8``, which the
committed generator writes with ``--lanes 8``, and each run chooses them with
the bench's ``cases`` plusarg. The six-lane cases and the bench are
unchanged. ``make check-cases DERIVATIVE=l8`` writes the eight-lane cases
again and compares them with the committed ones.

Sizes
~~~~~

========================================== =============== ===============
item                                       ``marfa_corr``  ``marfa_corr_l8``
========================================== =============== ===============
lanes                                      6               8
channels (16 x ``LANES``)                  96              128
context words used (1.5 a channel)         144 of 256      192 of 256
context cycles a pass (3 x ``LANES``)      18              24
wait before pass 0 (4 x ``LANES`` + 10)    34              42
dump beats a pass (8 x ``LANES``)          48              64
planned cells                              50,000          64,000
========================================== =============== ===============

The trial synthesis (*R20: trial synthesis of the eight-lane derivative*)
gave 63,900 cells, 0.2% under the plan, and the outline below is derived
from it. Synthesis of ``rtl/`` at eight lanes gives 63,733 cells, of which
16,128 are registers, 9,609.9 um2 of cells and 12,383.5 um2 of macros (run
R28). Each lane takes 4,972 to 5,177 cells, the dump chain 9,025, the
sequencer 3,096 and the host interface 2,415, and the other units what they
take at six lanes. Note that the derivative is 28% larger than the block of
about 50,000 cells that the requirements ask for. Its own limits plan 64,000
cells, the size that the plan's eight lanes give, and the six-lane block
stays the product of about 50,000 cells.

Pass budget
~~~~~~~~~~~

The pass interval grows by one cycle a lane (Blocks and passes). A monitor
on the sequencer's swap in the ``workload`` run at eight lanes found a swap
every 6,669 cycles (*R21: first layout of the eight-lane derivative*). The
context sequencer uses at most 24 of those cycles, and the swap is one
cycle. The wait before pass 0 and the drain of the dump segments after
pass 15, which is 64 beats with ``dump_tready`` high, grow with the lane
count too.

==================================================== ==========
item                                                 cycles
==================================================== ==========
limit for the 16 passes                              107,520
first swap to the capture at the end of pass 15      106,704
(16 x 6,669, measured)
wait before pass 0 and drain of pass 15 (the rest)   103
replay at eight lanes, ``workload`` run (RTL)        106,807
margin                                               713
==================================================== ==========

The replay figure ends with the last dump beat of pass 15, so it holds for a
dump sink that takes every beat when it is offered. A sink that takes one
beat in ``k`` cycles at the end of pass 15 adds 63 x (``k`` - 1) cycles at
eight lanes, against 47 x (``k`` - 1) at six. With the margin of 713 cycles
the sink must therefore take the last pass's 64 beats at one in 12 cycles or
faster, where one in 17 serves at six lanes. A sink of one beat in 15 cycles
meets the limit at six lanes (107,409 cycles) and misses it at eight
(107,689 cycles). In every other pass the sink has 6,669 cycles for the 64
beats of the pass before.

Outline
~~~~~~~

The outline is derived from the trial synthesis by the method of Sizes and
margins, with every flop at the size of the scan flop, and frozen in the
derivative's layout settings (``l8/layout.mk``).

==================================== ======================
item                                 value
==================================== ======================
cells, flops at scan-flop size       10,801.8 um2
macros                               12,608.4 um2
utilization                          52.9%
core                                 257.580 x 171.720 um
rows and sites                       636 rows, 4,770 sites
aspect                               1.50
die, with a margin of 2.16 um        261.900 x 176.040 um
die area                             46,104.9 um2
==================================== ======================

The core is 636 rows tall, the nearest whole row to the 53% size, and 1.5
times that wide, which is a whole number of sites. The derivative's
locked limits hold the die area to 46,105 um2.

Floorplan
~~~~~~~~~

The floorplan follows the six-lane block's (Floorplan), which the same
scripts derive from the macro sizes, the pins and the core. The nine macros
stand in one row along the south edge in the order of the data flow: the
sample banks at the west end beside the sample pins, the code macros near
the middle of the row, the context macro east of them, and the spectra
macros at the east end beside the product pins. Samples and FFT bins enter
on the west edge, dumps and products leave on the east edge, and the host
and scan pins sit on the north edge. The wider core gives the channels
between facing macros the width left over by the macros, shared by the
number of macro pins that face each channel.

================== ============ ====================
channel            width (um)   macro inputs faced
================== ============ ====================
sample banks       20.8         296
code funnel        39.2         532
context            18.4         138
spectra            20.3         276
================== ============ ====================

The band above the macro row is 85.5 um tall and holds the eight lanes, the
dump chain, the sequencer, the host interface and the flight path of the
spectral multiply. The placer arranges the lanes in the band between the
spine register at the west end and the dump chain, which drains toward the
east pins.

The spare cells follow the rule of Spare cells: the same island of 15 cells
and its tie cell, on an even grid of 10 columns by 7 rows, 70 islands and
1,050 cells. That is 1.44% of the 73,131 placed standard cells besides fill
and taps, and every row point lies within 17.89 um of an island (run
R28). The picture shows the routed derivative of run R28 with the islands
framed.

.. image:: layout_l8.png
   :width: 480
   :alt: routed layout of the eight-lane derivative, run R28, spare islands framed

Scan
~~~~

The 16,128 flops are stitched into the same 16 chains by location, 1,008
flops a chain. The 70 spare scan flops stay out of the chains, with their
inputs tied low, as at six lanes. Chain length does not change the shift
timing, which is one hop at 10 ns, and a load takes about 10.1 us at
100 MHz. The chains take one clock gate's flops after another, as at six
lanes, to keep hold repair on the scan hops small.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid is the six-lane block's, with M9 straps every 6.08 um fed over
their whole length, on a core 10% larger. The extra lanes add about a sixth
to the power, spread over the band. The sign-off command measured 0.76% on
VDD and 0.63% on VSS at 72.8 mW (run R28), well under the 2% limit, with the
worst node of each rail at a clock buffer, as at six lanes.

Timing
~~~~~~

The accumulators and NCOs stay the slowest paths. They lie inside a lane
and do not grow with the lane count. The paths that do grow are the
broadcast ones: the spine register that feeds all eight lane inputs, the
window bus that the lanes load one lane a cycle, the dump beat multiplexer
over eight segments, and the context buses to the eight shadows. Each is one
register-to-register hop of up to about 320 um, corner to corner of the band
(Manhattan).

Hold repair goes where it went at six lanes: the macro inputs (the same 1,242
inputs on the same macros), the scan hops, and the captures of each dump
segment, whose gate hangs under its lane's gate.

The derivative's targets are those of the six-lane block, with setup at the
slow corner at least +20 ps after uncertainty and OCV. At placement the
worst setup slack was +43.9 ps, in the spectral multiply (run R28). In the
first layout of run R21 the broadcast paths kept +142 to +689 ps at
placement. After routing the sign-off command measured these (run R28).

======= ============ ====================
check   corner       worst slack (R28)
======= ============ ====================
setup   slow (SS)    +53.8 ps
hold    fast (FF)    +7.62 ps
======= ============ ====================

The worst setup path lies in a lane's code NCO, and the worst hold path runs
from an ``fft_data`` pin to the multiply's input register. The routed layout
holds 3,732 hold cells, against 3,026 at six lanes (run R28, counted by
``flow/cell_classes.py``). After the tree is built the flow moves five
macros up their chains, by 10.0 to 34.7 ps: the two code macros, the
context macro and two of the sample bank macros (Timing after routing).
The hold report counts 3,669 repair cells, 1,057 of them at macro inputs
(run R28). On the layout of run R22, where no macro moved, hold repair added
4,575 cells, of which the macro inputs took 1,339.

1.25 GHz speed grade
--------------------

``marfa_corr_1g25`` is the six-lane bank clocked at 1.25 GHz (800 ps). It
has the six-lane design's function, six lanes and 96 channels, the same nine
macros, modes, ports and bus ratio, and the six-lane design's outline and pin
map, so that it drops into the same place on the chip. The grade changes
neither the six-lane design nor the eight-lane derivative.

Clocks
~~~~~~

====== ========= ========= ================================================
mode   clock     period    use
====== ========= ========= ================================================
func   ``clk``   800 ps    normal operation at 1.25 GHz, ``scan_en`` low
shift  ``clk``   10 ns     scan shift at 100 MHz, ``scan_en`` high
====== ========= ========= ================================================

The host bus runs at 625 MHz from the same divider as ``clk``, and
``div2_phase`` marks the cycles that end on a bus edge, as described under
Clocking. The two-cycle paths from and to the ``axil_*`` pins keep the
assertions that prove them. The uncertainty (28 ps for setup, 10 ps for
hold), the 5% derates and the macros' 10% derate are unchanged. Setup is
judged at the slow corner and hold at the slow and fast corners.

At 1.25 GHz a front end at 53.125 MS/s sends one sample in 23.5 cycles, so
a block arrives in about 156,600 cycles. The testbench keeps one sample in
20 cycles (62.5 MS/s), which is the harder case for the sample banks. The
replay limit of 107,520 cycles for 16 passes does not depend on the
arrival rate.

RTL and constraints
~~~~~~~~~~~~~~~~~~~

The grade's RTL is ``rtl/`` with no patch, in a copy that make writes under
``build/1g25``. Synthesis at 800 ps meets the period with it (run R28), so
no patch is needed. An RTL change for the grade must be a patch in ``1g25/``
that names the path, from a synthesis or placement report, that settings
could not close. It must keep each loop a single-cycle loop, each dump at
its exact value and cycle, and the bin-to-product latency at 7 cycles.

The functional mode's constraints are a copy of the six-lane design's with
the period set to 800 ps, which make writes with the RTL copy
(``build/1g25/constraints/func.sdc``). Every port budget is a share of the
period and follows it. The reset bound of 470 ps and the scan shift
constraints are unchanged. The copy of the design description names the
copied constraints and gives each bench run ``+period_ns=0.800``.

Timing budget by path class
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A path between registers has 800 ps less 28 ps of uncertainty, about 28 ps
of setup at the scan flop and the 5% late derate, which leaves about 705 ps
for clock to output and logic at the slow corner with ideal clocks, and
about 19 ps less once the tree's own derate is counted. The 941 ps period
left about 840 ps.

The synthesis reads the functional mode's constraints, so at 800 ps it
builds faster adders than at 941 ps. Both periods give the 24-bit
accumulators and the 32-bit NCOs a few full adders at the bottom of each
chain and carry lookahead over the rest. At 800 ps the lookahead starts
lower, with 2,101 full adders in all against 2,338 at 941 ps (synthesis in
run R28). Each loop stays one add a cycle.

=============================== ============================================ ==========
path class                      plan at 800 ps                               slack (R28)
=============================== ============================================ ==========
carrier NCO, 32-bit loop        one add a cycle, carry lookahead             +39.1 ps
spectral flight hop             the flight register splits the west-to-east  +41.9 ps
                                run into two hops of about 107 um
code NCO, 32-bit loop           one add a cycle, carry lookahead             +45.2 ps
accumulators, 24-bit loop       one add a cycle, carry lookahead             +49.5 ps
spectral multiply               two multiply stages, the add and the         +52.0 ps
                                rounding, 7 cycles from bin to product
macro inputs                    register to pin, 50 ps setup, less the       +169.9 ps
                                macro's clock advance
macro reads                     218 ps x 1.10 = 240 ps from the macro        +377.1 ps
                                clock, which leaves about 484 ps for the     (R25,
                                logic to the next register                   flow)
=============================== ============================================ ==========

The slacks are the sign-off command's at the slow corner with the built tree
(run R28). The flight hop counts the paths from the flight register to the
first multiply stage, and the spectral multiply those that start at a
multiply stage. Sign-off lists the worst path to each endpoint only, so it
sees a macro read only where that is the worst path to its endpoint, which
holds at 240 endpoints, the tightest at +404.8 ps. For the macro reads the
table therefore keeps the flow's own figure after routing on the earlier
layout of *R25: first layouts of the 1.25 GHz grade and the macro clock
branches*. The code words to every lane and the context swap are macro
reads. The worst path of the block is the carrier NCO's, and the worst port
path is given below.

The macros' 10% derate is a cell-delay derate, so it acts on their clock to
output and not on their 50 ps setup and hold checks, which enter timing as
the view gives them. Figures at the macro pins are estimates because the
macro views are typical only.

Port budgets
~~~~~~~~~~~~

============== ============================ ====== =========== ========= ==========
interface      ports                        side   share       external  inside,
                                                               (ps)      less 28 ps
============== ============================ ====== =========== ========= ==========
samples        ``smp_*`` in and out         west   40%         320       452
FFT bins       ``fft_*`` in                 west   45%         360       412
products       ``prod_*`` out               east   45%         360       412
dumps          ``dump_*`` in and out        east   55%         440       332
host           ``axil_*`` in and out        north  50% of      800       772
                                                   1,600 ps
phase          ``div2_phase``               north  40%         320       452
scan (shift)   ``scan_*`` in and out        north  40% of      4,000     5,972
                                                   10 ns
============== ============================ ====== =========== ========= ==========

The resets keep their bound of 470 ps on wire and buffer delay. Three paths
have the least room. The dump outputs have 332 ps for the clock to output of
a port register, its buffer and the wire to the east pins. ``dump_tready``
fans out to the skid buffer's 78 registers within the same 332 ps, less
their setup. ``div2_phase`` ends at the enable of the host interface's
clock gate, whose clock arrives near the root of the tree, about 195 ps
before the registers' mean, so its 452 ps shrink to about 240 ps. The
sign-off command gives these worst slacks of each port group (run R28).

============== ===== ================== ================
group          side  setup, SS (ps)     hold, FF (ps)
============== ===== ================== ================
``smp_*``      in    +80.0              +19.0
``smp_*``      out   +201.4             +59.4
``fft_*``      in    +148.3             +17.9
``prod_*``     out   +245.7             +42.8
``dump_*``     in    +44.1              +26.0
``dump_*``     out   +163.4             +41.6
``axil_*``     in    none listed        +18.4
``axil_*``     out   +542.7             +57.5
``div2_phase`` in    +151.0             +34.9
``scan_*``     in    +220.4             +15.3
``scan_*``     out   +192.0             +71.8
============== ===== ================== ================

Sign-off lists the worst path to each endpoint only, and at SS a register
path is worse at every endpoint that the ``axil_*`` inputs reach. The worst
port path is ``dump_tready`` to the register of ``dump_tvalid``, at
+44.1 ps. The registers on port paths lie within 19.4 ps of the mean clock
arrival at the slow corner (sign-off's port skew, 40 ps allowed), and
within 18.3 ps by the flow's clock report.

Floorplan
~~~~~~~~~

The core (244.998 x 163.350 um), the die (41,803 um2), the macro row and
every pin are the six-lane design's, from its layout settings. The macros
stand where they stand in the six-lane design, with the spectra macros at
the east end, because no path called for a change. The spectral flight hop
keeps +41.9 ps and the paths into the macros at least +169.9 ps (run R28).
The sign-off configuration keeps the pins, their order and the outline
against the six-lane design's routed DEF (``build/flow/7_final.def``), and
``make check-pins-lef DERIVATIVE=1g25`` compares the grade's abstract with
the six-lane design's (``build/views/marfa_corr.lef``) pin by pin. CI runs
``check-pins``, which compares the placed layout with the six-lane design's
placed DEF.

The spare cells are those of the six-lane design: 54 islands of 15 cells on
the same 9 by 6 grid, 810 cells, 1.35% of the 60,177 placed standard cells
besides fill and taps, and every row point lies within 19.44 um
of an island (run R28). The picture shows the routed grade of run R28 with
the islands framed.

.. image:: layout_1g25.png
   :width: 480
   :alt: routed layout of the 1.25 GHz grade, run R28, spare islands framed

Macro clocks and hold
~~~~~~~~~~~~~~~~~~~~~

Each macro input needs about 60 ps of hold at the fast corner (50 ps at
the macro and 10 ps of uncertainty), more than a scan flop's clock to
output, so the macros are clocked ahead of the registers that drive them.
The six-lane design and the eight-lane derivative move a macro's clock pin
up the chain of buffers that drives it alone (Timing after routing), which
depends on how the tree happens to drive each macro. In run R28 that moved
one macro at six lanes and five at eight.

The grade gives each macro a clock branch of its own once the tree is
built (``flow/macro_branch.tcl``). A new ``BUFx8`` stands where the macro's
leaf buffer stood and is driven from the highest tree net that clocks the
macro at most 70 ps ahead of its tree latency at the slow corner, measured
with the branch in. The old leaf chain is removed where it drove the macro
alone. All nine macros take a branch. The table gives each macro against
the mean clock arrival at the registers that drive its inputs, from the
flow's clock report after routing, with the sign-off command's worst slack
at its inputs (run R28).

============================= ========= ========== =========== ==========
macro                         ahead,    ahead,     setup at    hold at
                              SS (ps)   FF (ps)    inputs, SS  inputs, FF
============================= ========= ========== =========== ==========
even code                     39.2      22.4       +238.4      +17.8
odd code                      51.7      35.0       +265.1      +16.0
context                       46.3      31.5       +169.9      +28.6
sample banks (4)              10.1 to   0.8 behind +291.6 to   +14.5 to
                              57.8      to 29.4    +346.8      +26.6
spectra bank 0                44.5      25.1       +264.8      +15.9
spectra bank 1                45.9      26.4       +232.0      +22.2
============================= ========= ========== =========== ==========

Three of the four sample bank macros end 10 to 12 ps ahead of their drivers
at the slow corner and within about 1 ps of them at the fast one. The routed
layout holds 3,815 hold cells, against 3,026 in the six-lane design (run
R28, counted by ``flow/cell_classes.py``). The hold report, which splits
the repair cells by the pin that they serve, counts 3,719, of which 817 at
macro inputs (run R28). The growth at the macro inputs was not traced. On
the earlier layout of run R26 hold repair added 3,077 cells, of which 366 at
macro inputs, and on the same netlist without branches the
flow moved three macros up their chains and the macro inputs took 888 of
3,675 cells. A bound measured against the drivers' mean moved the code
macros further ahead but cost more cells elsewhere (*R25: first layouts of
the 1.25 GHz grade and the macro clock branches*). The paths from the
macros keep their hold easily, since the macros' read data comes 196 ps
after their clock at the fast corner with the early derate.

Sizes
~~~~~

No register was added. The routed layout has 64,774 cells besides fill,
1,117 more than the six-lane design. ``flow/cell_classes.py`` counts both
by class on the layouts of run R28.

=================== ============== ========= ========
class               six-lane       grade     growth
                    design
=================== ============== ========= ========
registers           12,866         12,866    0
clock gates         96             96        0
clock tree          709            662       -47
full adders         2,338          2,099     -239
other logic         35,736         36,543    +807
port buffers        247            275       +28
scan enable tree    1,092          1,092     0
repair buffers      2,149          1,928     -221
hold cells          3,026          3,815     +789
spare cells         810            810       0
taps                4,588          4,588     0
total               63,657         64,774    +1,117
=================== ============== ========= ========

The adders and the other logic grow together by 568 cells, where synthesis
built faster adders, and no pipeline register was needed. The hold cells
are those of hold repair, the late ones of the ECO round and the delay cells
that the repairs put on port and setup paths, and their growth was not split
by the pin served. The synthesized netlist has 51,818 cells, 605 more
than the six-lane design's 51,213, and 7,769.6 um2 of cells (run R28). The
size check allows 75,000. The starting utilization is 53.3% in the
six-lane design's outline and 54.1% after placement (``check-util``).

Power and drop
~~~~~~~~~~~~~~

Dynamic power scales with the clock. The full load must stay at or under
32.5 mW for the standard cells at the typical corner, which is release
1.2.1's 25.16 mW scaled by the clock ratio (941 to 800) with 10% added.
``check-power`` bounds it at that figure for the grade. Idle and half load
must stay at or under 15% and 60% of full load. The power check on the
final netlist gives these figures in mW, with the bench's activity at
0.800 ns, the typical corner and the extracted parasitics (run R28).

====== ========= ========= ========= ======== ======= ======== =========
load   standard  switching internal  leakage  clock   macros   share of
       cells                                                   full load
====== ========= ========= ========= ======== ======= ======== =========
idle   2.005     0.688     1.208     0.109    1.030   24.700   6.8%
half   13.008    4.487     8.416     0.105    3.081   24.700   44.2%
full   29.455    10.476    18.879    0.101    5.957   31.432   100%
====== ========= ========= ========= ======== ======= ======== =========

Full load is 29.46 mW against the budget of 32.5 mW, 1.16 times the
six-lane design's 25.33 mW in the same run for a clock ratio of 1.18.

The macros' supply power for the static drop is scaled by the same ratio
(4.71, 3.53 and 2.36 mW), and the grid is the six-lane design's. The
sign-off command measured 0.59% on ``VDD`` and 0.65% on ``VSS`` at 81.0 mW
with the macros (run R28), against 0.57% and 0.45% for the six-lane design
at 69.2 mW. The worst node of each rail lies at a macro's clock branch
buffer.

Verification
------------

The design is checked by a self-checking testbench (``tb/``) against a
reference model in Python (``model/``). The model computes what the ports
show, but not when. It runs the lane function of each enabled channel with
the rate clamp and the code window, stops if an accumulator leaves 24 bits,
writes back the finished states and lists the dumps in port order. It
multiplies FFT frames by the bank taken at each ``fft_sof``, and its host
memory applies the address map, byte strobes, wide-word staging and refused
writes. The model's tests run with ``python3 -m unittest model.test_model``.

The case folders in ``tests/cases/`` are generated from the model with fixed
seeds and are not edited by hand. They hold the host writes, the sample and
FFT beats, and the dumps, products and final state words that the model
computes from them. The generator defaults to eight lanes, so give it the
lane count of the RTL::

    python3 tests/cases/generate.py --lanes 6

The testbench ``marfa_corr_tb`` was written from *Marfa-CORR interface*, not
from the RTL. Its host model, sources and dump sink drive and sample the
ports at falling edges of ``clk``, with random data on idle lines. It keeps a
mirror of the host registers and memories and a model of the lane and the
multiply, which must agree with the case. Blocks and frames that a run makes
itself are checked against that model alone. A scoreboard polls ``STATUS``
and computes each pass from the contexts and lane settings at its start.
These checks are active in all runs:

* Dump beats come in the expected order, hold until taken and all arrive.
* Each counted FFT beat gives its products 7 cycles later, and ``prod_valid``
  is low at other times.
* The host model predicts each response and read from the mirror, and drives
  random values on the ``axil_*`` inputs in cycles that do not end on a bus
  edge. A monitor fails on a change of an ``axil_*`` output at a ``clk`` edge
  that is not a bus edge, in and out of reset, and assertions in ``host_if``
  check the same for its bus registers and outputs from the first host reset
  on. Before that reset the registers and the gate's latch can hold any
  value, so a run from random register values would fail them at once.
* ``smp_tready`` matches its prediction in each cycle. The outputs of a
  domain in reset are low, and outside reset no control output is unknown.

Runs
~~~~

A run uses the case of the same name unless the table names another. The
reset checks follow *Marfa-CORR interface*, section Clocks and resets.

================ ============================================ ====================================
run              drives                                       checks
================ ============================================ ====================================
``workload``     two blocks at one beat in 80 cycles, all     dumps, products and state words
                 channels on, rates at and above the clamp,   against the case, replay figure,
                 12 frames in a loop with bank changes        power window
``idle``         all channels off, the block sent twice, the  no dump or product, power window
                 second time at the front-end rate, no search
``half``         lower half of the lanes on, lane 0 off in    dumps of both blocks, state words,
                 pass 0 and on in pass 1, the second block    power window
                 sent during the first replay
``reset_core``   case ``base``, search on, dumps held in pass outputs low, dumps dropped, state
                 7, core reset in pass 8 with host accesses,  writes taken or refused, first beat
                 release with a beat and a frame waiting      within 4 cycles, next block
``reset_axil``   case ``lanecfg``, lane settings changed in   held responses dropped, accesses
                 pass 3, four host resets in pass 6 with a    taken at the bus edge after the
                 response held and the pin changing in either readies rise, dumps with the
                 phase, accesses offered across each release  settings of each pass start
``codewrap``     lane 0 starting passes at chips 0 to 2,      dumps and state words, then all
                 3,953, 4,000, 4,091 and others near the code state words rewritten and read
                 end, rates at and above the clamp
``state_writes`` case ``base``, state writes before the       OKAY or SLVERR and the word after
                 context read, in the shadow, live, pending   each write, whole reads across a
                 and after the write-back                     write-back, dumps of the next block
``backpressure`` case ``base``, ``dump_tready`` at random,    dumps held until taken, state words
                 low for 9,000 cycles at a time, then pulsed
``overrun``      three blocks from case ``base``, back to     ``smp_tready``, ``STATUS.OVERRUN``
                 back at one beat a cycle                     set and cleared, dumps
``search``       extremes, saturation and ties, bank changes  products, refused writes to the
                 within frames, long and short frames,        active bank, bank change at the next
                 spectra writes                               ``fft_sof``
``host``         no case, registers, byte strobes, unmapped   responses and reads, the old or the
                 addresses, wide words, address and data in   new value where the order is free
                 either order
================ ============================================ ====================================

Run ``make bench`` to run them one after another in the project's simulator,
which ``tools/`` names. A run passes when its log in ``build/bench/`` ends
with ``BENCH PASS``. The sign-off command runs the same runs in its own
simulator, where a failed assertion also fails a run. It measures coverage
over them, requires them to catch mutants drawn from the RTL, and repeats
them on the synthesized and the final netlist from random starting states.
``make function`` runs the bench, coverage and mutant checks, and ``make ci``
includes it.

Three mutants survive, and no port can tell any of them from the design
within this specification. Two hold a clock gate open: the pipeline gate of
a lane (the ``reset`` term of its enable set to 1) and the unit gate of the
spectral multiply (the same term of ``unit_enable``). Each costs power but
changes nothing that *Marfa-CORR interface* defines. The extra edges load
registers whose contents go unused, or change ``prod_data`` while
``prod_valid`` is low, when it is undefined. ``check-gate-activity`` below sees both, and the
sign-off configuration plants each as a fault that this check must catch.
The third removes the reset of ``sum_valid`` in the multiply. Its source
``product_valid`` is itself reset, so two edges of the synchronized reset
clear ``sum_valid`` while ``rounded_valid`` and ``prod_valid`` are still
held. A reset pin held low for four cycles, as *Marfa-CORR interface*
requires, gives four such edges. Only a pulse that a single edge samples
would let a product in flight reach ``prod_valid``.

The ``workload`` run prints ``FIGURE replay_cycles``, the cycles from the
acceptance of the last sample beat of its second block to that of the last
dump beat of its pass 15. The sign-off command holds it to the
specification's limit of 107,520 cycles, and the bench only prints a note
above it. The ``workload``, ``idle`` and ``half`` runs print
``FIGURE power_start_ns`` and ``FIGURE power_end_ns`` around a power window
of 20,500 cycles, from 20,000 cycles after their first block is complete.

Project checks
~~~~~~~~~~~~~~

Scripts in ``checks/`` measure the targets that the sign-off command does
not, with the limits given above. Each ends with a pass or fail line and
fails when it cannot run. ``make checks`` runs the first eight,
``make signoff`` runs them after the sign-off command, and ``make ci`` runs
the last:

* ``check-gating``, the share of flops behind a clock gate
* ``check-vt``, the share of SLVT cells
* ``check-reset``, unknown control outputs after reset, in four states
* ``check-scan``, a random pattern shifted through each of the 16 chains
* ``check-power``, idle and half-load power against full load in the windows
* ``check-util``, utilization at the floorplan and after placement
* ``check-gate-activity``, the edges that each clock gate passes in the
  power windows of the ``workload``, ``half`` and ``idle`` runs, counted on
  the RTL by a monitor bound to every gate. Every gate must close in some
  window, and the gates of idle lanes and of the multiply must stay shut in
  the ``half`` and ``idle`` windows, but for one set of context reads and a
  swap a pass. The gate of each dump segment counts as a gate of its lane,
  and the sign-off configuration plants a fault that opens these gates in
  idle lanes.
  Four gates that stay open or unclocked through every window
  are judged over the whole run after reset, with the ``host`` run added.
* ``check-dump-beat``, the dump beat at zero while ``dump_tvalid`` is low,
  from the fourth rising edge after each fall of ``rst_core_n``, in the
  ``idle``, ``reset_core``, ``half`` and ``workload`` runs on the RTL and on
  the final netlist, with eight mutants of the dump output that the RTL runs
  must catch
* ``floorplan-check``, macro row, keep-outs, pin sides, chains and layers

Runs that decided something are recorded in ``runs/``, with the verdict
lines of the sign-off command and of these checks. ``runs/signoff.csv`` holds
the figures that the sign-off command recorded in the last whole sign-off.
