# Layout stages: floorplan and placement, then clock tree, routing, ECO and final

include flow/settings/platform.mk
include flow/settings/floorplan.mk
include flow/settings/place.mk
include flow/settings/cts.mk
include flow/settings/route.mk
include flow/settings/final.mk

# PNR_RUN runs the place-and-route tool on one Tcl script
check_pnr_run = $(if $(PNR_RUN),,$(error PNR_RUN, the command that runs a layout script, is not set))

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

# A released level's routed database (RELEASED_DB_MD5, in its settings) must
# come out byte for byte as the one that was signed off, which holds at
# 8 threads
RELEASED_THREADS = 8
released_check = test "$(NUM_CORES)" = "$(RELEASED_THREADS)" || \
    { echo "$(SIGNOFF_NAME): $(1) repeats only at $(RELEASED_THREADS) threads, not at $(NUM_CORES)"; exit 1; }; \
  md5="$$(md5sum < $(1) | cut -d' ' -f1)"; test "$$md5" = "$(2)" || \
    { echo "$(SIGNOFF_NAME): $(1) has MD5 $$md5, not the released $(2): the released design has changed"; exit 1; }

# Floorplan and placement
.PHONY: floorplan place

floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb $(REPORTS_DIR)/3_place.png

FLOORPLAN_SCRIPTS = flow/load.tcl flow/floorplan.tcl flow/floorplan.py flow/grid.tcl flow/scan_swap.tcl \
                    flow/settings/platform.mk flow/settings/floorplan.mk $(DERIVATIVE_SETTINGS)
