R03: the bench against the RTL, and mutants
===========================================

The bench was written from the interface without the RTL, so its first runs
against the RTL were its first test.

Faults found and fixed (commit ``14bec4e``):

* The host slave hung when the write address and data came in different bus
  cycles (run ``host``, cycle 6,913). Both ready signals were high in idle,
  but the write started only when all four handshake signals were high in
  one cycle, so a lone data beat was taken and lost. The slave now holds the
  address and the data on their own handshakes, and the interface says so.
* ``STATUS`` showed pass 15 while the first contexts of a block loaded (run
  ``state_writes``, cycle 144,640), because the pass number cleared only at
  the first swap. It now clears when the block's replay starts.

With those fixes all eleven runs passed under the sign-off command in 62 s
of build and run, 25.9 s of run time.

The first mutant run caught 24 of 30 mutants over all modules (85% needed)
and passed in control logic. Two survivors showed a weakness of the cases:
lane 3's spacing bit 0 stuck at 1, and lane 5's tap 6 compare for BOC(1,1)
with a mode bit inverted. Every case gave a lane the same configuration, so
some mode and spacing bits never changed. The case generator now gives every
tap BOC(1,1) only, BOC(6,1) only and a CBOC code across the workload,
codewrap and base cases, and every lane three spacings (commit
``9df9302``). The second run caught 27 of 30, and 17 of 20 in control logic.

Survivors of the second run, each read in the RTL:

========================================== ====================================
survivor                                   reading
========================================== ====================================
lane pipeline gate enable, reset term      gate held open; changes power only
stuck at 1
spectral ``sum_valid`` reset lost          the stage before it is reset, so it
                                           clears one cycle later inside reset
pass sequencer busy term of the            the host write would meet the
write-back cycle stuck at 0                write-back in one cycle; no run
                                           hits that cycle exactly
spectral fetch, word-position compare      the prefetch lands early or late;
inverted                                   the runs did not expose it
spectral even window fill stuck at 0       not explained yet; listed as a
                                           weakness of the search cases
spectral unit gate enable, reset term      gate held open; changes power only
========================================== ====================================

The two spectral prefetch survivors point to the search cases, which do not
yet make a stale window visible. They stay listed until a case does.
