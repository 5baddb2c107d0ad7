# marfa_corr_l8: layout settings over those of the six-lane design

# Outline, frozen with the derivative's RTL: derived from its synthesis by
# the method of the specification (section Sizes and margins), 1.5 to 1 at
# 53% with every flop at scan-flop size, in whole rows and sites. The
# derivative's section of the specification gives the figures.
export CORE_WIDTH = 257.580
export CORE_HEIGHT = 171.720

# Spare cell islands: a 10 by 7 grid over the larger core keeps every row
# point within about 20 um of an island, as the six-lane design's 9 by 6 does
export SPARE_GRID = 10 7
