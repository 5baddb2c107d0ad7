# Marfa-CORR build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL = synth

export DESIGN_NAME = marfa_corr
export RESULTS_DIR = build/flow
export REPORTS_DIR = build/flow/reports
export LOG_DIR = build/flow/logs
export SDC_FILE = constraints/func.sdc
export NUM_CORES = 8

# Lane count from 6 to 10, or the RTL's default when empty
export LANES ?=

RTL_FILES = $(shell grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*\#' rtl/files.f)
SDC_FILES = constraints/func.sdc constraints/shift.sdc constraints/common.sdc

include tools/tools.mk

FLOW_INCLUDE = $(wildcard flow/flow.mk)
ifneq ($(FLOW_INCLUDE),)
include $(FLOW_INCLUDE)
endif

# Project checks beside sign-off
-include checks/checks.mk

.PHONY: synth floorplan place equiv equiv-synth equiv-place early bench function signoff release ci clean readme-picture

# Content stamps
# Each stage keeps a hash of its inputs' content in a .inputs file beside its
# outputs. Before make compares dates, the outputs of a stage whose inputs
# still hash the same are touched, in stage order, if an input is newer than
# them, and those of any other stage are aged. A new date without new content
# therefore reruns nothing. Outputs that are already newer than every input
# keep their dates, so that files made from them by rules of their own, such
# as the stream and the views, are not made again. A dry run changes no dates.
content_hash = { printf '%s\n' '$(2)'; sha256sum $(sort $(1)) 2>&1 || true; } | sha256sum | cut -d' ' -f1
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))
newer_input = find $(sort $(1)) -newer "$$(ls -t $(2) | tail -1)" 2> /dev/null | head -1
refresh = $(if $(dry_run),,$(shell if [ -f $(1) ] && [ "$$(cat $(1))" = "$$($(call content_hash,$(2),$(3)))" ] \
                  && ls $(4) > /dev/null 2>&1; then \
                    if [ -n "$$($(call newer_input,$(2),$(4)))" ]; then touch $(4) $(if $(5),; touch -c $(5)); fi; \
                  else touch -c -d @0 $(4) $(5); fi))
record = $(call content_hash,$(2),$(3)) > $(1)

# Libraries
# Standard cells at the slow corner, LVT and SLVT, with the RVT buffer that
# models the drivers at the inputs, and the memories last. The tools read
# unpacked copies.
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_COPIES = build/syn/lib
CELL_LIBS = $(foreach vt,LVT SLVT,\
  asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
  asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib \
  asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib \
  asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
  asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib
MEMORY_LIBS = fakeram_256x64.lib fakeram_256x128.lib fakeram7_256x256.lib
LIBS = $(addprefix $(LIB_COPIES)/,$(CELL_LIBS) $(MEMORY_LIBS))
LIB_SOURCES = $(wildcard $(foreach lib,$(CELL_LIBS) $(MEMORY_LIBS),$(LIB_DIR)/$(lib) $(LIB_DIR)/$(lib).gz))

$(LIB_COPIES)/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_COPIES)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Synthesis
SYNTH_NETLIST = $(RESULTS_DIR)/1_synth.v
SYNTH_STAGES = $(RESULTS_DIR)/1_synth_stages
SYNTH_STAMP = $(RESULTS_DIR)/1_synth.inputs
SYNTH_INPUTS = rtl/files.f $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPTS) tools/tools.mk $(LIB_SOURCES)
SYNTH_TEXT = $(SYNTH_VERSION) LANES=$(LANES)
$(call refresh,$(SYNTH_STAMP),$(SYNTH_INPUTS),$(SYNTH_TEXT),$(SYNTH_NETLIST))

synth: $(SYNTH_NETLIST)

# Replace the netlist only when its content changes, so that later stages
# keep their dates
$(SYNTH_NETLIST): $(SYNTH_INPUTS) | $(LIBS)
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR) build/syn
	SYNTH_LIBS="$(LIBS)" SYNTH_FILE_LIST=rtl/files.f SYNTH_SDC=$(SDC_FILE) SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_NETLIST=build/syn/1_synth.v SYNTH_REPORTS=$(REPORTS_DIR) SYNTH_STAGES=$(SYNTH_STAGES) \
	  taskset -c 0-$$(($(NUM_CORES) - 1)) $(SYNTH) 2>&1 | tee $(LOG_DIR)/1_synth.log
	cmp -s build/syn/1_synth.v $@ || cp build/syn/1_synth.v $@
	@$(call record,$(SYNTH_STAMP),$(SYNTH_INPUTS),$(SYNTH_TEXT))
	@cat $(REPORTS_DIR)/1_synth_units.rpt

