# marfa_corr_l8: the eight-lane, 128-channel derivative
# Its RTL is rtl/ with LANES = 8, in a copy under build/l8. Its layout settings, in l8/layout.mk, replace those of
# the six-lane design under flow/settings; every other setting is the
# six-lane design's.

# RTL patches, applied in this order to the copy
DERIVATIVE_PATCHES = l8/lanes.patch

# Bench cases for eight lanes, written by the committed generator
DERIVATIVE_LANES = 8
DERIVATIVE_CASES = tests/cases/l8

# Own checks: the dump beat, zero while dump_tvalid is low, and the replay
# limit with a dump sink at one beat in 12 cycles
DERIVATIVE_CHECKS = check-dump-beat check-sink-rate

# Routed database signed off in R28, which make final must give again at
# 8 threads
RELEASED_DB_MD5 = 2e8266fe24b188cf832e0d832a4be569

# CI: the committed cases against a fresh write
DERIVATIVE_CI_CHECKS = check-cases
