# Global and detailed routing

# Share of each layer's global routing capacity held back for the detailed router
export ROUTING_LAYER_ADJUSTMENT = 0.25

# Slack below which the global routing result is repaired before detailed routing
export ROUTE_REPAIR_SETUP = $(SETUP_SLACK_MARGIN)
export ROUTE_REPAIR_HOLD = 0

# Setup slack, 5% of the period, below which detailed routing is not started
export ROUTE_SETUP_FLOOR = -47

# Most detailed routing iterations
export DETAILED_ROUTE_ITERATIONS = 64

# Extraction rules for the routed wires
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