# Floorplan and placement, whose rules and scripts stand in flow/
FLOORPLAN_OUTPUTS = $(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/2_floorplan.def
FLOORPLAN_STAMP = $(RESULTS_DIR)/2_floorplan.inputs
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SDC_FILES) $(FLOORPLAN_SCRIPTS) tools/tools.mk
PLACE_OUTPUTS = $(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.def $(RESULTS_DIR)/3_place.v
PLACE_STAMP = $(RESULTS_DIR)/3_place.inputs
PLACE_INPUTS = $(RESULTS_DIR)/2_floorplan.odb $(SDC_FILES) $(PLACE_SCRIPTS) tools/tools.mk

ifneq ($(FLOW_INCLUDE),)
$(call refresh,$(FLOORPLAN_STAMP),$(FLOORPLAN_INPUTS),$(PNR_VERSION),$(FLOORPLAN_OUTPUTS))
$(call refresh,$(PLACE_STAMP),$(PLACE_INPUTS),$(PNR_VERSION),$(PLACE_OUTPUTS),$(REPORTS_DIR)/3_place.png)

floorplan:
	@$(call record,$(FLOORPLAN_STAMP),$(FLOORPLAN_INPUTS),$(PNR_VERSION))

# Stop on any fault that the placement stage lists, and on a missing summary
place:
	@$(call record,$(FLOORPLAN_STAMP),$(FLOORPLAN_INPUTS),$(PNR_VERSION))
	@$(call record,$(PLACE_STAMP),$(PLACE_INPUTS),$(PNR_VERSION))
	@test -s $(REPORTS_DIR)/3_place.rpt || { echo "place: no summary in $(REPORTS_DIR)/3_place.rpt"; exit 1; }
	@! grep -H "^fault" $(REPORTS_DIR)/3_place.rpt
else
floorplan place:
	@echo "$@: flow/flow.mk, which holds the layout stages, is missing"; exit 1
endif

# Equivalence with the RTL, of the synthesized and the placed netlist
# Only a pass of the checker writes the .pass file.
export EQUIV_FILE_LIST = rtl/files.f
export EQUIV_LIBS = $(LIBS)
export EQUIV_REMOVE_PORTS = scan_out
EQUIV_DIR = $(RESULTS_DIR)/equiv
EQUIV_TEXT = $(EQUIV_VERSION) $(SYNTH_VERSION)

equiv: equiv-synth

EQUIV_SYNTH_INPUTS = $(SYNTH_NETLIST) $(SYNTH_STAGES)/* rtl/files.f $(RTL_FILES) $(EQUIV_SCRIPTS) $(LIB_SOURCES)
$(call refresh,$(EQUIV_DIR)/synth.inputs,$(EQUIV_SYNTH_INPUTS),$(EQUIV_TEXT),$(EQUIV_DIR)/synth.pass)

equiv-synth: $(EQUIV_DIR)/synth.pass

$(EQUIV_DIR)/synth.pass: $(SYNTH_NETLIST) rtl/files.f $(RTL_FILES) $(EQUIV_SCRIPTS) | $(LIBS)
	@rm -f $@
	$(EQUIV) $(EQUIV_DIR)/synth $(SYNTH_NETLIST) $(SYNTH_STAGES)
	@$(call record,$(EQUIV_DIR)/synth.inputs,$(EQUIV_SYNTH_INPUTS),$(EQUIV_TEXT))
	touch $@

# The placed netlist holds taps and the stitched chains, which the checker
# compares with scan enable held low
EQUIV_PLACE_INPUTS = $(RESULTS_DIR)/3_place.v $(SYNTH_STAGES)/* rtl/files.f $(RTL_FILES) $(EQUIV_SCRIPTS) $(LIB_SOURCES)
$(call refresh,$(EQUIV_DIR)/place.inputs,$(EQUIV_PLACE_INPUTS),$(EQUIV_TEXT),$(EQUIV_DIR)/place.pass)

equiv-place: $(EQUIV_DIR)/place.pass

$(EQUIV_DIR)/place.pass: export EQUIV_IGNORED_CELLS = TAPCELL_ASAP7_75t_L
$(EQUIV_DIR)/place.pass: $(RESULTS_DIR)/3_place.v rtl/files.f $(RTL_FILES) $(EQUIV_SCRIPTS) | $(LIBS)
	@rm -f $@
	$(EQUIV) $(EQUIV_DIR)/place $(RESULTS_DIR)/3_place.v $(SYNTH_STAGES)
	@$(call record,$(EQUIV_DIR)/place.inputs,$(EQUIV_PLACE_INPUTS),$(EQUIV_TEXT))
	touch $@

# Metal-only change description, written from the base's final netlist
# The description in eco/ is committed; eco-check writes it again from the
# base and fails if the two differ.
ECO_DESCRIPTION = eco/dump_beat.eco
ECO_GENERATED = $(RESULTS_DIR)/eco/$(notdir $(ECO_DESCRIPTION))
CELL_LIB_COPIES = $(addprefix $(LIB_COPIES)/,$(CELL_LIBS))

.PHONY: eco-description eco-check
eco-description: $(ECO_GENERATED)

$(ECO_GENERATED): $(BASE_RESULTS)/7_final.odb eco/generate.py | $(LIBS)
	@mkdir -p $(@D)
	python3 eco/generate.py --netlist $(BASE_RESULTS)/7_final.v --def $(BASE_RESULTS)/7_final.def \
	  --liberty $(CELL_LIB_COPIES) --spare-prefix $(SPARE_PREFIX) --output $@

eco-check: $(ECO_GENERATED)
	@cmp -s $< $(ECO_DESCRIPTION) || { diff $(ECO_DESCRIPTION) $< | head -20; \
	  echo "eco-check: $(ECO_DESCRIPTION) is not what eco/generate.py writes from the base"; exit 1; }
	@echo "eco-check: $(ECO_DESCRIPTION) is what eco/generate.py writes from the base"

# Constraints and taps of the placed design, before routing
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml
EARLY_INPUTS = $(RESULTS_DIR)/3_place.def $(SDC_FILES) $(SIGNOFF_CONFIG) $(wildcard signoff/*.limits.toml) design.json
EARLY_TEXT := $(shell signoff --version 2>&1)
$(call refresh,$(RESULTS_DIR)/early.inputs,$(EARLY_INPUTS),$(EARLY_TEXT),$(RESULTS_DIR)/early.pass)

early: place $(RESULTS_DIR)/early.pass

$(RESULTS_DIR)/early.pass: $(EARLY_INPUTS)
	@rm -f $@
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_place.def
	@$(call record,$(RESULTS_DIR)/early.inputs,$(EARLY_INPUTS),$(EARLY_TEXT))
	touch $@

# Testbench, every run in the simulator, one after another
BENCH_TOP = marfa_corr_tb
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

bench:
	@mkdir -p build/bench
	@for run in $(BENCH_RUNS); do \
	  echo "bench run $$run"; \
	  $(SIM) --top $(BENCH_TOP) -f rtl/files.f $(wildcard tb/models/*.v) -f tb/files.f +test=$$run +period_ns=0.941 \
	    > build/bench/$$run.log 2>&1; \
	  tail -1 build/bench/$$run.log; \
	  tail -1 build/bench/$$run.log | grep -qx 'BENCH PASS' || exit 1; \
	done

# Function checks of the sign-off command: the bench in its own simulator,
# coverage and mutants
SIGNOFF_FUNCTION_OUT = build/signoff/function
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_FUNCTION_OUT)

# Whole sign-off: every stage to the GDS and the hand-off views, the sign-off
# command on every check, then the project's own checks on the final design,
# the read-back of the views, the spare cell report and the check of the
# metal-only change description.
# Both parts always run, and the target fails if either failed.
signoff: synth final views
	@mkdir -p build/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff/$(DESIGN_NAME).log || status=1; \
	$(MAKE) --no-print-directory -k checks views-check spare-report eco-check 2>&1 | tee build/signoff/checks.log || status=1; \
	exit $$status

# Release: a fresh clone of the committed head beside this checkout, built
# from nothing to the views, then the sign-off command with its release bars
# and the own checks. The clone stands beside the checkout because the
# sign-off command compares the locked limits from the project's parent
# folder. A release records no figures: it compares them with the committed
# runs/signoff.csv, which a whole run with --record wrote.
RELEASE_DIR ?= ../$(notdir $(CURDIR))-release
release:
	@test -z "$$(git status --porcelain --untracked-files=no)" || { echo "release: commit or drop the changes first"; exit 1; }
	rm -rf $(RELEASE_DIR)
	git clone --quiet --no-local --no-hardlinks . $(RELEASE_DIR)
	@mkdir -p build
	@echo "release: commit $$(git -C $(RELEASE_DIR) rev-parse --short HEAD)" | tee build/release.log
	$(MAKE) -C $(RELEASE_DIR) signoff SIGNOFF_ARGS=--release 2>&1 | tee -a build/release.log

# What CI runs: the function checks, the flow through placement, the
# placed netlist's equivalence, the early sign-off and the floorplan check
ci: function place equiv-place early floorplan-check

clean:
	rm -rf $(RESULTS_DIR) build/syn build/bench $(VIEWS_DIR)

# The README's layout picture, a reduced copy of the routed layout's picture
readme-picture: $(REPORTS_DIR)/7_final.png
	convert $< -resize 640x -colors 64 doc/layout.png
