BUILD ?= build/tfi
DESIGN_JSON ?= design.json
SDC_FILE ?= constraints/tfi_func.sdc
SHIFT_SDC_FILE ?= constraints/tfi_shift.sdc
PICTURE ?= runs/tfi_placed.png
CONGESTION_PICTURE ?= runs/tfi_congestion.png
CI_OUT ?= build/ci
THREADS ?= 4
# detailed-routing passes; the router's own default is 64 (runs/r05). The first five take most of
# the time, and the later ones work only where markers are left (runs/r07)
ROUTE_ITERATIONS ?= 10
export ROUTE_ITERATIONS
JOBS ?= 8
# extra flags for the whole sign-off run of `make signoff`, such as --record (runs/signoff.csv)
SIGNOFF_FLAGS ?=

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

OPENROAD = openroad -threads $(THREADS) -no_init -no_splash -exit
OPENROAD_GUI = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui
SIGNOFF = signoff run signoff/tfi.toml -j $(JOBS) -D build=$(BUILD)
SCRIPTS = flow/scripts
SOURCES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
ORFS_WORK = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/tfi/base

export BUILD_DIR = $(abspath $(BUILD))
export SDC_FILE := $(abspath $(SDC_FILE))
export SHIFT_SDC_FILE := $(abspath $(SHIFT_SDC_FILE))

.PHONY: all synth floorplan grid place place-checks congestion picture check early cts route eco report gds views signoff calibrate calibrate-clock routed-picture clean FORCE
.PHONY: ci-function ci-place ci-early ci-floorplan
all: place congestion picture check

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
grid: $(BUILD)/2_grid.odb
place: $(BUILD)/3_place.odb
place-checks: $(BUILD)/reports/place_checks.txt
congestion: $(BUILD)/3_groute.odb
picture: $(PICTURE)
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/6_eco.odb
report: $(BUILD)/reports/final_timing.txt
gds: $(BUILD)/final.gds

# a stage reruns when the content of its inputs changes, not their time stamps
define inputs
$(BUILD)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis follows the RTL and the flow's settings, not the rest of design.json
$(eval $(call inputs,synth,$(SOURCES) flow/config.mk))
$(eval $(call inputs,floorplan,$(BUILD)/synth.v $(SCRIPTS)/load.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/bands.tcl $(SCRIPTS)/pins.tcl $(SDC_FILE)))
$(eval $(call inputs,grid,$(BUILD)/2_floorplan.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/grid.tcl $(SDC_FILE)))
$(eval $(call inputs,place,$(BUILD)/2_grid.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/place.tcl $(SCRIPTS)/drivers.tcl $(SCRIPTS)/scan.tcl $(SCRIPTS)/bands.tcl $(SCRIPTS)/summary.tcl $(SCRIPTS)/pins.tcl $(SDC_FILE)))
$(eval $(call inputs,place_checks,$(BUILD)/3_place.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/check_place.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)))
$(eval $(call inputs,congestion,$(BUILD)/3_place.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/congestion.tcl $(SCRIPTS)/summary.tcl $(SDC_FILE)))
$(eval $(call inputs,picture,$(BUILD)/3_place.odb $(SCRIPTS)/picture.tcl $(SCRIPTS)/shrink_image.py))
$(eval $(call inputs,cts,$(BUILD)/3_place.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/clock_rc.tcl $(SCRIPTS)/cts.tcl $(SCRIPTS)/trunk.tcl $(SCRIPTS)/summary.tcl $(SDC_FILE)))
# a setting that a stage reads from the environment joins its inputs as a file
$(BUILD)/route_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(eval $(call inputs,route,$(BUILD)/4_cts.odb $(BUILD)/route_settings.txt $(SCRIPTS)/load.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/route.tcl $(SCRIPTS)/drivers.tcl $(SCRIPTS)/summary.tcl $(SDC_FILE)))
$(eval $(call inputs,eco,$(BUILD)/5_route.odb $(BUILD)/route_settings.txt $(SCRIPTS)/load.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/extract.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/drivers.tcl $(SCRIPTS)/summary.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)))
$(eval $(call inputs,names,$(BUILD)/6_eco.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/names.tcl))
$(eval $(call inputs,report,$(BUILD)/final.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/extract.tcl $(SCRIPTS)/report.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)))
$(eval $(call inputs,gds,$(BUILD)/final.def))

