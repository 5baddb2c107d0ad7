# Marfa-CORR build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL = synth

export DESIGN_NAME = marfa_corr
export NUM_CORES = 8

# Derivatives: designs of their own, laid out on all layers from rtl/ with
# patches of their own. DERIVATIVE is empty for the six-lane design, else a
# derivative's name (l8, the eight-lane bank, or 1g25, the 1.25 GHz grade),
# whose patches, cases and clock stand in NAME/NAME.mk, whose layout
# settings stand in NAME/layout.mk, and whose build folder is build/NAME.
DERIVATIVE ?=
DERIVATIVES = l8 1g25

# Routed database signed off in R28, which make final must give again at
# 8 threads; a derivative's settings replace it
RELEASED_DB_MD5 = f57d7a43e9718d5d8f5dd75a33eb0583
ifneq ($(CHANGE),)
$(error CHANGE: no metal-only change is built from this tree; eco/ holds release 1.2's, which the README places)
endif
ifneq ($(DERIVATIVE),)
include $(DERIVATIVE)/$(DERIVATIVE).mk
endif
DERIVATIVE_SETTINGS = $(if $(DERIVATIVE),$(DERIVATIVE)/layout.mk)
LEVEL = $(DERIVATIVE)

# Own checks of the six-lane design beside the common ones: the dump beat,
# zero while dump_tvalid is low
BASE_CHECKS = check-dump-beat
BUILD_DIR = build$(if $(LEVEL),/$(LEVEL))
export RESULTS_DIR = $(BUILD_DIR)/flow
export REPORTS_DIR = $(RESULTS_DIR)/reports
export LOG_DIR = $(RESULTS_DIR)/logs

# Lane count from 6 to 10, or the RTL's default when empty
export LANES ?=

# A derivative reads a copy of rtl/ with its patches applied, and a copy of
# the design description that names it
RTL_LIST = $(if $(LEVEL),$(BUILD_DIR)/rtl/files.f,rtl/files.f)
DESIGN_FILE = $(if $(LEVEL),$(BUILD_DIR)/design.json,design.json)

RTL_FILES = $(patsubst rtl/%,$(dir $(RTL_LIST))%,$(shell grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*\#' rtl/files.f))

# Core clock period in functional mode. A derivative with a clock of its own
# (DERIVATIVE_PERIOD_PS) reads a copy of the functional mode's constraints
# with that period, made with the RTL copy; the budgets, as shares of the
# period, follow it. Scan shift and the shared settings are the six-lane design's.
CLOCK_PERIOD_PS = $(or $(DERIVATIVE_PERIOD_PS),941)
CLOCK_PERIOD_NS := $(shell awk 'BEGIN { printf "%.3f", $(CLOCK_PERIOD_PS) / 1000 }')
FUNC_SDC = $(if $(DERIVATIVE_PERIOD_PS),$(BUILD_DIR)/constraints/func.sdc,constraints/func.sdc)
export SDC_FILE = $(FUNC_SDC)
SDC_FILES = $(FUNC_SDC) constraints/shift.sdc constraints/common.sdc

include tools/tools.mk

FLOW_INCLUDE = $(wildcard flow/flow.mk)
ifneq ($(FLOW_INCLUDE),)
include $(FLOW_INCLUDE)
endif

# A derivative's layout settings after the six-lane design's, which they
# replace
ifneq ($(DERIVATIVE),)
include $(DERIVATIVE_SETTINGS)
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

# RTL copy of a derivative
# It is made again at every make call, before any date is compared, so that
# a patch or an RTL file that changed reaches it. Files whose content is the
# same keep their dates. A derivative's bench runs read its own committed
# cases, which the copy of the design description names.
ifneq ($(LEVEL),)
ifeq ($(dry_run),)
RTL_COPY_STATUS := $(shell python3 flow/copy_rtl.py --out $(BUILD_DIR) $(if $(DERIVATIVE_CASES),--cases $(DERIVATIVE_CASES)) \
                     $(if $(DERIVATIVE_PERIOD_PS),--period-ps $(DERIVATIVE_PERIOD_PS)) \
                     $(DERIVATIVE_PATCHES) >&2 || echo failed)
ifneq ($(RTL_COPY_STATUS),)
$(error $(LEVEL): the RTL copy could not be made)
endif
endif
endif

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
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPTS) tools/tools.mk $(LIB_SOURCES)
SYNTH_TEXT = $(SYNTH_VERSION) LANES=$(LANES)
$(call refresh,$(SYNTH_STAMP),$(SYNTH_INPUTS),$(SYNTH_TEXT),$(SYNTH_NETLIST))

synth: $(SYNTH_NETLIST)

# Replace the netlist only when its content changes, so that later stages
# keep their dates
$(SYNTH_NETLIST): $(SYNTH_INPUTS) | $(LIBS)
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR) $(BUILD_DIR)/syn
	SYNTH_LIBS="$(LIBS)" SYNTH_FILE_LIST=$(RTL_LIST) SYNTH_SDC=$(SDC_FILE) SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_NETLIST=$(BUILD_DIR)/syn/1_synth.v SYNTH_REPORTS=$(REPORTS_DIR) SYNTH_STAGES=$(SYNTH_STAGES) \
	  taskset -c 0-$$(($(NUM_CORES) - 1)) $(SYNTH) 2>&1 | tee $(LOG_DIR)/1_synth.log
	cmp -s $(BUILD_DIR)/syn/1_synth.v $@ || cp $(BUILD_DIR)/syn/1_synth.v $@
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
export EQUIV_FILE_LIST = $(RTL_LIST)
export EQUIV_LIBS = $(LIBS)
export EQUIV_REMOVE_PORTS = scan_out
EQUIV_DIR = $(RESULTS_DIR)/equiv
EQUIV_TEXT = $(EQUIV_VERSION) $(SYNTH_VERSION)

equiv: equiv-synth

EQUIV_SYNTH_INPUTS = $(SYNTH_NETLIST) $(SYNTH_STAGES)/* $(RTL_LIST) $(RTL_FILES) $(EQUIV_SCRIPTS) $(LIB_SOURCES)
$(call refresh,$(EQUIV_DIR)/synth.inputs,$(EQUIV_SYNTH_INPUTS),$(EQUIV_TEXT),$(EQUIV_DIR)/synth.pass)

equiv-synth: $(EQUIV_DIR)/synth.pass

$(EQUIV_DIR)/synth.pass: $(SYNTH_NETLIST) $(RTL_LIST) $(RTL_FILES) $(EQUIV_SCRIPTS) | $(LIBS)
	@rm -f $@
	$(EQUIV) $(EQUIV_DIR)/synth $(SYNTH_NETLIST) $(SYNTH_STAGES)
	@$(call record,$(EQUIV_DIR)/synth.inputs,$(EQUIV_SYNTH_INPUTS),$(EQUIV_TEXT))
	touch $@

# The placed netlist holds taps and the stitched chains, which the checker
# compares with scan enable held low
EQUIV_PLACE_INPUTS = $(RESULTS_DIR)/3_place.v $(SYNTH_STAGES)/* $(RTL_LIST) $(RTL_FILES) $(EQUIV_SCRIPTS) $(LIB_SOURCES)
$(call refresh,$(EQUIV_DIR)/place.inputs,$(EQUIV_PLACE_INPUTS),$(EQUIV_TEXT),$(EQUIV_DIR)/place.pass)

equiv-place: $(EQUIV_DIR)/place.pass

$(EQUIV_DIR)/place.pass: export EQUIV_IGNORED_CELLS = TAPCELL_ASAP7_75t_L
$(EQUIV_DIR)/place.pass: $(RESULTS_DIR)/3_place.v $(RTL_LIST) $(RTL_FILES) $(EQUIV_SCRIPTS) | $(LIBS)
	@rm -f $@
	$(EQUIV) $(EQUIV_DIR)/place $(RESULTS_DIR)/3_place.v $(SYNTH_STAGES)
	@$(call record,$(EQUIV_DIR)/place.inputs,$(EQUIV_PLACE_INPUTS),$(EQUIV_TEXT))
	touch $@

# Constraints and taps of the placed design, before routing
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)$(if $(LEVEL),_$(LEVEL)).toml
SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))
EARLY_INPUTS = $(RESULTS_DIR)/3_place.def $(SDC_FILES) $(SIGNOFF_CONFIG) $(wildcard signoff/*.limits.toml) $(DESIGN_FILE)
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
BENCH_PLUSARGS = $(if $(DERIVATIVE_CASES),+cases=$(DERIVATIVE_CASES)) $(if $(DERIVATIVE_PERIOD_PS),+period_ns=$(CLOCK_PERIOD_NS))
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

bench:
	@mkdir -p $(BUILD_DIR)/bench
	@for run in $(BENCH_RUNS); do \
	  echo "bench run $$run"; \
	  $(SIM) --top $(BENCH_TOP) -f $(RTL_LIST) $(wildcard tb/models/*.v) -f tb/files.f +test=$$run $(BENCH_PLUSARGS) +period_ns=$(CLOCK_PERIOD_NS) \
	    > $(BUILD_DIR)/bench/$$run.log 2>&1; \
	  tail -1 $(BUILD_DIR)/bench/$$run.log; \
	  tail -1 $(BUILD_DIR)/bench/$$run.log | grep -qx 'BENCH PASS' || exit 1; \
	done

# Function checks of the sign-off command: the bench in its own simulator,
# coverage and mutants, for the six-lane design and then for each
# derivative. FUNCTION_CHECKS and, for the derivatives,
# DERIVATIVE_FUNCTION_CHECKS can narrow them.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
DERIVATIVE_FUNCTION_CHECKS ?= $(FUNCTION_CHECKS)
.PHONY: function-level
function-level:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function_$(SIGNOFF_NAME)

function: function-level
	$(if $(LEVEL),,$(foreach derivative,$(DERIVATIVES),$(MAKE) --no-print-directory function-level DERIVATIVE=$(derivative) \
	  FUNCTION_CHECKS=$(DERIVATIVE_FUNCTION_CHECKS) &&) true)

# Sign-off of one level, the six-lane design or a derivative: its build to
# the stream and the hand-off views, the sign-off command on every check,
# then the own checks that apply to it: those on the final design, the spare
# cell report, the read-back of the views and their comparison with the
# sign-off command's timing and, for a derivative, the check of its bench
# cases and those its settings add.
# Both parts always run, and the target fails if either failed.
LEVEL_CHECKS = checks spare-report views-check views-signoff $(if $(DERIVATIVE_CASES),check-cases)
.PHONY: signoff-level level-build level-signoff level-checks
level-build: synth final views

level-signoff:
	@mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff/$(SIGNOFF_NAME).log

level-checks:
	@mkdir -p build/signoff
	$(MAKE) --no-print-directory -k $(LEVEL_CHECKS) 2>&1 | tee build/signoff/$(SIGNOFF_NAME)_checks.log

signoff-level: level-build
	status=0; \
	$(MAKE) --no-print-directory level-signoff || status=1; \
	$(MAKE) --no-print-directory level-checks || status=1; \
	exit $$status

# Whole sign-off of every level: the six-lane design and each derivative.
# First the builds, in two streams side by side at their pinned thread
# count: the six-lane design, and each derivative in turn. Then the sign-off command on one level at a time, in the same order,
# with each level's own checks beside the next level's sign-off. Every level
# runs, and the target fails if any part failed. Each part writes its log
# under build/signoff. The libraries are unpacked first, since both build
# streams read them.
LEVEL_ARGUMENTS = "" $(addprefix DERIVATIVE=,$(DERIVATIVES))
LEVEL_NAMES = $(DESIGN_NAME) $(addprefix $(DESIGN_NAME)_,$(DERIVATIVES))
ifeq ($(LEVEL),)
signoff: | $(LIBS)
	@mkdir -p build/signoff
	status=0; \
	$(MAKE) --no-print-directory level-build > build/signoff/build_base.log 2>&1 & base=$$!; \
	{ for derivative in $(DERIVATIVES); do $(MAKE) --no-print-directory level-build DERIVATIVE=$$derivative || exit 1; done; \
	} > build/signoff/build_derivatives.log 2>&1 & derivatives=$$!; \
	wait $$base || status=1; tail -5 build/signoff/build_base.log; \
	wait $$derivatives || status=1; tail -5 build/signoff/build_derivatives.log; \
	test $$status = 0 || { echo "signoff: a build failed, see build/signoff/build_*.log"; exit 1; }; \
	checks=""; \
	for level in $(LEVEL_ARGUMENTS); do \
	  $(MAKE) --no-print-directory level-signoff $$level || status=1; \
	  $(MAKE) --no-print-directory level-checks $$level > /dev/null 2>&1 & checks="$$checks $$!"; \
	done; \
	for job in $$checks; do wait $$job || status=1; done; \
	for log in $(foreach name,$(LEVEL_NAMES),build/signoff/$(name)_checks.log); do echo "== $$log"; cat $$log; done; \
	exit $$status
else
signoff: signoff-level
endif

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

# What CI runs, in two streams side by side: the function checks of the
# six-lane design, then its flow through placement, the placed netlist's
# equivalence, the early sign-off and the floorplan check; and for each
# derivative in turn its function checks without coverage, its own CI
# checks (DERIVATIVE_CI_CHECKS), placement, early sign-off and floorplan
# check. Then each derivative's checks against the six-lane placement
# (DERIVATIVE_CI_AFTER). Each stream writes its log under build/, printed
# when the stream ends.
.PHONY: ci-base ci-derivatives ci-derivative ci-after
# The libraries are unpacked first, since both streams read them.
ci: | $(LIBS)
	@mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory ci-base > build/ci_base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory ci-derivatives > build/ci_derivatives.log 2>&1 & derivatives=$$!; \
	wait $$base || status=1; cat build/ci_base.log; \
	wait $$derivatives || status=1; cat build/ci_derivatives.log; \
	exit $$status
	$(foreach derivative,$(DERIVATIVES),$(MAKE) --no-print-directory ci-after DERIVATIVE=$(derivative) &&) true

ci-base:
	$(MAKE) --no-print-directory function-level
	$(MAKE) --no-print-directory place equiv-place early floorplan-check

ci-derivatives:
	$(foreach derivative,$(DERIVATIVES),$(MAKE) --no-print-directory function-level DERIVATIVE=$(derivative) \
	  FUNCTION_CHECKS=lock,design,bench,mutants && $(MAKE) --no-print-directory ci-derivative DERIVATIVE=$(derivative) &&) true

ci-derivative: $(DERIVATIVE_CI_CHECKS) place early floorplan-check

ci-after: $(DERIVATIVE_CI_AFTER)

clean:
	rm -rf $(RESULTS_DIR) $(BUILD_DIR)/syn $(BUILD_DIR)/bench $(VIEWS_DIR) $(if $(LEVEL),,$(addprefix build/,$(DERIVATIVES)))

# The README's layout picture, a reduced copy of the routed layout's picture
readme-picture: build/flow/reports/7_final.png
	convert $< -resize 640x -colors 64 doc/layout.png

# Each derivative's layout picture, a reduced copy of its routed layout's
# picture, with the spare islands framed; PICTURE_DERIVATIVES can name some
.PHONY: derivative-pictures
PICTURE_DERIVATIVES ?= $(DERIVATIVES)
derivative-pictures: $(foreach derivative,$(PICTURE_DERIVATIVES),build/$(derivative)/flow/reports/7_final.png)
	$(foreach derivative,$(PICTURE_DERIVATIVES),convert build/$(derivative)/flow/reports/7_final.png -resize 640x -colors 64 \
	  doc/layout_$(derivative).png &&) true
