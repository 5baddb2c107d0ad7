# marfa_corr_l8: the eight-lane, 128-channel derivative of release 1.2.1
# Its RTL is the frozen rtl/ with release 1.2's change and LANES = 8, in a
# copy under build/l8. Its layout settings, in l8/layout.mk, replace those of
# the frozen design under flow/settings; every other setting is the frozen
# design's.

# RTL patches, applied in this order to the copy
DERIVATIVE_PATCHES = eco/dump_beat.patch l8/lanes.patch

# Bench cases for eight lanes, written by the committed generator
DERIVATIVE_LANES = 8
DERIVATIVE_CASES = tests/cases/l8

# Own check of release 1.2's change, which the derivative carries
DERIVATIVE_CHECKS = check-dump-beat
