include = ["signoff/marfa_corr_l8.limits.toml", "signoff/marfa_corr.common.toml",
           "signoff/marfa_corr.modes.toml"]
design = "build/l8/design.json"

[files]
synth = "build/l8/flow/1_synth.v"
def = "build/l8/flow/7_final.def"
gds = "build/l8/flow/7_final.gds"

# The die-area goal of the derivative (at most 46,105 um2) stands in its
# locked limits. It was derived from the outline frozen with the
# derivative's RTL: core 257.580 x 171.720 um (1.5 to 1, 53%) inside a
# 2.16 um margin, so the die is 261.900 x 176.040 um (specification,
# section Eight-lane derivative).

# Dump beat, zero while dump_tvalid is low, at eight lanes
[[extra_bench]]
top = "marfa_corr_tb"
files = ["tb/marfa_tb_pkg.sv", "tb/axil_master.sv", "tb/sample_source.sv", "tb/dump_sink.sv", "tb/fft_source.sv",
         "tb/product_checker.sv", "tb/marfa_corr_tb.sv", "checks/dump_beat_monitor.sv"]
plusargs = ["+test=workload +cases=tests/cases/l8", "+test=idle +cases=tests/cases/l8",
            "+test=half +cases=tests/cases/l8", "+test=reset_core +cases=tests/cases/l8"]
timescale = "1ns/1ps"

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