PLACE_SCRIPTS = flow/load.tcl flow/procs.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/settings/place.mk \
                $(DERIVATIVE_SETTINGS)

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
$(REPORTS_DIR)/3_place.png: $(RESULTS_DIR)/3_place.def flow/picture.tcl flow/settings/place.mk $(DERIVATIVE_SETTINGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ openroad -no_splash -exit flow/picture.tcl \
	  > $(LOG_DIR)/3_place_picture.log 2>&1 || { tail -20 $(LOG_DIR)/3_place_picture.log; exit 1; }
	@test -s $@ || { echo "no picture written: $@"; exit 1; }

.PHONY: floorplan-check
floorplan-check: $(RESULTS_DIR)/3_place.def
	python3 checks/floorplan.py --floorplan $(RESULTS_DIR)/2_floorplan.def --placed $(RESULTS_DIR)/3_place.def

# Clock tree
CTS_SCRIPTS = flow/load.tcl flow/cts.tcl flow/macro_branch.tcl flow/clock_report.tcl flow/settings/platform.mk \
              flow/settings/cts.mk tools/tools.mk \
              tools/tools.mk $(DERIVATIVE_SETTINGS)
CTS_INPUTS = $(RESULTS_DIR)/3_place.odb $(SDC_FILES) $(CTS_SCRIPTS)
CTS_OUTPUTS = $(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/4_cts.def

.PHONY: cts route eco
cts: $(RESULTS_DIR)/4_cts.odb

$(CTS_OUTPUTS) &: $(CTS_INPUTS)
	$(call run_stage,$(RESULTS_DIR)/4_cts.inputs,$(CTS_INPUTS),$(CTS_OUTPUTS),flow/cts.tcl,$(LOG_DIR)/4_cts.log)

# Routing
ROUTE_SCRIPTS = flow/load.tcl flow/procs.tcl flow/route.tcl flow/clock_report.tcl flow/settings/platform.mk \
                flow/settings/cts.mk flow/settings/route.mk tools/tools.mk $(DERIVATIVE_SETTINGS)
ROUTE_INPUTS = $(RESULTS_DIR)/4_cts.odb $(SDC_FILES) $(ROUTE_SCRIPTS)
ROUTE_OUTPUTS = $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.def $(RESULTS_DIR)/5_route.spef

route: $(RESULTS_DIR)/5_route.odb

$(ROUTE_OUTPUTS) &: $(ROUTE_INPUTS)
	$(call run_stage,$(RESULTS_DIR)/5_route.inputs,$(ROUTE_INPUTS),$(ROUTE_OUTPUTS),flow/route.tcl,$(LOG_DIR)/5_route.log)
	@sed -n '/Final congestion report/,/^Total /p' $(LOG_DIR)/5_route.log > $(REPORTS_DIR)/5_route_congestion.rpt
	@cat $(REPORTS_DIR)/5_route_congestion.rpt

# ECO round on the routed design
ECO_SCRIPTS = flow/load.tcl flow/procs.tcl flow/eco.tcl flow/settings/platform.mk flow/settings/cts.mk flow/settings/route.mk \
              tools/tools.mk $(DERIVATIVE_SETTINGS)
ECO_INPUTS = $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.spef $(SDC_FILES) $(ECO_SCRIPTS)
ECO_OUTPUTS = $(RESULTS_DIR)/6_eco.odb $(RESULTS_DIR)/6_eco.def $(RESULTS_DIR)/6_eco.spef

eco: $(RESULTS_DIR)/6_eco.odb

$(ECO_OUTPUTS) &: $(ECO_INPUTS)
	$(call run_stage,$(RESULTS_DIR)/6_eco.inputs,$(ECO_INPUTS),$(ECO_OUTPUTS),flow/eco.tcl,$(LOG_DIR)/6_eco.log)

# Fill, checks and the final database, netlist, stream and picture, from the
# ECO round's result
FINAL_SCRIPTS = flow/load.tcl flow/procs.tcl flow/final.tcl flow/settings/platform.mk flow/settings/final.mk tools/tools.mk \
                $(DERIVATIVE_SETTINGS)
export FINAL_SOURCE_DB = $(RESULTS_DIR)/6_eco.odb
export FINAL_SOURCE_SPEF = $(RESULTS_DIR)/6_eco.spef
FINAL_INPUTS = $(FINAL_SOURCE_DB) $(FINAL_SOURCE_SPEF) $(SDC_FILES) $(FINAL_SCRIPTS)
FINAL_OUTPUTS = $(RESULTS_DIR)/7_final.odb $(RESULTS_DIR)/7_final.def $(RESULTS_DIR)/7_final.v

.PHONY: final
final: $(RESULTS_DIR)/7_final.odb $(RESULTS_DIR)/7_final.gds $(REPORTS_DIR)/7_final.png
	@test -s $(REPORTS_DIR)/7_final.rpt || { echo "final: no summary in $(REPORTS_DIR)/7_final.rpt"; exit 1; }
	@! grep -H "^fault" $(REPORTS_DIR)/7_final.rpt
	$(if $(RELEASED_DB_MD5),@$(call released_check,$(RESULTS_DIR)/7_final.odb,$(RELEASED_DB_MD5)))
	$(if $(RELEASED_DB_MD5),@echo "final: $(RESULTS_DIR)/7_final.odb is the released $(SIGNOFF_NAME) (MD5 $(RELEASED_DB_MD5))")

$(FINAL_OUTPUTS) &: $(FINAL_INPUTS)
	$(call run_stage,$(RESULTS_DIR)/7_final.inputs,$(FINAL_INPUTS),$(FINAL_OUTPUTS),flow/final.tcl,$(LOG_DIR)/7_final.log)

# Merge the cell layouts into the stream, with the open layout viewer
$(RESULTS_DIR)/7_final.gds: $(RESULTS_DIR)/7_final.def flow/gds.py flow/settings/final.mk $(DERIVATIVE_SETTINGS)
	$(PYTHON_EXE) flow/gds.py $< $@ $(REPORTS_DIR)/7_final_gds.rpt 2>&1 | tee $(LOG_DIR)/7_final_gds.log

$(REPORTS_DIR)/7_final.png: $(RESULTS_DIR)/7_final.def flow/picture.tcl flow/settings/place.mk $(DERIVATIVE_SETTINGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ openroad -no_splash -exit flow/picture.tcl \
	  > $(LOG_DIR)/7_final_picture.log 2>&1 || { tail -20 $(LOG_DIR)/7_final_picture.log; exit 1; }
	@test -s $@ || { echo "no picture written: $@"; exit 1; }

# Hand-off views: abstract, Liberty by corner, parasitics, netlist with its
# chain order, constraints by mode
# The Liberty views are written from copies of the constraints without the
# port drivers, which would else be counted into every arc.
VIEWS_DIR = $(BUILD_DIR)/views
VIEW_SDC_DIR = $(RESULTS_DIR)/objects/views
.PHONY: views views-check views-signoff

VIEW_INPUTS = $(RESULTS_DIR)/7_final.odb flow/views.tcl flow/settings/platform.mk tools/tools.mk $(DERIVATIVE_SETTINGS)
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

$(VIEW_SDC_DIR)/func.sdc: $(FUNC_SDC) $(VIEW_SDC_DIR)/common.sdc
	sed 's|constraints/common.sdc|$(VIEW_SDC_DIR)/common.sdc|' $< > $@

# One extraction serves both corners, since the platform's rules hold one
$(VIEWS_DIR)/$(DESIGN_NAME).spef: $(VIEW_INPUTS) flow/settings/route.mk
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	$(call view_run,parasitics,slow,parasitics,$(SDC_FILE))

$(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib: $(VIEW_INPUTS) $(VIEW_SDC_DIR)/func.sdc $(VIEWS_DIR)/$(DESIGN_NAME).spef
	$(call view_run,timing,slow,ss,$(VIEW_SDC_DIR)/func.sdc)

$(VIEWS_DIR)/$(DESIGN_NAME)_ff.lib: $(VIEW_INPUTS) $(VIEW_SDC_DIR)/func.sdc $(VIEWS_DIR)/$(DESIGN_NAME).spef
	$(call view_run,timing,fast,ff,$(VIEW_SDC_DIR)/func.sdc)

$(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc: $(FUNC_SDC) constraints/common.sdc $(VIEW_INPUTS)
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	$(call view_run,constraints,slow,func,$<)

$(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc: constraints/shift.sdc constraints/common.sdc $(VIEW_INPUTS)
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	$(call view_run,constraints,slow,shift,$<)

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

# Read every view back in the open tools, into $(VIEWS_DIR)/readback.rpt
views-check: views
	$(PYTHON_EXE) checks/views.py --views $(VIEWS_DIR)

# Compare the models' port slack with the sign-off command's timing of the
# same layout, port by port, into $(VIEWS_DIR)/signoff_ports.rpt
views-signoff: views
	$(check_run) checks/views_signoff.py --views $(VIEWS_DIR) --timing build/signoff/$(SIGNOFF_NAME)/timing

# Where hold repair put its cells, and the clock arrivals behind the largest group
.PHONY: hold-report
hold-report: $(REPORTS_DIR)/7_final_hold_cells.rpt

$(REPORTS_DIR)/7_final_hold_cells.rpt: $(RESULTS_DIR)/7_final.odb $(FINAL_SOURCE_SPEF) flow/hold_report.tcl
	set -o pipefail && $(PNR_RUN) flow/hold_report.tcl 2>&1 | tail -5 > $(LOG_DIR)/7_final_hold_cells.log
	@test -s $@ || { echo "hold-report: no report written"; exit 1; }
	@head -30 $@

# Spare cell islands of the final layout, their use and their reach from the rows
.PHONY: spare-report
spare-report: $(REPORTS_DIR)/7_final_spares.rpt

$(REPORTS_DIR)/7_final_spares.rpt: $(RESULTS_DIR)/7_final.def $(RESULTS_DIR)/7_final.v flow/spare_report.py \
                                   checks/kit.py checks/layout.py checks/netlist.py flow/settings/place.mk $(DERIVATIVE_SETTINGS)
	python3 flow/spare_report.py $(RESULTS_DIR)/7_final.def $(RESULTS_DIR)/7_final.v --grid "$(SPARE_GRID)" \
	  --cells "$(SPARE_CELLS)" --tie $(SPARE_TIE) --tie-pin $(SPARE_TIE_PIN) --limit 20 --report $@
