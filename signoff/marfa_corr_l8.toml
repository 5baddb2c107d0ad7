include = ["signoff/marfa_corr_l8.limits.toml", "signoff/marfa_corr.common.toml"]
design = "build/l8/design.json"

[files]
synth = "build/l8/flow/1_synth.v"
def = "build/l8/flow/7_final.def"
gds = "build/l8/flow/7_final.gds"

# Outline frozen with the derivative's RTL: core 257.580 x 171.720 um
# (1.5 to 1, 53%) inside a 2.16 um margin, so the die is 261.900 x 176.040 um
[[goal]]
figure = "die_area_um2"
max = 46105

[[fault]]
name = "lane_pipe_gate_open"
patch = "tests/faults/lane_pipe_gate_open.patch"
command = "make check-gate-activity DERIVATIVE=l8"
says = "g_lane[2].u_lane.u_pipe_gate never closes in a window"

[[fault]]
name = "dump_segment_gate_idle_open"
patch = "tests/faults/dump_segment_gate_idle_open.patch"
command = "make check-gate-activity DERIVATIVE=l8"
says = "u_dump_out.g_segment[5].u_segment_gate open in the half window"

[[fault]]
name = "spectral_unit_gate_open"
patch = "tests/faults/spectral_unit_gate_open.patch"
command = "make check-gate-activity DERIVATIVE=l8"
says = "u_spec_mul.u_unit_gate open in the idle window"
