# Korat-SHR implementation

SHELL        := /bin/bash
PROJECT_DIR  := $(abspath .)
BUILD_DIR    ?= $(PROJECT_DIR)/build
PLATFORM_DIR ?= $(BUILD_DIR)/platform/asap7_m7
DESIGN_DIR   ?= $(BUILD_DIR)/korat_shr
NUM_CORES    ?= 8
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

# The platform config overwrites DONT_USE_CELLS, so the full list is given on the command line.
# DFFHQx4 has no scan twin, so flops must map to DFFHQN.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	PROJECT_DIR=$(PROJECT_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	WORK_HOME=$(DESIGN_DIR)/orfs \
	RESULTS_DIR=$(DESIGN_DIR) \
	LOG_DIR=$(DESIGN_DIR)/logs \
	REPORTS_DIR=$(DESIGN_DIR)/reports \
	OBJECTS_DIR=$(DESIGN_DIR)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
STAGE_ENV = PROJECT_DIR=$(PROJECT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_DIR=$(DESIGN_DIR) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: platform synth place check_floorplan clean_place

# Seven-layer platform
platform: $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef: flow/make_platform.py
	python3 flow/make_platform.py $(PLATFORM_DIR)

# Synthesis at the slow corner
synth: $(DESIGN_DIR)/1_synth.odb

$(DESIGN_DIR)/1_synth.odb: $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef flow/config.mk flow/korat_shr_func.sdc $(wildcard rtl/*.sv)
	$(ORFS) synth

# Floorplan to scan stitching, one database each
PLACE_STAGES = 2_floorplan 2_macros 2_pins 2_taps 2_pdn 3_scan 3_place 3_stitch

$(DESIGN_DIR)/2_floorplan.odb: $(DESIGN_DIR)/1_synth.odb
$(DESIGN_DIR)/2_macros.odb: $(DESIGN_DIR)/2_floorplan.odb
$(DESIGN_DIR)/2_pins.odb: $(DESIGN_DIR)/2_macros.odb
$(DESIGN_DIR)/2_taps.odb: $(DESIGN_DIR)/2_pins.odb
$(DESIGN_DIR)/2_pdn.odb: $(DESIGN_DIR)/2_taps.odb
$(DESIGN_DIR)/3_scan.odb: $(DESIGN_DIR)/2_pdn.odb
$(DESIGN_DIR)/3_place.odb: $(DESIGN_DIR)/3_scan.odb
$(DESIGN_DIR)/3_stitch.odb: $(DESIGN_DIR)/3_place.odb

$(DESIGN_DIR)/%.odb: flow/%.tcl flow/load.tcl flow/scan.tcl flow/korat_shr_func.sdc
	mkdir -p $(DESIGN_DIR)/logs
	$(STAGE_ENV) $(OPENROAD) -log $(DESIGN_DIR)/logs/$*.log flow/$*.tcl

place: $(DESIGN_DIR)/3_stitch.odb

# Floorplan and scan targets on the placed design
check_floorplan: $(DESIGN_DIR)/3_stitch.odb
	$(STAGE_ENV) $(OPENROAD) -log $(DESIGN_DIR)/logs/check_floorplan.log flow/check_floorplan.tcl

clean_place:
	rm -f $(foreach stage,$(PLACE_STAGES),$(DESIGN_DIR)/$(stage).odb)
