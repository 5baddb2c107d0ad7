# Floorplan, pins, grid and scan swap

# Outline: height over width is 1/1.5
# The core was sized to 53% at the RTL freeze and stays at that size, so
# later RTL fixes change the utilization, not the outline.
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.666667
export CORE_MARGIN = 2.16
export CORE_WIDTH = 244.998
export CORE_HEIGHT = 163.350

# Macro row, queried as MASTER:INSTANCE_PATTERN
export MACRO_SAMPLE = fakeram_256x64:*
export MACRO_CODE = fakeram7_256x256:*
export MACRO_CONTEXT = fakeram_256x128:*context*
export MACRO_SPECTRA = fakeram_256x128:*spectra*
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# A channel under 14 um plus both halos gets no taps
export MACRO_CHANNEL_MIN = 18.36
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_L
export HOLD_BUFFERS_PER_INPUT = 5
export HOLD_BUFFER_SHARE_MAX = 40

# Pin edges, by port name pattern in order along the edge
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PIN_CORNER_AVOIDANCE = 4
export PINS_WEST = smp_* fft_*
export PINS_EAST = prod_* dump_*
export PINS_NORTH = axil_aw* axil_w* axil_b* clk rst_* div2_phase axil_ar* axil_r*
export PINS_NORTH_HOST_SHARE = 50

# Taps
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE = 25

# Power grid
export PDN_TCL = flow/grid.tcl
export PDN_STRAP_PITCH = 20
export PDN_STRAP_WIDTH = 1.6

# Scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = 16
export SCAN_FLOP_PREFIX = DFFHQN
export SCAN_TWIN_PREFIX = SDFH
