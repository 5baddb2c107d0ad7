# Fill, supply checks, drop estimate and stream-out

# Plain fill, since decap cells placed after routing can crowd the wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# The extraction rules' values for the top straps, which the platform omits
export M8_RESISTANCE = 8.4e-3
export M9_RESISTANCE = 8.9e-3

# Power for the drop estimate, macros in watts as the specification gives them
export IR_ACTIVITY = 0.1
export MACRO_POWER = fakeram7_256x256 4e-3 fakeram_256x128 3e-3 fakeram_256x64 2e-3
export IR_SUPPLY = 0.63
export IR_DROP_LIMIT = 2.0

# Stream-out: cell layouts, macros that ship without one, and a Python with the layout module
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY = fakeram.*
export PYTHON_EXE ?= python3
