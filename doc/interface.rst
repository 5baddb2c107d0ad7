Marfa-CORR interface
====================

This is what you see at the ports and registers of ``marfa_corr``. It is
complete enough to build a testbench from. ``LANES`` is the number of
correlator lanes (6 to 10) and ``CHANNELS`` is ``16 * LANES``.

Clocks and resets
-----------------

Every register and macro runs on ``clk``. The host bus runs at half the
rate of ``clk`` from the same divider. ``div2_phase`` is high in each ``clk``
cycle that ends on a rising edge of the bus clock, so it toggles every
cycle. The block samples ``axil_*`` inputs only at the end of cycles in
which ``div2_phase`` is high, and its ``axil_*`` outputs change only at
those edges.

=============== ===================================================
reset           what it clears
=============== ===================================================
``rst_core_n``  sample buffer, pass sequencer, lanes, dump output,
                spectral multiply
``rst_axil_n``  AXI4-Lite slave and the host registers
=============== ===================================================

Both resets are active low and asynchronous at the pins. Each passes
through a two-stage synchronizer, so the core logic enters and leaves reset
two ``clk`` edges after ``rst_core_n`` changes. The host reset passes one
more register, which loads only at the end of cycles in which
``div2_phase`` is low. The host logic therefore sees its reset change only
at the start of a bus cycle, and takes it at the bus edge that ends that
cycle. If the first ``clk`` edge that samples ``rst_axil_n`` in its new
state is edge ``E``, that is the first bus edge at or after ``E + 3``. The
``axil_*`` outputs change only at bus edges, also as the host reset starts
and ends. Until the host logic first takes its reset after power-up, the
``axil_*`` outputs are undefined. Hold a reset pin low for at least four
``clk`` cycles with the clock running. The memories keep their contents
through either reset, and the wide-word staging register has no reset.

While ``rst_core_n`` is low:

* ``smp_tready``, ``dump_tvalid`` and ``prod_valid`` are low.
* The partly filled sample block is dropped, both sample banks count as
  empty, and the replay stops. The next accepted beat after reset starts
  block 0.
* Lane states in flight are lost. The context memory keeps the last state
  written back for each channel, and no channel is pending write-back.
* Dumps not yet sent are dropped, and products in the pipeline are
  dropped.
* The host registers keep their values, and the host can still read and
  write every memory.

While ``rst_axil_n`` is low:

* ``axil_awready``, ``axil_wready`` and ``axil_arready`` are low, and
  ``axil_bvalid`` and ``axil_rvalid`` are low. A transfer in progress is
  dropped without a response, but a write whose address and data were both
  taken may still be performed.
* Every host register returns to its reset value. ``CTRL`` goes to zero,
  so the sample stream stops being accepted and the search stops. Channel
  enables go to zero, so from the next context read every channel is
  disabled. The pass in progress runs to its end with the tap modes and
  spacing taken at its start, and its dumps are sent. Channels whose
  contexts were already read with the enable set still run their next
  pass, with the reset tap modes and spacing (CBOC, 1/4 chip).
* The context read register holds no word.

``smp_tready`` rises within four cycles after ``rst_core_n`` rises, if
``CTRL.TRACK`` is set. After ``rst_axil_n`` rises, the bus slave raises
``axil_awready``, ``axil_wready`` and ``axil_arready`` at the first bus edge
at which its logic is out of reset, and takes a transfer offered at the
next bus edge. That is at most four bus edges after the pin rises.

Ports
-----

