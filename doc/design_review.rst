Marfa-CORR design review
========================

The architecture of Marfa-CORR was reviewed before design work by readers
who had no part in it and had only the requirements and the plan. They
worked concrete cases through the plan, recomputed its budgets and reported
only faults that they could show with a failing case. The plan was then
fixed. The table keeps each fault with its fix and the test or run that
covers it. Findings 6 and 7 are the two smaller corrections, and finding 8
was found later, while the specification was written.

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
       enabled are written back. A channel is pending from its pass end
       until its write-back, and a state write is refused with SLVERR unless
       the channel is disabled and not pending. After pass 15 the write-back
       follows at once, and the contexts of pass 0 are read when the next
       block is complete.
     - ``state_writes``, with a state write before the read, in the shadow,
       live, pending and after the write-back, checked for SLVERR or for the
       new state in the next dump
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
       checked against the reference model
   * - 3
     - Lane 5 runs channel 5 disabled in pass 0 and channel 13 enabled in
       pass 1. The lane is gated for pass 0, and the read of channel 13's
       context into the shadow is not clocked. Pass 1 runs channel 13 from
       another channel's state and writes it back as channel 13's.
     - medium
     - The shadows and the swap sit under a separate clock gate, opened by
       the sequencer's load and swap strobes.
     - ``half``, with a disabled channel followed by an enabled one in the
       same lane
   * - 4
     - At power-up with both resets low and the search idle, the unit gate
       of the spectral multiply is closed, and its synchronous reset does not
       act. ``prod_valid`` stays unknown in a four-state run, or starts high
       in a gate-level run from a random state. ``dump_tvalid`` fails the
       same way.
     - medium
     - The synchronized reset of each domain is ORed into the enable of
       each clock gate in that domain.
     - four-state reset simulation, in which no control output may be
       unknown after reset, and gate-level runs from random starts
   * - 5
     - At half load with lanes 0 to 3 active, only the active lanes' dump
       stages shift. Beats from lanes 0 to 3 cannot pass lanes 4 to 7, the
       chain does not empty, the replay waits at the next pass end, and the
       sample banks overrun.
     - medium
     - The whole chain shifts, each beat carries a valid flag, and beats of
       lanes that ran disabled are dropped at the output. The claim that
       idle lanes cost no power in the chain was withdrawn.
     - ``half``, checking the dumps of each active lane and the replay time
       over two blocks
   * - 6
     - The plan counted 1,800 cells for ``code_fetch``, which is too few for
       the 508-to-144-bit funnel and the window broadcast.
     - low
     - The estimate is about 2,500 cells, which gives about 50,900 cells at
       eight lanes.
     - cell count by unit at the first synthesis
   * - 7
     - A macro input driven from a scan flop fails hold at the fast corner,
       because the macros' 50 ps hold time with 10 ps of uncertainty exceeds
       the flop's clock-to-output time.
     - low
     - About one hold buffer is planned for each macro input, and the
       channels beside the macros keep room for them.
     - hold at the fast corner in sign-off, with extracted parasitics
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
       channel's context is in the shadow

The other budgets of the plan were recomputed and found closing. They are
derived in *Marfa-CORR specification*, section Sizes and margins, and stay
estimates until runs replace them.

Later changes
-------------

A later change to the architecture gets the same review before it is built.
Examples are a new value of ``LANES`` outside 6 to 10, a change of the pass
and context scheme, and a change of the macro row. Reviewers who had no part
in the change get the requirements and the changed specification. They work
concrete cases through it, recompute the budgets that it touches and
report only faults that they can show. Each fault is added to the table above
with its failing case, severity, fix and covering test.
