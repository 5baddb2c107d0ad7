include = ["signoff/marfa_corr_1g25.limits.toml", "signoff/marfa_corr.common.toml"]
design = "build/1g25/design.json"

[files]
synth = "build/1g25/flow/1_synth.v"
def = "build/1g25/flow/7_final.def"
gds = "build/1g25/flow/7_final.gds"

# Functional mode at 800 ps, from the copy of the constraints that make
# writes with the RTL copy; scan shift is the six-lane design's
[[mode]]
name = "func"
sdc = ["build/1g25/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Outline and pins of the six-lane design
[frozen]
start = "build/flow/7_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade drops into the six-lane design's place on the chip, with its outline and pin map unchanged"

# Dump beat, zero while dump_tvalid is low, at 800 ps
[[extra_bench]]
top = "marfa_corr_tb"
files = ["tb/marfa_tb_pkg.sv", "tb/axil_master.sv", "tb/sample_source.sv", "tb/dump_sink.sv", "tb/fft_source.sv",
         "tb/product_checker.sv", "tb/marfa_corr_tb.sv", "checks/dump_beat_monitor.sv"]
plusargs = ["+test=workload +period_ns=0.800", "+test=idle +period_ns=0.800",
            "+test=half +period_ns=0.800", "+test=reset_core +period_ns=0.800"]
timescale = "1ns/1ps"

[[fault]]
name = "lane_pipe_gate_open"
patch = "tests/faults/lane_pipe_gate_open.patch"
command = "make check-gate-activity DERIVATIVE=1g25"
says = "g_lane[2].u_lane.u_pipe_gate never closes in a window"

[[fault]]
name = "dump_segment_gate_idle_open"
patch = "tests/faults/dump_segment_gate_idle_open.patch"
command = "make check-gate-activity DERIVATIVE=1g25"
says = "u_dump_out.g_segment[3].u_segment_gate open in the half window"

[[fault]]
name = "spectral_unit_gate_open"
patch = "tests/faults/spectral_unit_gate_open.patch"
command = "make check-gate-activity DERIVATIVE=1g25"
says = "u_spec_mul.u_unit_gate open in the idle window"