============================= ===== ====== ===========================================
port                          dir   width  function
============================= ===== ====== ===========================================
``clk``                       in    1      core clock, 1.0625 GHz
``rst_core_n``                in    1      core reset, active low
``rst_axil_n``                in    1      host reset, active low
``div2_phase``                in    1      high in cycles that end on a bus clock edge
``smp_tdata``                 in    16     four complex samples
``smp_tvalid``                in    1      sample beat valid
``smp_tready``                out   1      sample beat accepted
``fft_valid``                 in    1      two forward-FFT bins valid
``fft_sof``                   in    1      first beat of a frame
``fft_data``                  in    48     two bins, 12-bit I and Q each
``prod_valid``                out   1      two products valid
``prod_sof``                  out   1      first beat of a frame
``prod_data``                 out   64     two products, 16-bit I and Q each
``dump_tdata``                out   64     one tap's I and Q
``dump_tvalid``               out   1      dump beat valid
``dump_tready``               in    1      dump beat accepted
``dump_tlast``                out   1      last tap of a channel
``dump_tuser``                out   11     channel and tap
``axil_awaddr``               in    16     write byte address
``axil_awvalid``              in    1
``axil_awready``              out   1
``axil_wdata``                in    32
``axil_wstrb``                in    4
``axil_wvalid``               in    1
``axil_wready``               out   1
``axil_bresp``                out   2      OKAY (0) or SLVERR (2)
``axil_bvalid``               out   1
``axil_bready``               in    1
``axil_araddr``               in    16     read byte address
``axil_arvalid``              in    1
``axil_arready``              out   1
``axil_rdata``                out   32
``axil_rresp``                out   2      OKAY (0) or SLVERR (2)
``axil_rvalid``               out   1
``axil_rready``               in    1
``scan_en``                   in    1      scan shift enable
``scan_in``                   in    16     scan chain inputs
``scan_out``                  out   16     scan chain outputs
============================= ===== ====== ===========================================

The scan ports are declared in the RTL, where ``scan_out`` is tied low and
``scan_in`` is not read. The chains are stitched in the layout. Hold
``scan_en`` low in functional operation.

Sample stream
-------------

A sample is four bits, I in bits 1:0 and Q in bits 3:2. Each part is sign
and magnitude, with the sign in the upper bit:

====== =====
code   value
====== =====
``00`` +1
``01`` +3
``10`` -1
``11`` -3
====== =====

Beat ``b`` of a block carries samples ``4b`` to ``4b + 3``, sample
``4b + j`` in ``smp_tdata[4j+3:4j]``. A block is 6,656 samples, which is
1,664 beats. Beats are accepted when ``smp_tvalid`` and ``smp_tready`` are
both high. ``smp_tready`` is low while ``CTRL.TRACK`` is clear, during core
reset, and while the next bank to be filled still holds a block that has
not finished its 16 passes (an overrun). A block has finished once pass 15
has read its last sample, even while its dumps are still leaving. At all
other times ``smp_tready`` is high, from one cycle after ``CTRL.TRACK`` is
set or the core leaves reset, and the buffer takes up to one beat a cycle.
The front end delivers one beat every 80 cycles, at which rate no overrun
occurs. ``STATUS.OVERRUN`` is set in any cycle with ``smp_tvalid`` high and
``smp_tready`` low while ``CTRL.TRACK`` is set and the core is out of reset.

Clearing ``CTRL.TRACK`` stops acceptance at once. The partly filled block
stays, and filling continues with the next accepted beat. A complete
block is replayed whatever ``CTRL.TRACK`` says.

Tracking
--------

Passes
~~~~~~

A block is replayed 16 times, once for each pass ``p`` (0 to 15). In pass
``p`` lane ``l`` runs channel ``p * LANES + l``. Every lane sees the block's
samples 0 to 6,655 in order, one per cycle. The 16 passes of a block end
within 107,520 cycles of the block's last beat being accepted, provided
``dump_tready`` stays high. Replay of the next block starts only after the
last pass of the previous one.

A channel's enable bit is sampled when its context is read, which happens
during the previous pass (for pass 0, once the block is complete). A
channel that was disabled at that point runs no samples, keeps its state in
the context memory, and sends no dumps.

Lane function
~~~~~~~~~~~~~

A lane's state is the carrier phase ``theta`` (32 bits), the chip fraction
``f`` (32 bits), the chip index ``n`` (0 to 4,091) and the code select
``c`` (5 bits), with the carrier frequency word ``w`` and the code rate
``r``. At the pass start the window position ``q`` is 1. For each sample
``s`` in order:

1. ``k = theta[31:28]``. With ``COS`` and ``SIN`` below, the wiped sample is
   ``I' = I * COS[k] + Q * SIN[k]`` and ``Q' = Q * COS[k] - I * SIN[k]``.
2. For each tap ``t`` (0 to 7), ``T = q * 2^32 + f + (t - 4) * D``, where
   ``D`` is ``2^30``, ``2^29``, ``2^28`` or ``2^27`` for the lane's spacing of
   1/4, 1/8, 1/16 or 1/32 chip. ``T`` is never negative.
