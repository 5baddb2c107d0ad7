Marfa-CORR design review
========================

The architecture of Marfa-CORR was reviewed before design work by readers
who had no part in it and had only the requirements and the plan. They
worked concrete cases through the plan, recomputed its budgets and reported
only faults that they could show with a failing case. The plan was then
fixed. The table keeps each fault with its fix and the test or run that
covers it. Findings 6 and 7 are the two smaller corrections, and finding 8
was found later, while the specification was written. Findings 9 and 10 came
from the first runs of the testbench and of the mutant check. Findings 11 to
14 are cases from a second reading of the plan against the requirements,
each worked through the design as built with a directed test. Finding 15 is
a change after release 1.0, whose reason is a run record rather than a
failing case. Finding 16 came from a review of release 1.1 and was fixed in
the metal layers of release 1.2. Finding 17 is a case against the way the
repository held release 1.2, fixed in release 1.2.1. Findings 18 to 23 come
from the review of the eight-lane derivative's plan (*Marfa-CORR
specification*, section Eight-lane derivative) by a reader with no part in
it. Findings 24 to 30 come from the review of the 1.25 GHz grade's plan
(*Marfa-CORR specification*, section 1.25 GHz speed grade) by another
reader with no part in it, who worked the cases on the plan, the RTL and the
reports of the grade's first layout. The bench runs named below are those
of the sign-off command's bench check.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At eight lanes the context of channel 9 is read into the shadow of
       lane 1 early in pass 0. The host then writes its state word, which is
       accepted because the channel is disabled, and enables it. Pass 1 runs
       channel 9 from the stale shadow, and the write-back overwrites the
       host's word. Channels of pass 15 stayed exposed for about 26,000 more
       cycles, because their write-back waited for the next block.
     - high
     - The enable is latched at the context read, and only channels that ran
       enabled are written back. A channel is pending until its write-back
       (from its pass end in this fix, from its context read since finding
       8), and a state write is refused with SLVERR unless the channel is
       disabled and not pending. After pass 15 the write-back follows at
       once, and the contexts of pass 0 are read when the next block is
       complete.
     - ``state_writes``, with a state write before the read, in the shadow,
       live, pending and after the write-back, checked for SLVERR or for the
       new state in the next dump. Passed.
   * - 2
     - A pass starting at chip 4,000 fetches word 15 and word 0 as 512
       contiguous bits. The four unused bits after chip 4,091 then sit inside
       the window. From window bit 97 on, the taps see the code four chips
       late. A pass starting at chip 0 fails the same way. About one dump in
       32 of each channel is wrong.
     - high
     - The unused bits are skipped. When the first word of the window is
       word 15, the funnel gets bits 0 to 251 of word 15 followed by word 0
       of the same code. Word indexes count modulo 16.
     - ``codewrap``, with passes starting at chips 0, 3,953, 4,000 and 4,091,
       checked against the reference model. Passed.
   * - 3
     - Lane 5 runs channel 5 disabled in pass 0 and channel 13 enabled in
       pass 1. The lane is gated for pass 0, and the read of channel 13's
       context into the shadow is not clocked. Pass 1 runs channel 13 from
       another channel's state and writes it back as channel 13's.
     - medium
     - The shadows and the swap sit under a separate clock gate, opened by
       the sequencer's load and swap strobes.
     - ``half``, with a disabled channel followed by an enabled one in the
       same lane. Passed.
   * - 4
     - At power-up with both resets low and the search idle, the unit gate
       of the spectral multiply is closed, and its synchronous reset does not
       act. ``prod_valid`` stays unknown in a four-state run, or starts high
       in a gate-level run from a random state. ``dump_tvalid`` fails the
       same way.
     - medium
     - The synchronized reset of each domain is ORed into the enable of
       each clock gate in that domain.
     - The project's four-state reset check, in which no control output may
       be unknown after reset, passed on the RTL, the synthesized netlist and
       the placed netlist. The sign-off command's gate-level runs of every
       bench run from three random starts and from all ones passed on the
       synthesized and the final netlist (run R07).
   * - 5
     - At half load with lanes 0 to 3 active, only the active lanes' dump
       stages shift. Beats from lanes 0 to 3 cannot pass lanes 4 to 7, the
       chain does not empty, the replay waits at the next pass end, and the
       sample banks overrun.
     - medium
     - The whole chain shifts, each beat carries a valid flag, and beats of
       lanes that ran disabled are dropped at the output. The claim that
       idle lanes cost no power in the chain was withdrawn.
     - ``half``, checking the dumps of each active lane over two blocks,
       which cannot all arrive if the chain does not empty. It prints the
       replay times, and the sign-off goal on the ``workload`` run's replay
       figure bounds the replay. Passed.
   * - 6
     - The plan counted 1,800 cells for ``code_fetch``, which is too few for
       the 508-to-144-bit funnel and the window broadcast.
     - low
     - The estimate is about 2,500 cells, which gives about 50,900 cells at
       eight lanes.
     - Synthesis by unit gives 2,714 cells for ``code_fetch``, as listed in
       *Marfa-CORR specification*, section Data flow.
   * - 7
     - A macro input driven from a scan flop fails hold at the fast corner,
       because the macros' 50 ps hold time with 10 ps of uncertainty exceeds
       the flop's clock-to-output time.
     - low
     - About one hold buffer is planned for each macro input, and the
       channels beside the macros keep room for them.
     - Hold at the fast corner in the sign-off command's timing check, with
       extracted parasitics, met after routing at +7.8 ps. Hold repair put
       about one buffer on each macro input.
   * - 8
     - Found while the specification was written. At eight lanes channel 9's
       context is read with its enable set during pass 0. The host then
       clears the enable and writes the state word. Under the first fix the
       channel counted as pending only from its pass end, so the write was
       accepted, pass 1 ran from the old shadow, and its write-back
       overwrote the host's word.
     - high
     - A channel is pending from the context read that found it enabled
       until its write-back, so clearing the enable does not end it.
     - ``state_writes``, with the enable cleared and a state write while the
       channel's context is in the shadow. Passed.
   * - 9
     - Found by the first bench runs against the RTL. A host write whose
       address and data arrive in different bus cycles hangs the slave. Both
       ready signals are high while the slave is idle, but the write starts
       only when all four handshake signals are high in one cycle, so a lone
       data beat is taken and lost.
     - high
     - The slave holds the write address and the write data on their own
       handshakes and starts the write once it holds both. *Marfa-CORR
       interface*, section Host interface, states that either order is
       taken.
     - ``host``, which first failed at cycle 6,913. Passed after the fix.
   * - 10
     - Found by the first mutant run. Every case gave a lane the same tap
       modes and spacing, so some mode and spacing bits never changed. A
       spacing bit of lane 3 stuck at 1 and an inverted mode bit in a tap
       compare of lane 5 survived.
     - medium
     - The case generator gives every tap BOC(1,1) only, BOC(6,1) only and a
       CBOC code across the workload, code wrap and base cases, and every
       lane three spacings.
     - The mutant check, which passed with 27 of 30 mutants caught.
   * - 11
     - At eight lanes channel 20 runs in pass 2. Its context is read with the
       enable set early in pass 1, and the host then clears the enable and
       writes a new state. Under the plan's rule the channel is pending only
       from its pass end, so the write is accepted, pass 2 runs from the old
       state, and the write-back in pass 3 overwrites the host's word.
     - high
     - None needed. The design already applies the rule of finding 8, under
       which the channel is pending from that context read, so the write is
       refused.
     - ``state_writes``, which clears the enable of a channel whose context
       is in the shadow, writes its state in the shadow and while it runs,
       checks SLVERR and the unchanged word, then checks the written-back
       state, a later accepted write and the dumps that run from it. Passed
       before and after the fixes of findings 12 and 14.
   * - 12
     - ``rst_axil_n`` is asserted alone while a read response waits. The
       synchronized reset can rise in a cycle with ``div2_phase`` low, and
       because it is ORed into the clock-gate enables the response registers
       clear one ``clk`` cycle before the bus edge. The bus master can then
       take a word whose valid is still high while some data or response
       bits are already cleared. The ports are timed over two cycles, so
       static timing does not show it, and the plan's assertion covered
       only the registers that capture bus inputs.
     - high
     - The host reset passes a third register after its synchronizer, which
       loads only at the end of cycles with ``div2_phase`` low, and only
       its output reaches the host logic and its clock gates. The host reset
       then starts and ends with a bus cycle.
     - A bench monitor that fails on any change of an ``axil_*`` output at a
       ``clk`` edge that is not a bus edge, from the first host reset on,
       in and out of reset, and four host
       resets in ``reset_axil`` with a held read or write response and the
       pin falling in either phase. Before the fix the monitor failed at the
       resets whose pin fell with ``div2_phase`` low. Passed after it, with
       the design's own assertions on every output in reset too.
   * - 13
     - Lane 3 runs a channel with CBOC taps, and after 3,000 samples the
       host writes BOC(1,1) modes or a new spacing to the lane, or asserts
       ``rst_axil_n`` alone. If the lane used the host register directly,
       one dump would add samples of two replicas.
     - medium
     - None needed. Each lane already copies its tap modes and spacing at
       the pass start and uses only the copy, and *Marfa-CORR interface*
       now states that writes and host resets take effect at the next
       pass.
     - A case (``lanecfg``) that changes a lane's modes and spacing 2,500
       cycles into pass 3, and the host resets of ``reset_axil`` in pass 6,
       with every dump checked against the reference model with the setting
       of the pass start. Passed before and after the other fixes.
   * - 14
     - A state word has 81 bits, so the host reads it in several parts. The
       host reads part 1 (fraction 0.90 at chip 100), the sequencer writes
       back the next state (chip 229, fraction 0.07), and the host reads
       part 2 and gets chip 229. The result is 229.90 chips where the true
       phase was 229.07, an error of 0.83 chip, with both reads answered
       OKAY.
     - high
     - Context reads go through a 128-bit read register. Every read that
       goes to the memory loads the whole word into it, and a read of part
       0 always goes to the memory. Reads of parts 1 to 3 of the word held
       come from the register, until a host write commits a context word
       or a host reset. The read order is stated in *Marfa-CORR interface*,
       section Wide memory words.
     - ``state_writes``, which reads a running channel's word across its
       write-back and checks that parts 1 to 3 still belong to the word
       that part 0 read, then that a new read gives the model's next state,
       and that writes and host resets empty the register. Before the fix
       it failed with parts of the new word. Passed after it.

   * - 15
     - Found in the layout of release 1.0 (*R08: where hold repair goes,
       and two flow trials*). At each pass end every dump segment register
       captures its lane's accumulator. The accumulators launch under the
       lane gate and the accumulate gate, the segments capture under the
       dump gate and the segment gate, and the two clock paths share only
       the first 55 ps of the tree. The spread between early and late delay
       over the rest nearly uses up a 50 ps capture path, so hold repair
       put 3,265 of its 6,160 cells on the segments' inputs.
     - low
     - Each segment's gate hangs under its lane's gate, which also opens
       for the segment's capture and drain, so the capture shares the
       lane's branch of the tree with the accumulators. Only the draining
       lane's segment shifts, and a multiplexer takes its tap 0 to the skid
       buffer, so no beat crosses from one lane's branch to another. A
       segment of a lane that did not run is neither loaded nor shifted,
       and its lane gate stays shut. This keeps the output of finding 5
       (every lane's beats leave, in order, in ``8 * LANES`` cycles)
       without shifting idle lanes. *R12: the dump chain's clock structure,
       and the trials for release 1.1* weighs the options.
     - Every bench run passed. The equivalence proofs of the synthesized
       and the placed netlist with the new RTL passed. The project's gate
       activity check counts each segment gate as a gate of its lane and
       failed on a fault that opens the segment gates in idle lanes. A
       scratch wrapper, not kept, ran release 1.0 and the new RTL side by
       side on every bench run at six and eight lanes and found no output
       that differed in any cycle, apart from ``dump_tdata`` while
       ``dump_tvalid`` is low. Hold repair at the segment inputs fell to
       410 cells (R13).
   * - 16
     - Found in a review of release 1.1 against 1.0. Since finding 15 the
       segments no longer shift during reset, and entry 0 of the skid
       buffer loads the chain's beat whenever the port is free, whether or
       not a beat follows. With ``dump_tvalid`` low, ``dump_tdata`` and
       ``dump_tuser`` therefore read X in simulation from reset up to the
       first beat, where release 1.0 read zero, and after a pass they show
       the channel of the last beat and the stale taps of lanes whose beats
       were dropped. The chip's gate-level simulation and X checks read
       these 76 ports where they cross the die.
     - medium
     - Entry 0 loads zero when neither entry 1 nor a pushed beat follows, so
       the beat is zero in every cycle with ``dump_tvalid`` low, from the
       fourth rising edge after ``rst_core_n`` falls. Release 1.2 makes the
       change in the metal layers alone, on spare cells of release 1.1's
       base (*Marfa-CORR specification*, section Metal-only change).
     - A bench run outside the locked bench binds a monitor that judges
       the whole beat in every cycle with ``dump_tvalid`` low, in the
       workload, idle and half runs and across a reset in mid-pass. It
       failed on release 1.1's RTL and final netlist at the fifth edge
       after reset, and it passes on the patched RTL of the change and on
       release 1.2's final netlist in the four-state simulator. Each of the
       eight mutants of the changed lines fails a run. The equivalence
       proofs of the final netlist with the patched RTL pass.

   * - 17
     - Unpack ``git archive`` of release 1.2 (commit ``aced295``) into an
       empty folder, with no ``.git``, and run ``make signoff``. The base is
       read from the git history of commit ``e503307``, so ``make base``
       stops at once ("commit ... is not in this clone's history") and
       release 1.2 cannot be built. The requirements keep a change asked for
       as an ECO with the frozen design's RTL and scripts as they are, its
       RTL change as a patch in ``eco/`` applied to a copy, and its own
       sign-off configuration. Release 1.2 instead held the changed RTL in
       ``rtl/``, and one configuration carried both the design and the
       change's frozen table, goals and fault.
     - medium
     - Release 1.2.1 keeps ``rtl/``, ``constraints/``, the synthesis script
       and the flow's stages and settings as at ``e503307``, and builds the
       frozen design from the checkout, stopping when its routed database
       is not R15's. The change ``eco1`` is a patch, a description and
       settings in ``eco/``, applied to a copy under ``build/eco1``, and has
       its own configuration ``marfa_corr_eco1`` (*Marfa-CORR
       specification*, section Metal-only change). Its layout is release
       1.2's byte for byte. Since the window fetch mend ``rtl/`` carries the
       zero beat and every level is laid out from it, and the change's files
       run at commit ``512abd4``.
     - Run R18: ``git archive`` of commit ``c3d6134`` unpacked into an
       empty folder, with no ``.git``, ran ``make signoff`` to SIGNOFF PASS
       for both configurations. The frozen design's routed database had
       R15's MD5 and the change's stream release 1.2's. The build stops
       when the frozen design's database differs, which was seen once with
       a changed flow setting.
   * - 18
     - The derivative's plan stitched the 70 spare scan flops into the 16
       chains. Their clock, data, scan enable and scan input are tied low,
       so a stitched spare passes no bit, and with about four spares in
       each chain's strip every chain would break.
     - high
     - The plan now keeps the spares out of the chains, as the flow already
       does at six lanes: 16 chains of 1,008 flops.
     - ``floorplan-check`` on the derivative's placement (16 of 16 chains,
       1,008 flops each, 70 free spare flops left out), and
       ``check-scan`` on its final netlist (run R22).
   * - 19
     - The plan said that a dump sink that keeps up at six lanes keeps up
       at eight. The replay ends with pass 15's last beat, so a sink of one
       beat in 15 cycles gives 106,751 + 47 x 14 = 107,409 cycles at six
       lanes, within the limit, and 106,807 + 63 x 14 = 107,689 at eight,
       169 over it.
     - medium
     - The derivative's pass budget now states the sink rate that the limit
       needs at eight lanes: pass 15's 64 beats at one in 12 cycles or
       faster. *Marfa-CORR integration* gives it to the tracking processor.
     - ``check-sink-rate`` at eight lanes: the ``workload`` run with the
       sink at one beat in 12 cycles for the whole run, at each of the 12
       phases of its pattern, gives 107,500 to 107,511 cycles, within the
       limit by 9 to 20 cycles. One in 13 gives 107,563 to 107,575 and one
       in 15 gives 107,689 to 107,703, over it, and the check was seen to
       fail at 15.
   * - 20
     - The derivative has 63,900 cells, 1.28 times the block of about
       50,000 cells that the requirements ask for, on a die 10% larger.
       "0.2% under the plan" is measured against the derivative's own
       64,000.
     - medium
     - None in the design. The derivative's locked limits plan 64,000
       cells, which the requirements' eight planned lanes give, and the
       six-lane block stays the product of about 50,000 cells. The plan
       now says so.
     - The size check of run R22 (64,000 planned, 96,000 allowed).
   * - 21
     - The plan's pass budget did not add up. With a gap of 13 cycles plus
       one a lane, the eight-lane figure of 106,807 leaves too little for
       the 64-beat drain of pass 15. The six-lane table's parts leave 24
       cycles for a drain of about 55.
     - low
     - The swap interval was measured at eight lanes with a monitor: 6,669
       cycles, two more than at six, so the gap grows by one cycle a lane
       from 11 idle cycles at six lanes. The derivative's budget now gives
       16 x 6,669 measured and the 103 cycles of the wait and the drain as
       one remainder. The six-lane table splits its remainder into a wait
       of 34 cycles and a drain of 56.
     - The monitor in ``l8/tests`` on the ``workload`` run (R21), and the
       replay figure of run R22.
   * - 22
     - The plan bounded the broadcast hops by the core's width of 258 um.
       The context register to a lane shadow in the north-west corner is
       about 295 um, and the west-most dump segment to the skid buffer
       about 315 um, both Manhattan.
     - low
     - The plan now says up to about 320 um. At placement the spine to the
       lane inputs had +543 ps and the segments to the skid buffer +395 ps
       of setup slack (R21).
     - Setup at the slow corner in run R22.
   * - 23
     - The eight-lane cases were written at build time into ``build/``,
       while the requirements keep the test inputs that the project writes
       in ``tests/cases/``.
     - low
     - They are committed in ``tests/cases/l8``, written by the generator
       with ``--lanes 8``. ``make check-cases DERIVATIVE=l8`` writes them
       again and fails on any difference, which was seen once with one
       changed digit.
     - ``check-cases`` in CI and in run R22.
   * - 24
     - The plan gave the macros' setup and hold as 50 ps x 1.10 = 55 ps.
       The constraints derate the macros with ``-cell_delay``, which acts
       on their clock to output but not on their checks, so timing uses
       50 ps: the hold report at a sample bank's ``wd_in`` reads "50.0
       library hold time". The plan also gave 60 ps of hold in one place
       and 65 ps in another.
     - medium
     - The plan now states that the derate acts on the macros' clock to
       output and that their checks enter timing at 50 ps as the view
       gives them, as in every release. The grade's constraints must be the
       frozen ones with the period changed, so no derate was added. Figures
       at the macro pins are marked as estimates.
     - Hold at the fast corner in run R26: +13.2 ps at the worst macro
       input, with the macro inputs' hold cells in the hold report.
   * - 25
     - The plan's macro clock advance had no size and no bound. In the
       first layout the tree left the first spectra macro 5.1 ps behind its
       drivers at the slow corner and two sample macros 0.1 and 0.2 ps
       behind, and the flow moved six macros by 10 to 11 ps. A short macro
       input, the odd code macro's ``addr_in[2]`` with 45.4 ps of data, is
       then 15.9 ps short of hold at the fast corner before repair.
     - medium
     - Each macro takes a clock branch of its own from the highest tree
       net that clocks it at most 70 ps ahead of its tree latency at the
       slow corner, measured with the branch in. The grade's section gives
       each macro's advance at both corners, the setup slack at its inputs
       and the hold cells at macro inputs.
     - The clock report of run R26: all nine macros ahead of their
       drivers, by 19.0 to 64.9 ps at the slow corner and 11.0 to 40.2 ps
       at the fast one, with at least +179.7 ps of setup at their inputs.
       The macro inputs take 366 hold cells, against 888 on the same
       netlist without branches (R25) and 385 in release 1.2.1. The two
       code macros, which the tree clocks late, keep 343 of them.
   * - 26
     - The plan set full-load power at 32.5 mW for the standard cells at
       the typical corner but named no check that measures it. The grade's
       limits have no power key, and the power check gave only the idle
       and half-load shares. The flow's 35.4 mW is vectorless, at the slow
       corner and at an activity of 0.1.
     - medium
     - ``check-power`` takes a bound on full-load power, which the grade
       sets at 32.5 mW, and runs at the level's period (0.800 ns) on the
       final netlist with the extracted parasitics at the typical corner.
     - ``check-power`` in run R26: 29.94 mW at full load, idle 7.0% and
       half load 44.2%.
   * - 27
     - The plan named the dump outputs as the port with the least room.
       ``div2_phase`` ends at the enable of the host interface's clock
       gate, whose clock arrives about 195 ps before the registers' mean,
       which leaves about 240 ps of its 452 ps, and ``dump_tready`` fans out
       to 79 flops within 332 ps less their setup.
     - low
     - The plan names all three, and the grade's section gives the worst
       slack of every port group after routing.
     - Setup at the slow corner in run R26: ``dump_tready`` +32.8 ps, the
       worst path of the block, ``div2_phase`` +139.8 ps and the dump
       outputs +170.4 ps.
   * - 28
     - The plan called the second spectral hop a wire. The path from
       ``flight_sof`` to a ``low_real_imag`` register takes 642 ps and had
       +36.6 ps in the first layout, the second worst of the block, and
       the plan let the macros move, which could lengthen it. With exactly
       7 cycles no stage can be added.
     - low
     - The spectra macros stay at the east end, as in release 1.2.1, and
       the run records give this path's slack.
     - Setup at the slow corner in run R26: +51.5 ps on the flight hop.
   * - 29
     - The plan did not state the sample rate at 1.25 GHz. A front end at
       53.125 MS/s sends a sample every 23.5 cycles, so a block takes about
       156,600 cycles, while the bench and the limits keep one sample in 20
       cycles.
     - low
     - The plan states both rates. The bench keeps one in 20 (62.5 MS/s),
       the harder case for the sample banks, and the replay limit does not
       depend on the arrival rate.
     - The ``workload`` run at 0.800 ns in run R26: 106,751 cycles.
   * - 30
     - Figures in the plan were wrong: a macro read leaves 800 - 28 - 24 -
       240 = 508 ps (484 ps after the derate), not 430 ps. The trial's
       adders are 8 or 9 full adders with carry lookahead above them, not a
       lookahead in place of a ripple. The phase term is the floor of
       3 f[26:0] / 2^27, not 3 f / 2. The plan called the macro row release
       1.2.1's and later let it change.
     - low
     - Corrected in the plan.
     - None needed.

The other budgets of the plan were recomputed and found closing. They are
derived in *Marfa-CORR specification*, section Sizes and margins, where the
measured figures have replaced them. The power ratios by flop count and the
length of the spectral path's hops remain estimates there. As built, the
context cycle takes 3 x ``LANES`` memory cycles rather than the planned 2.5 x
``LANES``, because each lane reads the rate word of its own channel, and the
measured replay still stays within its limit.

Later changes
-------------

A later change to the architecture gets the same review before it is built.
Six lanes lie within the reviewed range of ``LANES`` and needed no new
review. Examples of changes that need one are a new value of ``LANES``
outside 6 to 10, a change of the pass and context scheme, and a change of
the macro row. Reviewers who had no part in the change get the requirements
and the changed specification. They work concrete cases through it,
recompute the budgets that it touches and report only faults that they can
show. Each fault is added to the table above with its failing case,
severity, fix and covering test.
