include = ["signoff/marfa_corr.limits.toml", "signoff/marfa_corr.common.toml",
           "signoff/marfa_corr.modes.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/7_final.def"
gds = "build/flow/7_final.gds"

# Dump beat, zero while dump_tvalid is low
[[extra_bench]]
top = "marfa_corr_tb"
files = ["tb/marfa_tb_pkg.sv", "tb/axil_master.sv", "tb/sample_source.sv", "tb/dump_sink.sv", "tb/fft_source.sv",
         "tb/product_checker.sv", "tb/marfa_corr_tb.sv", "checks/dump_beat_monitor.sv"]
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
