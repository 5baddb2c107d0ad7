Runs
====

Each row is a run that decided something. Its record, with the report lines,
the cause and the fix, is the ``.rst`` file of the same number. Slacks are in
ps at the slow corner for setup and at the fast corner for hold, after the
stage named. Area is standard-cell area from synthesis, with 12,383.5 um2 of
macros (Liberty) on top, and the core of 245.0 by 163.35 um from R02 on.
Rows marked l8 are the eight-lane derivative ``marfa_corr_l8``, whose core
is 257.58 by 171.72 um, and rows marked 1g25 the 1.25 GHz grade
``marfa_corr_1g25`` at 800 ps in the six-lane core. R20's slack is
synthesis's estimate, and R24's the placement's with ideal clocks.

===== ========= ================ ======== ===== ====== ========= ======= ================ =========================
run   commit    stage reached    WNS      TNS   hold   overflow  DRC     area um2         outcome
===== ========= ================ ======== ===== ====== ========= ======= ================ =========================
R01   6fd5116   synthesis        +3.3     0     n/a    n/a       n/a     7,684 (6 lanes)  ``LANES`` set to 6
R02   c5e8531   placement        +52.9    0     -9.3   n/a       n/a     7,684            5% bar met at placement
R03   9df9302   bench, mutants   n/a      n/a   n/a    n/a       n/a     n/a              two RTL faults fixed,
                                                                                          mutants 27 of 30
R04   70046d6   routed, GDS      +30.3    0     +7.8   0         0       7,684            sign-off timing met
R05   4272975   whole sign-off   +34.7    0     +7.7   0         0       7,684            FAIL on structure only
R06   cc73de0   whole sign-off   +34.1    0     +7.7   0         0       7,684            SIGNOFF PASS
R07   1513783   whole sign-off   +46.9    0     +10.1  0         0       7,710            SIGNOFF PASS, hold cells
                                                                                          halved
R08   04678d6   routed, flow     +41.2    0     +10.2  0         0       7,710            hold repair traced to the
                                                                                          dump chain's clocks, two
                                                                                          flow trials not taken
R09   28c79bf   routed, ``ir``   +41.2    0     +10.2  0         0       7,710            core grid kept without M8
R10   d250559   whole sign-off   +46.9    0     +10.1  0         0       7,710            SIGNOFF PASS against the
                                                                                          updated limits, nothing
                                                                                          pending
R11   6c73a9e   release          +46.9    0     +10.1  0         0       7,710            SIGNOFF PASS with the
                                                                                          release bars, release 1.0
R12   05cd207   routed, flow     +43.3    0     +10.2  0         0       7,697            dump chain clocked under
                                                                                          its lanes, macros clocked
                                                                                          ahead, 3,201 hold cells
R13   05cd207   whole sign-off   +49.8    0     +10.0  0         0       7,697            SIGNOFF PASS, recorded;
                                                                                          hold cells 3,201
R14   eac04ca   release          +49.8    0     +10.0  0         0       7,697            SIGNOFF PASS with the
                                                                                          release bars, release 1.1
R15   e503307   whole sign-off   +46.2    0     +10.4  0         0       7,697            SIGNOFF PASS, recorded;
                                                                                          base of release 1.2 with
                                                                                          810 spare cells
R16   a3dd5e7   whole sign-off   +46.2    0     +10.4  0         0       7,689            SIGNOFF PASS, recorded;
                                                                                          metal-only change on the
                                                                                          base, frozen check 0 cells
                                                                                          changed
R17   aced295   release          +46.2    0     +10.4  0         0       7,689            SIGNOFF PASS with the
                                                                                          release bars, release 1.2
R18   c3d6134   whole sign-off,  +46.2    0     +10.4  0         0       7,697 / 7,689    SIGNOFF PASS for the
                plain export                                                              frozen design and the
                                                                                          change, both recorded
R19   8b97e71   release          +46.2    0     +10.4  0         0       7,697 / 7,689    SIGNOFF PASS with the
                                                                                          release bars for both,
                                                                                          release 1.2.1
R20   5715169   synthesis, l8    +5.9     0     n/a    n/a       n/a     9,626 (8 lanes)  63,900 cells, plan of
                                                                                          64,000 stands, outline
                                                                                          frozen
R21   5715169   routed, GDS, l8  +72.5    0     +10.8  0         0       9,626            placed +46.2 ps, no path
                                                                                          work before routing
R22   5715169   whole sign-off,  +76.5    0     +10.5  0         0       9,626            SIGNOFF PASS for
                l8                                                                        ``marfa_corr_l8``,
                                                                                          recorded
R23   33dfad5   release, plain   +76.5    0     +10.5  0         0       9,626 / 7,697 /  SIGNOFF PASS with the
                export, every                                            7,689            release bars for all
                level                                                                     three levels,
                                                                                          ``marfa_corr_l8`` 1.0
R24   a29d362   placement, 1g25  +44.5    0     -11.8  n/a       n/a     7,756            51,704 cells at 800 ps,
                                                                                          no RTL patch; a first
                                                                                          attempt lacked the shared
                                                                                          constraints
R25   a149ab2   routed, GDS,     +39.4    0     +10.8  0         0       7,756            macro clock branches: 366
                1g25                                                                      hold cells at macro inputs
                                                                                          against 888 without
R26   ac24930   whole sign-off,  +32.8    0     +10.3  0         0       7,756            SIGNOFF PASS for
                1g25                                                                      ``marfa_corr_1g25``,
                                                                                          recorded
R27   512abd4   release, plain   +32.8    0     +10.3  0         0       7,756 / 7,697 /  SIGNOFF PASS with the
                export, every                                            7,689 / 9,626    release bars for all
                level                                                                     four levels,
                                                                                          ``marfa_corr_1g25`` 1.0
R28   16c7123   whole sign-off,  +71.5    0     +10.4  0         0       7,696 / 9,610 /  window fetch mended, every
                every level                                              7,770            level laid out anew from
                                                                                          ``rtl/``: SIGNOFF PASS for
                                                                                          all three, recorded; the
                                                                                          grade's views 13.3 ps
                                                                                          optimistic (bound 13)
R29   a35f8ff   release, plain   +71.5    0     +10.4  0         0       7,696 / 9,610 /  SIGNOFF PASS with the
                export, every                                            7,770            release bars for all
                level                                                                     three, MD5s of R28;
                                                                                          release 1.3 and l8 1.1,
                                                                                          the grade's views miss
                                                                                          again
===== ========= ================ ======== ===== ====== ========= ======= ================ =========================

The figures of the last whole sign-off that the command recorded are in
``signoff.csv``, which its ``record`` check compares later runs with.
