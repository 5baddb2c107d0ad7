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

# Spare cell islands: columns and rows of the grid, the least distance between
# islands in island widths, then kind, master and count of each island's
# cells, and the tie cell that holds their inputs low
export SPARE_PREFIX = spare_
export SPARE_GRID = 9 6
export SPARE_SPACING = 1
export SPARE_CELLS = inv INVx2_ASAP7_75t_L 2 nand2 NAND2x1_ASAP7_75t_L 2 nor2 NOR2x1_ASAP7_75t_L 2 \
                     and2 AND2x2_ASAP7_75t_L 1 or2 OR2x2_ASAP7_75t_L 1 aoi22 AOI22x1_ASAP7_75t_L 1 \
                     oai22 OAI22x1_ASAP7_75t_L 1 xor2 XOR2x1_ASAP7_75t_L 1 buf2 BUFx2_ASAP7_75t_L 1 \
                     buf4 BUFx4_ASAP7_75t_L 1 sdff SDFHx1_ASAP7_75t_L 1
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_TIE_PIN = L
