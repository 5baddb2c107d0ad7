# Commands of the team's tools

# Versions, which the content stamps count as inputs
SYNTH_VERSION := $(shell gatesyn --version 2>&1)
PNR_VERSION := $(shell laypnr --version 2>&1)
SIM_VERSION := $(shell poppy --version 2>&1)
EQUIV_VERSION := $(shell eqcheck --version 2>&1)

# Synthesis, run on tools/synth.tcl with its settings in the environment
SYNTH = gatesyn tools/synth.tcl
SYNTH_SCRIPTS = tools/synth.tcl

# Layout, run on one Tcl script of the flow
PNR_RUN = laypnr -no_init -no_splash -exit -threads $(NUM_CORES)

# Simulation, compiled and run at once in four states
SIM = poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4

# Equivalence of a netlist with the RTL: WORK NETLIST STAGES
EQUIV = bash tools/eqcheck/prove.sh
EQUIV_SCRIPTS = tools/eqcheck/prove.sh tools/eqcheck/job.yaml tools/eqcheck/drop_ports.py

# Clock tree: the layout tool's bound on skew, which it otherwise trades for
# timing (about 60 ps of spread without it, about 20 ps with it)
export CTS_ARGS = -max_skew 25
