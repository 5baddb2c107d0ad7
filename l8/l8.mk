# marfa_corr_l8: the eight-lane, 128-channel derivative of release 1.2.1
# Its RTL is the frozen rtl/ with release 1.2's change and LANES = 8, in a
# copy under build/l8. Its layout settings below replace those of the frozen
# design under flow/settings; every other setting is the frozen design's.

# RTL patches, applied in this order to the copy
DERIVATIVE_PATCHES = eco/dump_beat.patch l8/lanes.patch

# Bench cases for eight lanes, written by the committed generator
DERIVATIVE_LANES = 8
DERIVATIVE_CASES = tests/cases/l8

# Outline, frozen with the derivative's RTL: derived from its synthesis by
# the method of the specification (section Sizes and margins), 1.5 to 1 at
# 53% with every flop at scan-flop size, in whole rows and sites. The
# derivative's section of the specification gives the figures.
export CORE_WIDTH = 257.580
export CORE_HEIGHT = 171.720

# Spare cell islands: a 10 by 7 grid over the larger core keeps every row
# point within about 20 um of an island, as the frozen design's 9 by 6 does
export SPARE_GRID = 10 7
