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

# Own checks: release 1.2's change, which the derivative carries, and the
# replay limit with a dump sink at one beat in 12 cycles
DERIVATIVE_CHECKS = check-dump-beat check-sink-rate

# Routed database of release 1.0 (R21 to R23), which make final must give
# again at 8 threads
DERIVATIVE_DB_MD5 = c6b4599936dffb8ffb0c8e36202b9284

# CI: the committed cases against a fresh write
DERIVATIVE_CI_CHECKS = check-cases
