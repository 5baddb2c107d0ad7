R01: trial synthesis and the lane count
=======================================

Commit ``6fd5116`` (RTL) with the synthesis script of ``91a9e68``, slow
corner, LVT with SLVT allowed, 941 ps.

The first synthesis of the full RTL at the plan's eight lanes gave 63,671
cells, 27% over the planned 50,000. Each lane synthesizes to about 5,100
cells against the plan's 4,300, the dump chain to 7,100 against 6,300 and the
spectral multiply to 5,700 against 3,200. The extra cells are mostly the
inverters that the QN-only flops of ASAP7 bring, and the spectral multiply's
flop copies of word 0 of each bank, which keep its latency constant.

============ ========= =====================================
``LANES``    cells     note
============ ========= =====================================
6            50,783    nearest 50,000, chosen
7            57,394
8            63,671    the plan
10           76,526
============ ========= =====================================

``LANES`` was set to 6, which gives 96 channels. The replay of a block then
takes 106,751 cycles (bench run ``workload``), within the 107,520 of the
specification. No function was cut or added. At the commit of the bench fixes
(``14bec4e``) synthesis gives 51,343 cells, 12,802 registers and 7,684 um2 of
standard cells, with 12,384 um2 of macros.

Worst paths after synthesis, with ideal clocks::

  g_lane[1] accumulator_i[144] -> accumulator_i[167]    +3.3 ps
  g_lane[0] accumulator_q[48]  -> accumulator_q[71]     +7.9 ps
  u_spec_mul beat_count[0]     -> high_imag_imag[1][13] +8.9 ps

The accumulators and NCOs are the single-cycle loops of the plan, and they
set the clock as expected.