3. The tap's chip is bit ``T >> 32`` of the code window (below), read as
   ``+1`` for 0 and ``-1`` for 1. Its fraction is ``g = T mod 2^32``.
   ``s1`` is ``+1`` when ``g < 2^31``, else ``-1``. ``s6`` is ``+1`` when
   ``floor(12 * g / 2^32)`` is even, else ``-1``. ``m`` is ``+1`` when
   ``c`` is even (E1-B, data) and ``-1`` when ``c`` is odd (E1-C, pilot).
4. The replica is ``chip * (19 * s1 + m * 6 * s6)`` in CBOC mode,
   ``chip * 19 * s1`` in BOC(1,1) mode and ``chip * m * 6 * s6`` in
   BOC(6,1) mode.
5. The tap's I accumulator adds ``replica * I'`` and its Q accumulator adds
   ``replica * Q'``. Both are 24-bit two's complement and start the pass at
   zero.
6. ``theta = (theta + w) mod 2^32``. ``f + r`` is formed, and if it reaches
   ``2^32`` then ``f = f + r - 2^32``, ``n = (n + 1) mod 4092`` and
   ``q = q + 1``, else ``f = f + r``.

The carrier table, for ``k`` from 0 to 15:

========== ================================================
table      values
========== ================================================
``COS``    7 6 5 3 0 -3 -5 -6 -7 -6 -5 -3 0 3 5 6
``SIN``    0 3 5 6 7 6 5 3 0 -3 -5 -6 -7 -6 -5 -3
========== ================================================

The code rate is clamped as the context is read. A rate above
``0x05555555`` (1/48 chip a sample) is used as ``0x05555555``. The stored
rate word is not changed.

Code window
~~~~~~~~~~~

The window is 144 chips of code ``c``. Window bit ``i`` is chip
``(n0 - 1 + i) mod 4092`` of the code, where ``n0`` is the chip index at
the pass start. Because the rate is clamped and the taps lie within one
chip of the prompt, no tap leaves the window in a pass.

Dumps
~~~~~

At the end of a pass each enabled channel sends eight beats, one for each
tap in order 0 to 7. ``dump_tdata[31:0]`` is the tap's I accumulator and
``dump_tdata[63:32]`` its Q accumulator, each sign-extended from 24 to 32
bits. ``dump_tuser[2:0]`` is the tap and ``dump_tuser[10:3]`` the channel.
``dump_tlast`` is high on tap 7. Within a pass the channels leave in
descending lane order, from lane ``LANES - 1`` to lane 0. Beats follow
AXI4-Stream rules, and a beat is held until ``dump_tready`` takes it. While
``dump_tvalid`` is low, ``dump_tdata``, ``dump_tuser`` and ``dump_tlast`` are
zero. This holds from the fourth rising edge of ``clk`` with ``rst_core_n``
low, which lies within the four cycles for which the reset must be held, and
it holds in every later cycle apart from the first three cycles after
``rst_core_n`` falls again. Before the first reset the port is undefined. If the
dumps of a pass have not all left when the next pass ends, the replay
waits. A sink that takes the ``8 * LANES`` beats of each pass within 6,656
cycles keeps the passes at their pace. The 107,520 cycles of a replay count
to the last dump beat of pass 15, so they also need that pass's beats taken
at one in 17 cycles or faster at six lanes, one in 14 at seven, one in 12 at
eight, one in 10 at nine and one in 9 at ten.

At the end of a pass the finished state (``theta``, ``f``, ``n``, ``c``) of
each enabled channel is written back to its state word. The window position
and the rates are not written back.

Spectral multiply
-----------------

``fft_data`` carries two bins. Bin 0 of the beat has I in bits 11:0 and Q
in bits 23:12, bin 1 has I in bits 35:24 and Q in bits 47:36, all two's
complement. A beat counts when ``fft_valid`` is high and ``CTRL.SEARCH`` is
set. A counted beat with ``fft_sof`` high is beat 0 of a frame, and the
beat counter runs modulo 1,024 from there, so beat ``j`` holds bins ``2j``
and ``2j + 1``. The active spectra bank is ``CTRL.BANK`` as sampled at each
``fft_sof`` beat. Core reset sets the beat counter and the active bank to
zero.

