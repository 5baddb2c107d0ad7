# marfa_corr_1g25: the six-lane bank at 1.25 GHz
# Its RTL is rtl/, in a copy under build/1g25. Its functional-mode
# constraints are a copy of the six-lane design's with the core clock at
# 800 ps, written with the RTL copy. Its layout settings, in 1g25/layout.mk,
# replace those of the six-lane design under flow/settings; the outline and
# pins stay the six-lane design's.

# No RTL patch: the copy is rtl/ as it stands
DERIVATIVE_PATCHES =

# Core clock period in ps, 1.25 GHz; the bus runs at half of it from the
# same divider, and scan shift keeps its 10 ns
DERIVATIVE_PERIOD_PS = 800

# Own checks: the dump beat, zero while dump_tvalid is low, and the
# abstract's outline and pins against the six-lane design's
DERIVATIVE_CHECKS = check-dump-beat check-pins-lef

# Standard-cell power at full load, typical corner: release 1.2.1's
# 25.16 mW scaled by the clock ratio (941 to 800 ps), plus 10%
POWER_FULL_LOAD_MAX = 32.5

# CI: the placed pins and outline against the six-lane placement
DERIVATIVE_CI_AFTER = check-pins

# Routed database signed off in R28, which make final must give again at
# 8 threads
RELEASED_DB_MD5 = ad9a52a00e66b2bb1e0afcec362abbe4
