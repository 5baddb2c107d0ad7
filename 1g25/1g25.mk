# marfa_corr_1g25: the six-lane bank of release 1.2.1 at 1.25 GHz
# Its RTL is the frozen rtl/ with release 1.2's change, in a copy under
# build/1g25. Its functional-mode constraints are a copy of the frozen ones
# with the core clock at 800 ps, written with the RTL copy. Its layout
# settings, in 1g25/layout.mk, replace those of the frozen design under
# flow/settings; the outline and pins stay release 1.2.1's.

# RTL patches, applied in this order to the copy
DERIVATIVE_PATCHES = eco/dump_beat.patch

# Core clock period in ps, 1.25 GHz; the bus runs at half of it from the
# same divider, and scan shift keeps its 10 ns
DERIVATIVE_PERIOD_PS = 800

# Own checks: release 1.2's change, which the grade carries, and its
# abstract's outline and pins against release 1.2.1's
DERIVATIVE_CHECKS = check-dump-beat check-pins-lef

# Standard-cell power at full load, typical corner: release 1.2.1's
# 25.16 mW scaled by the clock ratio (941 to 800 ps), plus 10%
POWER_FULL_LOAD_MAX = 32.5

# CI: the placed pins and outline against the frozen placement
DERIVATIVE_CI_AFTER = check-pins

# Routed database of release 1.0 (R26, R27), which make final must give
# again at 8 threads
DERIVATIVE_DB_MD5 = c76d41401af497fe00551cea2a227857
