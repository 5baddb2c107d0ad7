# Global placement, scan stitching and repair

export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100

# Scan chains and the scan enable tree
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 24
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_SYNC_PATTERN = *first_stage*

# Placed setup slack aimed at, 5% of the period
export PLACE_SLACK_GOAL = -47
