# Global and detailed routing

# Share of each layer's global routing capacity held back for the detailed router
export ROUTING_LAYER_ADJUSTMENT = 0.25

# Slack below which the global routing result is repaired before detailed routing
export ROUTE_REPAIR_SETUP = $(SETUP_SLACK_MARGIN)
export ROUTE_REPAIR_HOLD = 0

# Hold slack, in ps at the fast corner on the ECO's own extraction, under
# which an endpoint takes one more delay cell after the ECO round
# Sign-off's extraction read hold about 3.3 ps lower than the flow's at a
# macro input and about 0.4 ps lower at a scan input, on the base with the
# spare cells, which took two endpoints below the 10 ps of the specification.
export LATE_HOLD_MACRO = 14
export LATE_HOLD_OTHER = 10.8
export LATE_HOLD_CELL = HB1xp67_ASAP7_75t_L

# Setup slack, 5% of the period, below which detailed routing is not started
export ROUTE_SETUP_FLOOR = -47

# Most detailed routing iterations
export DETAILED_ROUTE_ITERATIONS = 64

# Extraction rules for the routed wires
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
