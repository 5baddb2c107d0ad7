# Project checks beside sign-off

CHECK_RESULTS ?= $(or $(RESULTS_DIR),build/flow)
CHECK_PYTHON ?= python3
CHECK_CORES ?= 4-7
CHECK_THREADS ?= 4
# Set here, not taken from the environment, since a derivative's checks can
# run in a make call under the six-lane design's
export CHECK_BUILD = $(BUILD_DIR)/checks

# Bench plusargs of the level, which every bench run of the checks takes
export CHECK_PLUSARGS = $(BENCH_PLUSARGS)

# The simulator fragment under tools/, which the checks call for every run
export CHECK_SIM ?= tools/checks/simulate.sh
export CHECK_SIM_THREADS = $(CHECK_THREADS)
check_run = taskset -c $(CHECK_CORES) $(CHECK_PYTHON)

# Inputs, each of which can be given on the command line
GATING_NETLIST ?= $(CHECK_RESULTS)/7_final.v
VT_DESIGN ?= $(CHECK_RESULTS)/7_final.def
RESET_NETLIST ?=
SCAN_NETLIST ?= $(CHECK_RESULTS)/7_final.v
POWER_NETLIST ?= $(CHECK_RESULTS)/7_final.v
POWER_SPEF ?= $(FINAL_SOURCE_SPEF)
POWER_DEF ?= $(CHECK_RESULTS)/7_final.def
POWER_REPORT ?= $(CHECK_RESULTS)/reports/power_loads.rpt
POWER_SDC ?= $(SDC_FILE)
UTIL_DEFS ?= $(CHECK_RESULTS)/2_floorplan.def $(CHECK_RESULTS)/3_place.def
DUMP_NETLIST ?= $(CHECK_RESULTS)/7_final.v

.PHONY: checks check-gating check-vt check-reset check-scan check-power check-util check-gate-activity \
  check-dump-beat check-cases check-pins check-pins-lef check-sink-rate

checks: check-gating check-vt check-reset check-scan check-power check-util check-gate-activity \
  $(if $(DERIVATIVE),$(DERIVATIVE_CHECKS),$(BASE_CHECKS))

check-gating:
	$(check_run) checks/clock_gating.py $(GATING_NETLIST)

check-vt:
	$(check_run) checks/vt_mix.py $(VT_DESIGN)

# The RTL always, and a netlist too when RESET_NETLIST names one
check-reset:
	$(check_run) checks/reset_x.py --files $(RTL_LIST)
	$(if $(RESET_NETLIST),$(check_run) checks/reset_x.py --netlist $(RESET_NETLIST))

check-scan:
	$(check_run) checks/scan_shift.py $(SCAN_NETLIST)

# Wires come from the SPEF when it exists, else from the placed DEF
check-power:
	$(check_run) checks/power.py $(POWER_NETLIST) --files $(RTL_LIST) --spef $(POWER_SPEF) --def $(POWER_DEF) --sdc $(POWER_SDC) \
	  --period $(CLOCK_PERIOD_NS) $(if $(POWER_FULL_LOAD_MAX),--full-load-max $(POWER_FULL_LOAD_MAX)) --report $(POWER_REPORT)

check-util:
	$(check_run) checks/utilization.py $(UTIL_DEFS)

# The RTL with a monitor bound to every clock gate
check-gate-activity:
	$(check_run) checks/gate_activity.py --files $(RTL_LIST) --period $(CLOCK_PERIOD_NS)

# A derivative's committed bench cases against a fresh write by the generator
check-cases:
	$(if $(DERIVATIVE_CASES),,@echo "check-cases: the level has no cases of its own"; exit 1)
	$(check_run) checks/cases.py --lanes $(DERIVATIVE_LANES) --cases $(DERIVATIVE_CASES)

# The workload run with the dump sink taking one beat in SINK_PERIOD cycles,
# at every phase of the sink's pattern
SINK_PERIOD ?= 12
check-sink-rate:
	$(check_run) checks/sink_rate.py --files $(RTL_LIST) --sink-period $(SINK_PERIOD) --every-phase \
	  $(if $(DERIVATIVE_LANES),--lanes $(DERIVATIVE_LANES))

# Outline and pin map against the six-lane design's: the placed DEF against
# its placed DEF, and for sign-off the hand-off abstract against its
# abstract
PINS_DEF ?= $(CHECK_RESULTS)/3_place.def
PINS_DEF_REFERENCE ?= build/flow/3_place.def
PINS_LEF ?= $(VIEWS_DIR)/marfa_corr.lef
PINS_LEF_REFERENCE ?= build/views/marfa_corr.lef

check-pins:
	$(check_run) checks/pins.py $(PINS_DEF) --reference $(PINS_DEF_REFERENCE)

check-pins-lef:
	$(check_run) checks/pins.py $(PINS_LEF) --reference $(PINS_LEF_REFERENCE)

# The RTL and its mutants, then the final netlist unless DUMP_NETLIST is empty
check-dump-beat:
	$(check_run) checks/dump_beat.py --files $(RTL_LIST)
	$(if $(DUMP_NETLIST),$(check_run) checks/dump_beat.py --netlist $(DUMP_NETLIST))