Each bin ``x`` is multiplied by the stored value ``y`` of the same bin in
the active bank: ``re = xI * yI - xQ * yQ``, ``im = xI * yQ + xQ * yI``.
Each part is divided by 16, rounded to the nearest integer with ties away
from zero, and saturated to -32,768 and 32,767. ``prod_data[15:0]`` and
``prod_data[31:16]`` are bin 0's real and imaginary parts, and
``prod_data[47:32]`` and ``prod_data[63:48]`` bin 1's.

``prod_valid`` and ``prod_sof`` are the counted ``fft_valid`` and its
``fft_sof``, exactly seven cycles later: a beat presented in the cycle that
ends at edge ``e`` gives its products in the cycle that ends at edge
``e + 7``. ``prod_sof`` is low while ``prod_valid`` is low, and ``prod_data``
is undefined. There is no handshake on either side.

Host interface
--------------

The slave takes one write and one read at a time. It takes the write
address and the write data in either order, each on its own handshake, and
starts the write once it holds both. ``axil_awready`` and ``axil_wready``
are high while the slave can take that part. Reads and writes proceed
independently. For a register access ``axil_bvalid`` or ``axil_rvalid``
rises at the first bus edge after the one that takes the access, so the
master sees the answer at the second. Memory accesses answer as soon as the
memory has a free cycle.

Address map
~~~~~~~~~~~

================= =================== ======================================
byte address      contents            access
================= =================== ======================================
0x0000 to 0x00FF  registers           below
0x1000 to 0x1FFF  context memory      read and write
0x2000 to 0x2FFF  spectra bank 0      write only
0x3000 to 0x3FFF  spectra bank 1      write only
0x4000 to 0x7FFF  code memory         write only
================= =================== ======================================

A read of the spectra or code space, and any access to an address that
is not mapped, returns SLVERR (with read data zero) and changes nothing.
Addresses of the register page that the Registers table does not list are
not mapped.

Registers
~~~~~~~~~

=========================== ========= =======================================
address                     reset     fields
=========================== ========= =======================================
0x0000 ``ID``               see text  read only: ``{16'h4D43, 8'h01, LANES}``
0x0004 ``CTRL``             0         bit 0 ``TRACK``, bit 1 ``SEARCH``,
                                      bit 2 ``BANK``
0x0008 ``STATUS``           0         bit 0 ``OVERRUN`` (write 1 to clear),
                                      bit 1 ``REPLAY`` (a block is being
                                      replayed), bits 7:4 the current pass,
                                      or with ``REPLAY`` clear the last pass
                                      (0 after a core reset)
0x0010 + 4i ``CHAN_EN[i]``  0         bit ``b`` enables channel ``32i + b``,
                                      i = 0 to 4
0x0040 + 4l ``LANE_CFG[l]`` 0         bits ``2t+1:2t`` mode of tap ``t``,
                                      bits 17:16 spacing, l = 0 to 9
=========================== ========= =======================================

Tap modes: 0 CBOC, 1 BOC(1,1) only, 2 BOC(6,1) only, 3 acts as CBOC.
Spacing: 0 is 1/4 chip, 1 is 1/8, 2 is 1/16, 3 is 1/32. Each lane copies
``LANE_CFG[l]`` at the start of each pass and uses only the copy during the
pass, so every dump of a pass comes from one setting. A write or a host
reset takes effect from the next pass. Enable bits of channels at or above
``CHANNELS`` and ``LANE_CFG`` of lanes at or above ``LANES`` read as zero
and ignore writes. Unused bits read as zero. Writes to ``ID`` are ignored
with OKAY. Byte strobes apply to register writes, and a byte with its
strobe low keeps its value.

Wide memory words
~~~~~~~~~~~~~~~~~

A memory word is written as 32-bit parts, part ``k`` holding word bits
``32k+31:32k``. Parts go into a staging register, each byte under its
strobe, and the whole word is written to the memory when its last part is
written: part 3 for context and spectra words, part 7 for code words. That
write uses the word address of the last part.

