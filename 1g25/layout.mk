# marfa_corr_1g25: layout settings over those of the six-lane design
# The outline and the pin map are the six-lane design's (flow/settings), so
# that the grade drops into its place.

# Placed setup slack aimed at, and the floor below which detailed routing
# is not started: 5% of the 800 ps period
export PLACE_SLACK_GOAL = -40
export ROUTE_SETUP_FLOOR = -40

# Macro power for the flow's drop estimate, scaled by the clock ratio as the
# grade's limits scale it
export MACRO_POWER = fakeram7_256x256 4.71e-3 fakeram_256x128 3.53e-3 fakeram_256x64 2.36e-3

# Macro clocks: a branch of its own for each macro, up to the six-lane
# design's advance of 70 ps at the slow corner; paths into the macros
# kept 177 ps of setup or more in the first layout (run R25)
export MACRO_CLOCK_BRANCH = BUFx8_ASAP7_75t_L
