include = ["signoff/marfa_corr.limits.toml", "signoff/marfa_corr.common.toml",
           "signoff/marfa_corr.modes.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/flow/1_synth.v"
def = "build/eco1/flow/7_final.def"
gds = "build/eco1/flow/7_final.gds"

[frozen]
start = "build/flow/7_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "release 1.2 is the signed-off frozen design with its spare cells, changed in the metal layers alone"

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

[[extra_bench]]
top = "marfa_corr_tb"
files = ["tb/marfa_tb_pkg.sv", "tb/axil_master.sv", "tb/sample_source.sv", "tb/dump_sink.sv", "tb/fft_source.sv",
         "tb/product_checker.sv", "tb/marfa_corr_tb.sv", "eco/tests/dump_beat_monitor.sv"]
plusargs = ["+test=workload", "+test=idle", "+test=half", "+test=reset_core"]
timescale = "1ns/1ps"

[[fault]]
name = "lane_pipe_gate_open"
patch = "tests/faults/lane_pipe_gate_open.patch"
command = "make check-gate-activity CHANGE=eco1"
says = "g_lane[2].u_lane.u_pipe_gate never closes in a window"

[[fault]]
name = "dump_segment_gate_idle_open"
patch = "tests/faults/dump_segment_gate_idle_open.patch"
command = "make check-gate-activity CHANGE=eco1"
says = "u_dump_out.g_segment[3].u_segment_gate open in the half window"

[[fault]]
name = "spectral_unit_gate_open"
patch = "tests/faults/spectral_unit_gate_open.patch"
command = "make check-gate-activity CHANGE=eco1"
says = "u_spec_mul.u_unit_gate open in the idle window"

[[fault]]
name = "metal_change_pin_dropped"
patch = "eco/tests/metal_change_pin_dropped.patch"
build = "make final CHANGE=eco1"
needs = ["build/flow/7_final.odb", "build/flow/6_eco.spef", "build/flow/7_final.def"]
fails = "equiv"