Context words are read through a 128-bit read register. A read of part 0
reads the whole word from the memory into the read register and returns
part 0. A read of part 1, 2 or 3 returns that part of the read register
when the register holds the same word. Otherwise it reads the whole word
from the memory into the register in the same way and returns the part. The
register holds no word after a host reset and after every host write that
commits a word to the context memory. A part that only goes into the
staging register, and a refused state write, leave it as it is. Read part 0
first and the other parts after it, so that all four parts come from one
word, whole, even if the sequencer writes the word back between your reads.
The staging register is never read.

================= ==================================== ==============
space             word address from byte address ``a`` parts
================= ==================================== ==============
context           ``(a - 0x1000) >> 4``                4
spectra bank      ``(a & 0x0FFF) >> 4``                4
code              ``(a - 0x4000) >> 5``                8
================= ==================================== ==============

Context words
~~~~~~~~~~~~~

Word ``ch`` (0 to 159) is channel ``ch``'s state word: ``theta`` in bits
31:0, ``f`` in bits 63:32, ``n`` in bits 75:64 and ``c`` in bits 80:76. The
lanes ignore bits 127:81, and a write-back clears them. Word
``160 + ch / 2`` is a rate word, carrying ``w`` in bits 31:0 and ``r`` in
bits 63:32 for the even channel, and ``w`` in bits 95:64 and ``r`` in bits
127:96 for the odd one. Words 240 to 255 are free. ``n`` above 4,091 is not
allowed.

Code words
~~~~~~~~~~

Code ``c`` (0 to 31) is stored in code words ``16c`` to ``16c + 15``. Word
``16c + v`` holds chips ``256v`` to ``256v + 255`` in its bits 0 to 255, so
bits 252 to 255 of word ``16c + 15`` are not used. Code ``2s`` is the E1-B
code and code ``2s + 1`` the E1-C code of satellite slot ``s``.

Spectra words
~~~~~~~~~~~~~

Word ``u`` (0 to 255) of a bank holds bins ``8u`` to ``8u + 7``. Bin
``8u + b`` has I in bits ``16b+7:16b`` and Q in bits ``16b+15:16b+8``, two's
complement. The stored values are the conjugate replica spectrum, so the
product above uses them as they stand.

Meeting requests
----------------

========================================== ===================================================
case                                       outcome
========================================== ===================================================
host and sequencer on the context memory   the sequencer goes first and the host access
                                           waits for a free cycle
host state write, channel enabled          refused with SLVERR, memory and staging register
                                           unchanged; the check is made on every part
host state write, channel pending          refused with SLVERR as above. A channel is
write-back                                 pending from the context read that found it
                                           enabled until its state word is written back,
                                           so clearing its enable does not end it
host state write, channel disabled and     written; the channel runs from the new state at
not pending                                its next context read. If the context was already
                                           read while disabled, the channel stays idle
                                           until the next block
host enable while the channel's context    no effect on that pass: the enable is sampled at
is in the shadow                           the context read, and the channel runs from its
                                           next context read
host rate write and sequencer read         order free: the read gets the old or the new
                                           word, whole
host read of a state word and write-back   order free: a read that goes to the memory
                                           gets the old or the new word, whole. Parts
                                           read from the read register after part 0 come
                                           from the word that part 0 read
host code write and window fetch           order free: the fetch gets the old or the new
                                           word, whole. The fetch of a lane's window may
                                           fall anywhere in the gap before its pass, a wait
                                           for the dumps included. Change codes only for
                                           channels that are disabled
host spectra write to the active bank      the last part (part 3) is refused with SLVERR
                                           while ``CTRL.SEARCH`` is set, and the memory
                                           keeps the old word; parts 0 to 2 and the
                                           refused part go into the staging register with
                                           OKAY. Written when the search is clear
host spectra write to the other bank       written at once
``CTRL.BANK`` change                       takes effect at the next counted ``fft_sof``
register write in the same cycle as the    order free: the event sees the old or the new
event that samples it (context read,       value
pass start, counted ``fft_sof``, spectra
write check)
``LANE_CFG`` write or host reset during a  takes effect at the next pass start. The pass
pass                                       in progress keeps the setting taken at its start
read and write to one address              order free: the read gets the old or the new
                                           value
write of a word's last part while another  each last-part write commits the whole staging
word's parts are staged                    register, parts of other words included
========================================== ===================================================
