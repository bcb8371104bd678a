BUILD ?= build/tfi
DESIGN_JSON ?= design.json
SDC_FILE ?= constraints/tfi_func.sdc
PICTURE ?= runs/tfi_placed.png
CONGESTION_PICTURE ?= runs/tfi_congestion.png

OPENROAD = openroad -threads 4 -no_init -no_splash -exit
SCRIPTS = flow/scripts
SOURCES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
ORFS_WORK = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/tfi/base

export BUILD_DIR = $(abspath $(BUILD))
export SDC_FILE := $(abspath $(SDC_FILE))

.PHONY: all synth floorplan grid place congestion picture check early clean FORCE
all: place congestion picture check

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
grid: $(BUILD)/2_grid.odb
place: $(BUILD)/3_place.odb
congestion: $(BUILD)/3_groute.odb
picture: $(PICTURE)

# a stage reruns when the content of its inputs changes, not their time stamps
define inputs
$(BUILD)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call inputs,synth,$(DESIGN_JSON) $(SOURCES) flow/config.mk))
$(eval $(call inputs,floorplan,$(BUILD)/synth.v $(SCRIPTS)/load.tcl $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/pins.tcl $(SDC_FILE)))
$(eval $(call inputs,grid,$(BUILD)/2_floorplan.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/grid.tcl $(SDC_FILE)))
$(eval $(call inputs,place,$(BUILD)/2_grid.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/place.tcl $(SCRIPTS)/scan.tcl $(SCRIPTS)/pins.tcl $(SDC_FILE)))
$(eval $(call inputs,congestion,$(BUILD)/3_place.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/congestion.tcl $(SDC_FILE)))
$(eval $(call inputs,picture,$(BUILD)/3_place.odb $(SCRIPTS)/picture.tcl))

# ORFS keeps its own time stamps, so its work area starts empty each time
$(BUILD)/synth.v: $(BUILD)/synth.md5
	rm -rf $(ORFS_WORK)
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES $(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	  $(ORFS_RESULTS)/1_2_yosys.v > $(BUILD)/logs/synth.log 2>&1
	cp $(ORFS_WORK)/reports/ihp-sg13g2/tfi/base/synth_stat.txt $(BUILD)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.md5
	$(OPENROAD) $(SCRIPTS)/floorplan.tcl > $(BUILD)/logs/floorplan.log 2>&1 || (tail -20 $(BUILD)/logs/floorplan.log; false)

$(BUILD)/2_grid.odb: $(BUILD)/grid.md5
	$(OPENROAD) $(SCRIPTS)/grid.tcl > $(BUILD)/logs/grid.log 2>&1 || (tail -20 $(BUILD)/logs/grid.log; false)

$(BUILD)/3_place.odb: $(BUILD)/place.md5
	$(OPENROAD) $(SCRIPTS)/place.tcl > $(BUILD)/logs/place.log 2>&1 || (tail -20 $(BUILD)/logs/place.log; false)
	cp $@ $(BUILD)/placed.odb

$(BUILD)/3_groute.odb: $(BUILD)/congestion.md5
	$(OPENROAD) $(SCRIPTS)/congestion.tcl > $(BUILD)/logs/congestion.log 2>&1 || (tail -20 $(BUILD)/logs/congestion.log; false)
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$@ PICTURE=$(BUILD)/reports/groute.png CONGESTION_PICTURE=$(CONGESTION_PICTURE) \
	  openroad -no_init -no_splash -gui $(SCRIPTS)/picture.tcl > $(BUILD)/logs/congestion_picture.log 2>&1

$(PICTURE): $(BUILD)/picture.md5
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(BUILD)/3_place.odb PICTURE=$@ \
	  openroad -no_init -no_splash -gui $(SCRIPTS)/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	test -s $@

check: $(BUILD)/3_place.odb
	CHECK_DATABASE=$(BUILD)/placed.odb openroad -no_init -no_splash -exit flow/check_floorplan.tcl

early: $(BUILD)/3_place.odb
	signoff run signoff/tfi.toml --early $(BUILD)/placed.odb --out $(BUILD)/early

clean:
	rm -rf $(BUILD)
