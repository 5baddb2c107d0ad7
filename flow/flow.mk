# Layout stages: floorplan and placement

include flow/settings/platform.mk
include flow/settings/floorplan.mk
include flow/settings/place.mk

.PHONY: floorplan place

floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb $(REPORTS_DIR)/3_place.png

FLOORPLAN_SCRIPTS = flow/load.tcl flow/floorplan.tcl flow/floorplan.py flow/grid.tcl flow/scan_swap.tcl \
                    flow/settings/platform.mk flow/settings/floorplan.mk
PLACE_SCRIPTS = flow/load.tcl flow/place.tcl flow/scan_stitch.tcl flow/settings/place.mk

# PNR_RUN runs the place-and-route tool on one Tcl script
check_pnr_run = $(if $(PNR_RUN),,$(error PNR_RUN, the command that runs a layout script, is not set))

$(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/2_floorplan.def &: $(RESULTS_DIR)/1_synth.v $(SDC_FILE) $(FLOORPLAN_SCRIPTS)
	$(check_pnr_run)
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	set -o pipefail && $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

$(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.def $(RESULTS_DIR)/3_place.v &: $(RESULTS_DIR)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(check_pnr_run)
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	set -o pipefail && $(PNR_RUN) flow/place.tcl 2>&1 | tee $(LOG_DIR)/3_place.log

# Draw the placement with the open tool, which reads the DEF
$(REPORTS_DIR)/3_place.png: $(RESULTS_DIR)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ openroad -no_splash -exit flow/picture.tcl \
	  > $(LOG_DIR)/3_place_picture.log 2>&1 || { tail -20 $(LOG_DIR)/3_place_picture.log; exit 1; }
	@test -s $@ || { echo "no picture written: $@"; exit 1; }

.PHONY: floorplan-check
floorplan-check: $(RESULTS_DIR)/3_place.def
	python3 checks/floorplan.py --floorplan $(RESULTS_DIR)/2_floorplan.def --placed $(RESULTS_DIR)/3_place.def
