R15: the base of release 1.2, with spare cells
==============================================

Commit ``e503307``, in a fresh clone beside the working checkout, built from
nothing by ``make signoff SIGNOFF_ARGS=--record``. The base is release 1.1's
RTL (the ``rtl/`` tree of ``eac04ca``) with 810 spare cells in 54 islands
(*Marfa-CORR specification*, section Spare cells). The verdict line::

  SIGNOFF PASS marfa_corr: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, record

Nothing is pending. The ``record`` check wrote its figures to
``runs/signoff.csv``, which is committed with this record. Every own check,
the read-back of the views and the spare report passed in the same make
call. The routed database ``build/flow/7_final.odb`` has the MD5
``fc14a8e6c3e3291d6df1efe182ddda14``. A build of the same commit read from
the history into another folder, with a clean environment and 8 threads,
gave the same bytes, and release 1.2 rebuilds its base that way.

Trials
------

The first build with spares (islands at the grid nodes, the nodes on macros
moved to the nearest row point) passed a whole sign-off run, but with hold
at +9.1 ps against the +10 ps that the base must keep. The worst endpoint was
a spectra macro's data input, which the flow read at +12.4 ps, and the second
a scan input that it read at +10.3 ps (sign-off +9.9 ps). A hold margin of 11
or 12 ps in the ECO round added 1,434 or 1,661 cells, because the round
works on the routing's extraction, where many scan hops sit just above its
6 ps. The ECO round now gives one HB1 cell to each endpoint under 14 ps at a
macro input or under 10.8 ps elsewhere, read on its own final extraction.
That took six cells (``35dac84``).

Four pairs of nodes had also moved to the same channel point. A moved island
now keeps at least one island width from every other island (``63fed24``).
A first try with two island widths sent one island into the lane band and
lost setup: the flow read +25.5 ps, sign-off +33.6 ps, with a lane's carry
path launched 56 ps late under two clock gates. With one island width the
islands stay in the channels, and sign-off read +46.2 ps setup and +10.35 ps
hold.

======================================= ============== ===============
figure                                  R13 (1.1)      R15 (base)
======================================= ============== ===============
setup slack, SS, func / shift           +49.8 / +421.8 +46.2 / +422.0
                                        ps             ps
hold slack, FF                          +10.0 ps       +10.35 ps
port skew / clock slew                  17.8 / 28.9 ps 10.3 / 29.5 ps
synthesized cells                       51,105         51,105
routed cells, spares aside              58,489         57,767
spare cells                             none           810 (1.38%)
hold repair cells                       3,201          2,443
  at dump segment inputs                410            399
wire length                             406,639 um     406,626 um
static drop VDD / VSS, flow             1.00 / 1.17%   0.92 / 1.24%
power, whole workload, TT               69.26 mW       69.23 mW
full-load power, standard cells, TT     25.20 mW       25.16 mW
idle / half-load share                  7.0 / 43.6%    6.9 / 43.7%
mutants caught, all / control           93% / 95%      93% / 95%
faults caught                           3 of 3         3 of 3
DRC markers judged / stock              0 / 54,403     0 / 54,641
farthest row point from an island       n/a            19.4 um
======================================= ============== ===============

The own checks, from the same make call::

  CLOCK GATING PASS: 99.96% of 12866 flip-flops behind a clock gate
    (5 ungated), limit 92% at least, 54 free spare flops left out
  VT MIX PASS: SLVT 7.1% of 58577 cells, limit 35% at most
  SCAN SHIFT PASS: 16 of 16 chains shift correctly, lengths 804 to 805,
    12866 of 12866 flops chained, 54 free spare flops left out
  POWER PASS: half 43.7% (limit 60%), idle 6.9% (limit 15%) of full load
    25.162 mW, standard cells only, typical corner
  VIEWS PASS: 11 checks passed
  SPARES PASS: 810 spares in 54 islands, 0 used, farthest row point
    19.42 um from an island (limit 20 um)

The hold repair figures come from ``make hold-report`` on this run's final
database. The VT mix counts the spares (810 LVT cells) with the others.
The stream's MD5 is ``75e30cf9ccfa7de593897516a44d5a16``.
