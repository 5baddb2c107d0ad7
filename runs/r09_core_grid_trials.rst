R09: an M8 layer in the core grid
=================================

Commit ``28c79bf``, the design of R07, taken through the flow three times
with different core grids. Each final database was checked by the sign-off
command's ``ir`` check alone (``--only ir``), and the M8-over-every-rail grid
also by its ``routing`` check. The other figures are the flow's own.

In the current grid the M9 straps reach the M2 rails through stacked vias,
and M8 is used only over the macros, so all horizontal distribution in the
core is on the rails. Two M8 grids could be built. The grid generator will
not put a wide M8 strap over a rail, since that cuts the rail off from its
stack to M9, so the choices were:

* M8 between rails: a 0.144 um M8 strap between each pair of rails, joined
  to M9 only.
* M8 on every rail: a 0.2 um M8 strap over each rail, which the rail's
  stacks pass through, and one more stack from M2 to M8 between each pair
  of existing stacks and in each end run. The generator cannot place these
  stacks, so a script copied them from their neighbours.

====================================== ============== ============== ==============
figure                                 current grid   M8 between     M8 on every
                                                      rails          rail
====================================== ============== ============== ==============
sign-off drop, VDD / VSS               0.62 / 0.47%   0.62 / 0.47%   0.35 / 0.37%
flow estimate, VDD / VSS (SS)          0.89 / 0.74%   0.89 / 0.75%   0.45 / 0.40%
stacks from M2 up, both nets           15,114         15,114         30,814
global-route capacity lost, M4 / M6    none           none           3.3 / 7.2%
global-route overflow                  0              0              0
detailed-route violations              0              0              0
setup, slow / hold, fast (flow, final) +41.2 / +10.2  +40.7 / +8.7   +37.9 / +9.9
worst current in a stack (VSS)         36.8 uA        36.9 uA        24.9 uA
====================================== ============== ============== ==============

The sign-off command feeds each net over the whole length of its M9 straps,
so M8 can lower the drop only by bringing more stacks down to the rails. The
first M8 grid shows this, with no change at all. The second roughly halves
the drop, but the added stacks do that, and they take 7% of the router's M6
capacity and push 79 edges of the routing grid into its reserve. Its worst
node then lies in the macro grid. The current grid already meets the 2%
limit more than three times over, so it stays. If the chip later needs a
larger share of the drop, the M8 grid on every rail is the one to take,
after its own DRC, LVS and whole sign-off.

ASAP7's technology LEF gives no current-density limit and the sign-off
command does not judge one. The worst current is 36.8 uA through a stack,
each of which has a single cut in V5, and about 1.05 mA/um in an M2 rail.

Two more observations were not followed up. The worst nodes of the current
grid are rail ends in macro channels, where an M9 strap overlaps the start of
the row by only 0.29 um and gets no stack (the channel row from x = 213.95
um has its first stack at x = 219.52 um). Halving the M9 pitch, with no M8,
gave a flow estimate of 0.49% for 14,400 more stacks.

Not checked for the trial grids: DRC, LVS, the grid, antenna and timing
checks of the sign-off command. The trials ran in a scratch copy of the flow
and are not committed.
