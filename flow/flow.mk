# Layout stages: floorplan and placement, then clock tree, routing, ECO and final

include flow/settings/platform.mk
include flow/settings/floorplan.mk
include flow/settings/place.mk
include flow/settings/cts.mk
include flow/settings/route.mk
include flow/settings/final.mk

.PHONY: floorplan place

floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb $(REPORTS_DIR)/3_place.png

FLOORPLAN_SCRIPTS = flow/load.tcl flow/floorplan.tcl flow/floorplan.py flow/grid.tcl flow/scan_swap.tcl \
                    flow/settings/platform.mk flow/settings/floorplan.mk
PLACE_SCRIPTS = flow/load.tcl flow/procs.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/settings/place.mk

# PNR_RUN runs the place-and-route tool on one Tcl script
check_pnr_run = $(if $(PNR_RUN),,$(error PNR_RUN, the command that runs a layout script, is not set))

$(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/2_floorplan.def &: $(RESULTS_DIR)/1_synth.v $(SDC_FILE) $(FLOORPLAN_SCRIPTS)
	$(check_pnr_run)
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	set -o pipefail && $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log
	@$(call record,$(FLOORPLAN_STAMP),$(FLOORPLAN_INPUTS),$(PNR_VERSION))

$(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.def $(RESULTS_DIR)/3_place.v &: $(RESULTS_DIR)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(check_pnr_run)
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	set -o pipefail && $(PNR_RUN) flow/place.tcl 2>&1 | tee $(LOG_DIR)/3_place.log
	@$(call record,$(PLACE_STAMP),$(PLACE_INPUTS),$(PNR_VERSION))

# Draw the placement with the open tool, which reads the DEF
$(REPORTS_DIR)/3_place.png: $(RESULTS_DIR)/3_place.def flow/picture.tcl flow/settings/place.mk
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ openroad -no_splash -exit flow/picture.tcl \
	  > $(LOG_DIR)/3_place_picture.log 2>&1 || { tail -20 $(LOG_DIR)/3_place_picture.log; exit 1; }
	@test -s $@ || { echo "no picture written: $@"; exit 1; }

.PHONY: floorplan-check
floorplan-check: $(RESULTS_DIR)/3_place.def
	python3 checks/floorplan.py --floorplan $(RESULTS_DIR)/2_floorplan.def --placed $(RESULTS_DIR)/3_place.def

# Stages after placement
# Every make call touches the placement's outputs, so each later stage also
# keeps a hash of its inputs' content beside its outputs. A stage whose inputs
# hash the same only touches its outputs, and the next stage does the same.
stage_hash = { printf '%s\n' '$(PNR_VERSION) $(CTS_ARGS)'; cat $(sort $(1)); } | sha256sum | cut -d' ' -f1
define run_stage
	$(check_pnr_run)
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@if [ -f $(1) ] && [ "$$(cat $(1))" = "$$($(call stage_hash,$(2)))" ] && ls $(3) > /dev/null 2>&1; then \
	  touch $(3); echo "$(basename $(notdir $(1))): inputs unchanged, outputs kept"; \
	else \
	  rm -f $(1); \
	  set -o pipefail && $(PNR_RUN) $(4) 2>&1 | tee $(5) && $(call stage_hash,$(2)) > $(1); \
	fi
endef

# Clock tree
CTS_SCRIPTS = flow/load.tcl flow/cts.tcl flow/clock_report.tcl flow/settings/platform.mk flow/settings/cts.mk tools/tools.mk \
              tools/tools.mk
CTS_INPUTS = $(RESULTS_DIR)/3_place.odb $(SDC_FILES) $(CTS_SCRIPTS)
CTS_OUTPUTS = $(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/4_cts.def

.PHONY: cts route eco final views
cts: $(RESULTS_DIR)/4_cts.odb

$(CTS_OUTPUTS) &: $(CTS_INPUTS)
	$(call run_stage,$(RESULTS_DIR)/4_cts.inputs,$(CTS_INPUTS),$(CTS_OUTPUTS),flow/cts.tcl,$(LOG_DIR)/4_cts.log)

# Routing
ROUTE_SCRIPTS = flow/load.tcl flow/procs.tcl flow/route.tcl flow/clock_report.tcl flow/settings/platform.mk \
                flow/settings/cts.mk flow/settings/route.mk tools/tools.mk
ROUTE_INPUTS = $(RESULTS_DIR)/4_cts.odb $(SDC_FILES) $(ROUTE_SCRIPTS)
ROUTE_OUTPUTS = $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.def $(RESULTS_DIR)/5_route.spef

route: $(RESULTS_DIR)/5_route.odb

$(ROUTE_OUTPUTS) &: $(ROUTE_INPUTS)
	$(call run_stage,$(RESULTS_DIR)/5_route.inputs,$(ROUTE_INPUTS),$(ROUTE_OUTPUTS),flow/route.tcl,$(LOG_DIR)/5_route.log)
	@sed -n '/Final congestion report/,/^Total /p' $(LOG_DIR)/5_route.log > $(REPORTS_DIR)/5_route_congestion.rpt
	@cat $(REPORTS_DIR)/5_route_congestion.rpt

# ECO round on the routed design
ECO_SCRIPTS = flow/load.tcl flow/procs.tcl flow/eco.tcl flow/settings/platform.mk flow/settings/cts.mk flow/settings/route.mk \
              tools/tools.mk
ECO_INPUTS = $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.spef $(SDC_FILES) $(ECO_SCRIPTS)
ECO_OUTPUTS = $(RESULTS_DIR)/6_eco.odb $(RESULTS_DIR)/6_eco.def $(RESULTS_DIR)/6_eco.spef

eco: $(RESULTS_DIR)/6_eco.odb

$(ECO_OUTPUTS) &: $(ECO_INPUTS)
	$(call run_stage,$(RESULTS_DIR)/6_eco.inputs,$(ECO_INPUTS),$(ECO_OUTPUTS),flow/eco.tcl,$(LOG_DIR)/6_eco.log)

# Base of release 1.2
# Release 1.2 is the base below with a metal-only change on top. The base is
# release 1.1's RTL with the spare cells, and it is built from the commit that
# froze it, read from the history into build/base/source, so that later changes
# to the RTL or the flow cannot reach it. The build stops if that commit is
# missing from the clone, if its RTL is not release 1.1's, or if its routed
# database differs by one byte from the one that was signed off.
BASE_COMMIT = e5033073bf252b82e225ea2b7bac84d1155fa698
BASE_RTL_TREE = c528ec9a55cf72972e9df871ba39d98342a000f2
BASE_DB_MD5 = fc14a8e6c3e3291d6df1efe182ddda14
BASE_SOURCE = build/base/source
BASE_RESULTS = $(BASE_SOURCE)/build/flow
BASE_ENVIRONMENT = env -i PATH="$$PATH" HOME="$$HOME" LANG="$${LANG:-C.UTF-8}" FLOW_HOME="$(FLOW_HOME)" \
                   PYTHON_EXE="$(PYTHON_EXE)"

.PHONY: base
base: $(BASE_RESULTS)/7_final.odb

$(BASE_RESULTS)/7_final.odb:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2> /dev/null || \
	  { echo "base: commit $(BASE_COMMIT) is not in this clone's history, so the base cannot be built"; exit 1; }
	@test "$$(git rev-parse $(BASE_COMMIT):rtl)" = "$(BASE_RTL_TREE)" || \
	  { echo "base: the RTL of commit $(BASE_COMMIT) is not release 1.1's ($(BASE_RTL_TREE))"; exit 1; }
	rm -rf $(BASE_SOURCE)
	@mkdir -p $(BASE_SOURCE) $(LOG_DIR)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE)
	cd $(BASE_SOURCE) && $(BASE_ENVIRONMENT) $(MAKE) --no-print-directory final NUM_CORES=$(NUM_CORES) \
	  > $(CURDIR)/$(LOG_DIR)/base.log 2>&1 || { tail -20 $(LOG_DIR)/base.log; exit 1; }
	@cat $(BASE_RESULTS)/reports/7_final.rpt
	@test "$$(md5sum < $@ | cut -d' ' -f1)" = "$(BASE_DB_MD5)" || \
	  { echo "base: $@ is not the base that was signed off (MD5 $(BASE_DB_MD5))"; rm -f $@; exit 1; }
	@echo "base: $@ rebuilt, MD5 $(BASE_DB_MD5)"

# Metal-only change on the base's routed database
# Every change description in eco/ is applied, and only the touched nets are
# routed again. No cell is added, removed, moved or resized.
export METAL_BASE_DB ?= $(BASE_RESULTS)/7_final.odb
export METAL_BASE_SPEF ?= $(BASE_RESULTS)/6_eco.spef
export METAL_CHANGES ?= $(sort $(wildcard eco/*.eco))
METAL_SCRIPTS = flow/load.tcl flow/procs.tcl flow/metal.tcl flow/settings/platform.mk flow/settings/cts.mk \
                flow/settings/route.mk flow/settings/place.mk tools/tools.mk
METAL_INPUTS = $(METAL_BASE_DB) $(METAL_BASE_SPEF) $(METAL_CHANGES) $(SDC_FILES) $(METAL_SCRIPTS)
METAL_OUTPUTS = $(RESULTS_DIR)/6_metal.odb $(RESULTS_DIR)/6_metal.def $(RESULTS_DIR)/6_metal.spef

.PHONY: metal
metal: $(RESULTS_DIR)/6_metal.odb

$(METAL_BASE_SPEF): $(METAL_BASE_DB)

$(METAL_OUTPUTS) &: $(METAL_INPUTS)
	$(call run_stage,$(RESULTS_DIR)/6_metal.inputs,$(METAL_INPUTS),$(METAL_OUTPUTS),flow/metal.tcl,$(LOG_DIR)/6_metal.log)

# Fill, checks and the final database, netlist, stream and picture
FINAL_SCRIPTS = flow/load.tcl flow/procs.tcl flow/final.tcl flow/settings/platform.mk flow/settings/final.mk tools/tools.mk
# The final stage takes the metal-only change; the stages from the tree to the
# ECO still build the current RTL from scratch, for trials and for CI.
export FINAL_SOURCE_DB = $(RESULTS_DIR)/6_metal.odb
export FINAL_SOURCE_SPEF = $(RESULTS_DIR)/6_metal.spef
FINAL_INPUTS = $(FINAL_SOURCE_DB) $(FINAL_SOURCE_SPEF) $(SDC_FILES) $(FINAL_SCRIPTS)
FINAL_OUTPUTS = $(RESULTS_DIR)/7_final.odb $(RESULTS_DIR)/7_final.def $(RESULTS_DIR)/7_final.v

final: $(RESULTS_DIR)/7_final.odb $(RESULTS_DIR)/7_final.gds $(REPORTS_DIR)/7_final.png
	@test -s $(REPORTS_DIR)/7_final.rpt || { echo "final: no summary in $(REPORTS_DIR)/7_final.rpt"; exit 1; }
	@! grep -H "^fault" $(REPORTS_DIR)/7_final.rpt

$(FINAL_OUTPUTS) &: $(FINAL_INPUTS)
	$(call run_stage,$(RESULTS_DIR)/7_final.inputs,$(FINAL_INPUTS),$(FINAL_OUTPUTS),flow/final.tcl,$(LOG_DIR)/7_final.log)

# Merge the cell layouts into the stream, with the open layout viewer
$(RESULTS_DIR)/7_final.gds: $(RESULTS_DIR)/7_final.def flow/gds.py flow/settings/final.mk
	$(PYTHON_EXE) flow/gds.py $< $@ $(REPORTS_DIR)/7_final_gds.rpt 2>&1 | tee $(LOG_DIR)/7_final_gds.log

$(REPORTS_DIR)/7_final.png: $(RESULTS_DIR)/7_final.def flow/picture.tcl flow/settings/place.mk
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ openroad -no_splash -exit flow/picture.tcl \
	  > $(LOG_DIR)/7_final_picture.log 2>&1 || { tail -20 $(LOG_DIR)/7_final_picture.log; exit 1; }
	@test -s $@ || { echo "no picture written: $@"; exit 1; }

# Hand-off views: abstract, Liberty by corner, parasitics, netlist with its
# chain order, constraints by mode
# The Liberty views are written from copies of the constraints without the
# port drivers, which would else be counted into every arc.
VIEWS_DIR = build/views
VIEW_SDC_DIR = $(RESULTS_DIR)/objects/views
VIEW_INPUTS = $(RESULTS_DIR)/7_final.odb flow/views.tcl flow/settings/platform.mk tools/tools.mk
export VIEWS_DIR

# Run the views script: KIND CORNER NAME SDC
view_run = set -o pipefail && VIEW_KIND=$(1) VIEW_CORNER=$(2) VIEW_NAME=$(3) VIEW_SDC=$(4) \
  $(PNR_RUN) flow/views.tcl 2>&1 | tee $(LOG_DIR)/8_views_$(3).log

views: $(VIEWS_DIR)/$(DESIGN_NAME).gds $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v \
       $(VIEWS_DIR)/$(DESIGN_NAME)_scan.def $(VIEWS_DIR)/$(DESIGN_NAME).spef \
       $(foreach corner,ss ff,$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib) \
       $(foreach mode,func shift,$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)

$(VIEW_SDC_DIR)/common.sdc: constraints/common.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(VIEW_SDC_DIR)/func.sdc: constraints/func.sdc $(VIEW_SDC_DIR)/common.sdc
	sed 's|constraints/common.sdc|$(VIEW_SDC_DIR)/common.sdc|' $< > $@

# One extraction serves both corners, since the platform's rules hold one
$(VIEWS_DIR)/$(DESIGN_NAME).spef: $(VIEW_INPUTS) flow/settings/route.mk
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	$(call view_run,parasitics,slow,parasitics,$(SDC_FILE))

$(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib: $(VIEW_INPUTS) $(VIEW_SDC_DIR)/func.sdc $(VIEWS_DIR)/$(DESIGN_NAME).spef
	$(call view_run,timing,slow,ss,$(VIEW_SDC_DIR)/func.sdc)

$(VIEWS_DIR)/$(DESIGN_NAME)_ff.lib: $(VIEW_INPUTS) $(VIEW_SDC_DIR)/func.sdc $(VIEWS_DIR)/$(DESIGN_NAME).spef
	$(call view_run,timing,fast,ff,$(VIEW_SDC_DIR)/func.sdc)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: constraints/%.sdc constraints/common.sdc $(VIEW_INPUTS)
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	$(call view_run,constraints,slow,$*,$<)

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(VIEW_INPUTS)
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	$(call view_run,abstract,slow,abstract,$(SDC_FILE))

$(VIEWS_DIR)/$(DESIGN_NAME)_scan.def: $(VIEW_INPUTS) flow/settings/floorplan.mk
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	$(call view_run,chains,slow,chains,$(SDC_FILE))

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(RESULTS_DIR)/7_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME).v: $(RESULTS_DIR)/7_final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Where hold repair put its cells, and the clock arrivals behind the largest group
.PHONY: hold-report
hold-report: $(REPORTS_DIR)/7_final_hold_cells.rpt

$(REPORTS_DIR)/7_final_hold_cells.rpt: $(RESULTS_DIR)/7_final.odb $(FINAL_SOURCE_SPEF) flow/hold_report.tcl
	set -o pipefail && $(PNR_RUN) flow/hold_report.tcl 2>&1 | tail -5 > $(LOG_DIR)/7_final_hold_cells.log
	@test -s $@ || { echo "hold-report: no report written"; exit 1; }
	@head -30 $@

# Read every view back in the open tools, into $(VIEWS_DIR)/readback.rpt
.PHONY: views-check
views-check: views
	$(PYTHON_EXE) checks/views.py --views $(VIEWS_DIR)

# Spare cell islands of the final layout, their use and their reach from the rows
.PHONY: spare-report
spare-report: $(REPORTS_DIR)/7_final_spares.rpt

$(REPORTS_DIR)/7_final_spares.rpt: $(RESULTS_DIR)/7_final.def $(RESULTS_DIR)/7_final.v flow/spare_report.py \
                                   checks/kit.py checks/layout.py checks/netlist.py flow/settings/place.mk
	python3 flow/spare_report.py $(RESULTS_DIR)/7_final.def $(RESULTS_DIR)/7_final.v --grid "$(SPARE_GRID)" \
	  --cells "$(SPARE_CELLS)" --tie $(SPARE_TIE) --tie-pin $(SPARE_TIE_PIN) --limit 20 --report $@