stage = $(OPENROAD) $(SCRIPTS)/$(1).tcl > $(BUILD)/logs/$(or $(2),$(1)).log 2>&1 || { tail -20 $(BUILD)/logs/$(or $(2),$(1)).log; echo "$(1) failed, log in $(BUILD)/logs/$(or $(2),$(1)).log"; false; }

# ORFS keeps its own time stamps, so its work area starts empty each time
$(BUILD)/synth.v: $(BUILD)/synth.md5
	rm -rf $(ORFS_WORK)
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES $(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	  $(ORFS_RESULTS)/1_2_yosys.v > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; echo "synthesis failed"; false; }
	cp $(ORFS_WORK)/reports/ihp-sg13g2/tfi/base/synth_stat.txt $(BUILD)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.md5
	$(call stage,floorplan)

$(BUILD)/2_grid.odb: $(BUILD)/grid.md5
	$(call stage,grid)

$(BUILD)/3_place.odb: $(BUILD)/place.md5
	$(call stage,place)
	cp $@ $(BUILD)/placed.odb

$(BUILD)/reports/place_checks.txt: $(BUILD)/place_checks.md5
	$(OPENROAD) $(SCRIPTS)/check_place.tcl > $@.tmp 2>&1 || { grep -E '^FAIL|^check_place|^Error|ERROR' $@.tmp; echo "place checks failed, log in $@.tmp"; false; }
	mv $@.tmp $@

$(BUILD)/3_groute.odb: $(BUILD)/congestion.md5
	$(call stage,congestion)
	PICTURE_DB=$@ PICTURE=$(BUILD)/reports/groute.png CONGESTION_PICTURE=$(CONGESTION_PICTURE) \
	  $(OPENROAD_GUI) $(SCRIPTS)/picture.tcl > $(BUILD)/logs/congestion_picture.log 2>&1
	klayout -b -r $(SCRIPTS)/shrink_image.py -rd path=$(CONGESTION_PICTURE)

$(PICTURE): $(BUILD)/picture.md5
	mkdir -p $(@D)
	PICTURE_DB=$(BUILD)/3_place.odb PICTURE=$@ $(OPENROAD_GUI) $(SCRIPTS)/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	klayout -b -r $(SCRIPTS)/shrink_image.py -rd path=$@

$(BUILD)/4_cts.odb: $(BUILD)/cts.md5
	$(call stage,cts)

$(BUILD)/5_route.odb: $(BUILD)/route.md5
	$(call stage,route)

# the last violations are repaired on the routed database, and its result is the final layout
# in three rounds, each on the one before extracted again (eco.tcl); a round with nothing to
# repair only saves its input. Run X's second round left 2 nets over the antenna ratio
$(BUILD)/6_eco.odb: $(BUILD)/eco.md5
	EXTRACT_DB=5_route.odb EXTRACT_SPEF=5_route.spef $(call stage,extract)
	ECO_INPUT=5_route ECO_OUTPUT=6_eco_1 ECO_TAG=eco $(call stage,eco)
	EXTRACT_DB=6_eco_1.odb EXTRACT_SPEF=6_eco_1.spef $(call stage,extract,extract_eco)
	ECO_INPUT=6_eco_1 ECO_OUTPUT=6_eco_2 ECO_TAG=eco2 $(call stage,eco,eco2)
	EXTRACT_DB=6_eco_2.odb EXTRACT_SPEF=6_eco_2.spef $(call stage,extract,extract_eco2)
	ECO_INPUT=6_eco_2 ECO_OUTPUT=6_eco ECO_TAG=eco3 $(call stage,eco,eco3)

