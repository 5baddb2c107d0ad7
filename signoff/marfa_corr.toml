include = "signoff/marfa_corr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/7_final.def"
gds = "build/flow/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axil_n"]
reason = "asynchronous reset pins, each sampled by a two-stage synchronizer"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "every register and memory part is a 32-bit word, so the two low byte-address bits select nothing; the write strobes carry the byte lanes"

[[extra_bench]]
top = "marfa_corr_tb"
files = ["tb/marfa_tb_pkg.sv", "tb/axil_master.sv", "tb/sample_source.sv", "tb/dump_sink.sv", "tb/fft_source.sv",
         "tb/product_checker.sv", "tb/marfa_corr_tb.sv", "tests/dump_beat/dump_beat_monitor.sv"]
plusargs = ["+test=workload", "+test=idle", "+test=half", "+test=reset_core"]
timescale = "1ns/1ps"

[[fault]]
name = "lane_pipe_gate_open"
patch = "tests/faults/lane_pipe_gate_open.patch"
command = "make check-gate-activity"
says = "g_lane[2].u_lane.u_pipe_gate never closes in a window"

[[fault]]
name = "dump_segment_gate_idle_open"
patch = "tests/faults/dump_segment_gate_idle_open.patch"
command = "make check-gate-activity"
says = "u_dump_out.g_segment[3].u_segment_gate open in the half window"

[[fault]]
name = "spectral_unit_gate_open"
patch = "tests/faults/spectral_unit_gate_open.patch"
command = "make check-gate-activity"
says = "u_spec_mul.u_unit_gate open in the idle window"

[frozen]
start = "build/base/source/build/flow/7_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "release 1.2 is the signed-off base with the spare cells, changed in the metal layers alone"

[[fault]]
name = "metal_change_pin_dropped"
patch = "tests/faults/metal_change_pin_dropped.patch"
build = "make final"
needs = ["build/base/source/build/flow/7_final.odb", "build/base/source/build/flow/7_final.def",
         "build/base/source/build/flow/6_eco.spef"]
fails = "equiv"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
