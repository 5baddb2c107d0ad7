# Clock tree and the repairs behind it

# Port buffers, placed ahead of the tree
export PORT_BUFFER = BUFx2_ASAP7_75t_L

# Tree cells, LVT like the registers
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# The trunk runs on M5 and M6, and estimates take M5's values.
export CTS_WIRE_LAYER = M5
export CTS_ROUTING_LAYERS = M5-M6

# Clock port, and the registers on port paths against the mean arrival
export CLOCK_PORT = clk
export CLOCK_PORT_SPREAD = 30

# Hold margin at both corners, for the extracted wires to come
export HOLD_SLACK_MARGIN = 6

# Setup margin at the slow corner that the repairs from the tree on aim for
export SETUP_SLACK_MARGIN = 20

# Delay cells that hold repair alone may use
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Macros clocked ahead of their drivers by up to this much, in ps at the
# slow corner, and the name of their clock pin
export MACRO_CLOCK_ADVANCE = 70
export MACRO_CLOCK_PIN = clk

# Master of a clock branch of its own for each macro, or empty to keep the
# tree's buffers, and its delay estimate in ps at the slow corner
export MACRO_CLOCK_BRANCH =
export MACRO_CLOCK_BRANCH_DELAY = 20