# the final database and DEF, with no net named as a cell (names.tcl)
$(BUILD)/final.odb: $(BUILD)/names.md5
	$(call stage,names)
$(BUILD)/final.def: $(BUILD)/final.odb

# final timing in each mode at slow and fast, from the final layout's extraction
$(BUILD)/reports/final_timing.txt: $(BUILD)/report.md5
	EXTRACT_DB=final.odb EXTRACT_SPEF=final.spef $(OPENROAD) $(SCRIPTS)/extract.tcl > $(BUILD)/logs/extract_final.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/extract_final.log; echo "extraction of the final layout failed"; false; }
	for mode in func shift; do for corner in slow fast; do \
	  sdc=$(SDC_FILE); test $$mode = func || sdc=$(SHIFT_SDC_FILE); \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_SDC=$$sdc $(OPENROAD) $(SCRIPTS)/report.tcl \
	    > $(BUILD)/logs/report_$${mode}_$$corner.log 2>&1 || { tail -5 $(BUILD)/logs/report_$${mode}_$$corner.log; exit 1; }; \
	done; done
	grep -h '^timing' $(BUILD)/logs/report_func_slow.log $(BUILD)/logs/report_func_fast.log \
	  $(BUILD)/logs/report_shift_slow.log $(BUILD)/logs/report_shift_fast.log | tee $@.tmp
	test $$(grep -c '^timing' $@.tmp) -eq 8 || { echo "final timing: expected 8 lines"; false; }
	mv $@.tmp $@


# the .lyt names its LEFs from the DEF's folder, or the GDS loses its vias with only a warning
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
$(BUILD)/final.gds: $(BUILD)/gds.md5
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $(BUILD)/klayout.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef \
	  --reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=tfi -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; rm -f $@; echo "gds failed"; false; }

# wire estimates scaled to a routed layout's extraction: regenerates flow/scripts/wire_rc.tcl
# from CALIBRATE_BUILD (a finished build folder), and is run by hand, never by a stage
CALIBRATE_BUILD ?= $(BUILD)
calibrate:
	@test -f $(CALIBRATE_BUILD)/final.odb -a -f $(CALIBRATE_BUILD)/final_slow.spef || { echo "$@: no final.odb and final_slow.spef in $(CALIBRATE_BUILD)"; exit 1; }
	mkdir -p $(BUILD)/calibrate
	BUILD_DIR=$(abspath $(CALIBRATE_BUILD)) CALIBRATE_DB=final.odb CALIBRATE_DIR=$(abspath $(BUILD))/calibrate \
	  $(OPENROAD) $(SCRIPTS)/calibrate.tcl > $(BUILD)/logs/calibrate.log 2>&1 || { tail -20 $(BUILD)/logs/calibrate.log; false; }
	python3 flow/calibrate.py $(CALIBRATE_BUILD)/final_slow.spef $(BUILD)/calibrate/placement.spef \
	  $(BUILD)/calibrate/groute.spef $(BUILD)/calibrate/clock_nets.txt $(SCRIPTS)/wire_rc.tcl

# the clock layers' figures scaled to a routed layout's clock nets: regenerates
# flow/scripts/clock_rc.tcl from CALIBRATE_BUILD, by hand like calibrate
calibrate-clock:
	@test -f $(CALIBRATE_BUILD)/final.odb -a -f $(CALIBRATE_BUILD)/final_slow.spef || { echo "$@: no final.odb and final_slow.spef in $(CALIBRATE_BUILD)"; exit 1; }
	mkdir -p $(BUILD)/calibrate $(BUILD)/logs
	BUILD_DIR=$(abspath $(CALIBRATE_BUILD)) CALIBRATE_DB=final.odb CALIBRATE_DIR=$(abspath $(BUILD))/calibrate \
	  $(OPENROAD) $(SCRIPTS)/calibrate_clock.tcl > $(BUILD)/logs/calibrate_clock.log 2>&1 || { tail -20 $(BUILD)/logs/calibrate_clock.log; false; }
	python3 flow/calibrate.py clock-layers $(CALIBRATE_BUILD)/final_slow.spef $(BUILD)/calibrate/clock_layers.spef \
	  $(BUILD)/calibrate/clock_nets.txt $(SCRIPTS)/clock_rc.tcl

# the final layout with its routed clock nets, for the README (run by hand after make signoff);
# the database is read as it stands, since a prerequisite on it would start the stages again
ROUTED_PICTURE ?= runs/tfi_routed.png
routed-picture:
	@test -f $(BUILD)/final.odb || { echo "$@: $(BUILD)/final.odb is missing"; exit 1; }
	PICTURE_DB=$(BUILD)/final.odb PICTURE=$(ROUTED_PICTURE) $(OPENROAD_GUI) $(SCRIPTS)/picture_routed.tcl > $(BUILD)/logs/routed_picture.log 2>&1
	klayout -b -r $(SCRIPTS)/shrink_image.py -rd path=$(ROUTED_PICTURE)

check: $(BUILD)/3_place.odb
	CHECK_DATABASE=$(BUILD)/placed.odb openroad -no_init -no_splash -exit flow/check_floorplan.tcl

early: $(BUILD)/3_place.odb
	$(SIGNOFF) --early $(BUILD)/placed.odb --out $(BUILD)/early

# the views are built first, since sign-off compares the committed ones with them; the own
# scripts run even when sign-off fails, and any failure fails the target; the stop-restart
# figures are the bench's, read from sign-off's report
signoff: $(BUILD)/final.gds $(BUILD)/reports/final_timing.txt views
	@failed=""; \
	$(SIGNOFF) --out build/signoff/tfi $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(MAKE) scan-sim xprop || failed="$$failed simulations"; \
	$(MAKE) shift-sce || failed="$$failed shift-sce"; \
	$(MAKE) late-sync LATE_SYNC_SIGNOFF=build/signoff/tfi || failed="$$failed late-sync"; \
	$(MAKE) clock-report || failed="$$failed clock-report"; \
	$(MAKE) views-check || failed="$$failed views-check"; \
	python3 flow/stop_restart.py build/signoff/tfi/report.json | tee $(BUILD)/reports/stop_restart.txt || failed="$$failed stop-restart"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi

# continuous integration
ci-function:
	@mkdir -p $(CI_OUT)
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function 2>&1 | tee $(CI_OUT)/function.log \
	  || { grep -E 'FAIL|ERROR' $(CI_OUT)/function.log; echo "ci-function failed"; false; }

ci-place: $(BUILD)/3_place.odb $(BUILD)/reports/place_checks.txt
	@grep -E '^(worst slack|tns max|arbitration|core reset)' $(BUILD)/logs/place.log | tail -5
	@tail -1 $(BUILD)/reports/place_checks.txt

ci-early: $(BUILD)/3_place.odb
	@mkdir -p $(CI_OUT)
	$(SIGNOFF) --early $(BUILD)/placed.odb --out $(CI_OUT)/early 2>&1 | tee $(CI_OUT)/early.log \
	  || { grep -E 'FAIL|ERROR' $(CI_OUT)/early.log; echo "ci-early failed"; false; }

ci-floorplan: $(BUILD)/3_place.odb
	CHECK_DATABASE=$(BUILD)/placed.odb openroad -no_init -no_splash -exit flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check.log \
	  || { grep '^FAIL' $(BUILD)/logs/check.log; echo "ci-floorplan failed"; false; }

clean:
	rm -rf $(BUILD)

include mk/tests.mk
include mk/views.mk
