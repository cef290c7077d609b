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

.PHONY: platform synth place check_floorplan clean_place views signoff faults FORCE

# Stage stamps
# Each stage depends on a stamp that holds the hash of its inputs and settings. The stamp is
# rewritten only when that hash changes, so a stage is redone when the content of an input
# changes and not when only its date does. A new stamp is dated 1970 so that results built
# before it existed are kept. Paths in a stamp count from the checkout and the build folder, so
# that a build folder serves a checkout at another path. Each run writes its own temporary file,
# so that two makes on one build folder can check a stamp at the same time.
STAMP_DIR := $(BUILD_DIR)/stamps

define stamp
	@set -o pipefail; mkdir -p $(dir $@); { echo '$(2)'; sha256sum $(1) | sed 's|  $(BUILD_DIR)/|  build/|; s|  $(PROJECT_DIR)/|  |'; } | sha256sum > $@.new.$$$$; \
	if [ ! -e $@ ]; then touch -d @0 $@.new.$$$$; mv $@.new.$$$$ $@; \
	elif cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; \
	else mv $@.new.$$$$ $@; echo "stamp: $(notdir $@) changed"; fi
endef

FORCE:

# Seven-layer platform
PLATFORM_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
platform: $(PLATFORM_LEF)

$(STAMP_DIR)/platform: FORCE
	$(call stamp,flow/make_platform.py,$(FLOW_HOME) $(patsubst $(BUILD_DIR)/%,build/%,$(PLATFORM_DIR)))

$(PLATFORM_LEF): $(STAMP_DIR)/platform
	python3 flow/make_platform.py $(PLATFORM_DIR)

# Synthesis at the slow corner
synth: $(DESIGN_DIR)/1_synth.odb

$(STAMP_DIR)/1_synth: $(STAMP_DIR)/platform FORCE
	$(call stamp,$(STAMP_DIR)/platform flow/config.mk flow/korat_shr_func.sdc $(sort $(wildcard rtl/*.sv)),$(DONT_USE_CELLS))

$(DESIGN_DIR)/1_synth.odb: $(STAMP_DIR)/1_synth | $(PLATFORM_LEF)
	$(ORFS) clean_synth
	$(ORFS) synth

# Floorplan to scan stitching, one database each
PLACE_STAGES = 2_floorplan 2_macros 2_pins 2_taps 2_pdn 3_scan 3_spares 3_place 3_stitch

# Chain each stage's stamp to the one before and its database to the database before
define chain_stage
$(STAMP_DIR)/$(2): $(STAMP_DIR)/$(1)
$(DESIGN_DIR)/$(2).odb: | $(DESIGN_DIR)/$(1).odb
endef
$(eval $(call chain_stage,1_synth,2_floorplan))
$(eval $(call chain_stage,2_floorplan,2_macros))
$(eval $(call chain_stage,2_macros,2_pins))
$(eval $(call chain_stage,2_pins,2_taps))
$(eval $(call chain_stage,2_taps,2_pdn))
$(eval $(call chain_stage,2_pdn,3_scan))
$(eval $(call chain_stage,3_scan,3_spares))
$(eval $(call chain_stage,3_spares,3_place))
$(STAMP_DIR)/3_spares: flow/spares.tcl
$(eval $(call chain_stage,3_place,3_stitch))

STAGE_SCRIPTS = flow/load.tcl flow/scan.tcl flow/korat_shr_func.sdc

$(STAMP_DIR)/%: FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/$*.tcl $(STAGE_SCRIPTS),$(DONT_USE_CELLS))

$(DESIGN_DIR)/%.odb: $(STAMP_DIR)/%
	mkdir -p $(DESIGN_DIR)/logs
	$(STAGE_ENV) $(OPENROAD) -log $(DESIGN_DIR)/logs/$*.log flow/$*.tcl

place: $(DESIGN_DIR)/3_stitch.odb

# Floorplan and scan targets on the placed design
check_floorplan: $(DESIGN_DIR)/3_stitch.odb
	$(STAGE_ENV) $(OPENROAD) -log $(DESIGN_DIR)/logs/check_floorplan.log flow/check_floorplan.tcl

# Hand-off views of the final database
VIEWS_DIR := $(DESIGN_DIR)/views
VIEW_ENV = $(STAGE_ENV) DESIGN_DIR=$(DESIGN_DIR)
VIEW_FILES = $(addprefix $(VIEWS_DIR)/,korat_shr.lef korat_shr_slow.spef korat_shr_fast.spef \
	korat_shr_slow.lib korat_shr_fast.lib korat_shr_shift_slow.lib korat_shr_shift_fast.lib \
	korat_shr.v korat_shr_func.sdc korat_shr_shift.sdc)
views: $(VIEW_FILES)

$(STAMP_DIR)/views: FORCE | $(DESIGN_DIR)/7_eco.odb $(DESIGN_DIR)/7_eco.v
	$(call stamp,$(DESIGN_DIR)/7_eco.odb $(DESIGN_DIR)/7_eco.v flow/views.tcl flow/korat_shr_func.sdc flow/korat_shr_shift.sdc,)

$(VIEWS_DIR)/korat_shr.lef: $(STAMP_DIR)/views
	mkdir -p $(DESIGN_DIR)/logs
	$(VIEW_ENV) VIEW=lef $(OPENROAD) -log $(DESIGN_DIR)/logs/view_lef.log flow/views.tcl

# One extraction gives both corners' files
$(VIEWS_DIR)/korat_shr_slow.spef $(VIEWS_DIR)/korat_shr_fast.spef &: $(STAMP_DIR)/views
	mkdir -p $(DESIGN_DIR)/logs
	$(VIEW_ENV) VIEW=spef $(OPENROAD) -log $(DESIGN_DIR)/logs/view_spef.log flow/views.tcl

# Write each timing model in a session of its own, with only its corner loaded
$(VIEWS_DIR)/korat_shr_%.lib: $(VIEWS_DIR)/korat_shr_%.spef
	$(VIEW_ENV) VIEW=lib CORNER=$* $(OPENROAD) -log $(DESIGN_DIR)/logs/view_lib_$*.log flow/views.tcl

# Scan shift models, for timing the chains at the chip level
$(VIEWS_DIR)/korat_shr_shift_%.lib: $(VIEWS_DIR)/korat_shr_%.spef
	$(VIEW_ENV) VIEW=lib MODE=shift CORNER=$* $(OPENROAD) -log $(DESIGN_DIR)/logs/view_lib_shift_$*.log flow/views.tcl

$(VIEWS_DIR)/korat_shr.v: $(STAMP_DIR)/views
	mkdir -p $(VIEWS_DIR)
	cp $(DESIGN_DIR)/7_eco.v $@

# Constraints with the port budgets resolved against the layout's clock arrivals
$(VIEWS_DIR)/korat_shr_%.sdc: $(VIEWS_DIR)/korat_shr_slow.spef
	$(VIEW_ENV) VIEW=sdc MODE=$* $(OPENROAD) -log $(DESIGN_DIR)/logs/view_sdc_$*.log flow/views.tcl

# Power-grid track share on M6 and M7 of the final layout
.PHONY: strap_tracks handoff
strap_tracks: $(DESIGN_DIR)/7_eco.odb
	mkdir -p $(DESIGN_DIR)/logs
	STRAP_DB=$(DESIGN_DIR)/7_eco.odb $(OPENROAD) -log $(DESIGN_DIR)/logs/strap_tracks.log scripts/strap_tracks.tcl

# Pin table of the committed abstract, written into the integration notes
.PHONY: pin_table unit_cells
pin_table:
	python3 scripts/pin_table.py views/korat_shr.lef --update doc/integration.rst

# Synthesized cells by unit, written into the specification
unit_cells: $(DESIGN_DIR)/1_synth.odb
	mkdir -p $(DESIGN_DIR)/logs
	UNIT_DB=$(DESIGN_DIR)/1_synth.odb UNIT_DOC=doc/spec.rst $(OPENROAD) -log $(DESIGN_DIR)/logs/unit_cells.log scripts/unit_cells.tcl

# Hand-off set in one folder, with its manifest
handoff: $(VIEW_FILES) $(DESIGN_DIR)/7_eco.gds
	DESIGN_DIR=$(DESIGN_DIR) NUM_CORES=$(NUM_CORES) scripts/handoff.sh

# Full rebuild and sign-off, with the project's own checks
signoff:
	scripts/make_signoff.sh

# Own checks against deliberately broken copies of the final layout and netlist
faults:
	tests/faults/run.sh

clean_place:
	rm -f $(foreach stage,$(PLACE_STAGES),$(DESIGN_DIR)/$(stage).odb)

# Clock tree, routing, final views and timing ECO, one database each
BACKEND_STAGES = 4_cts 5_route 6_final 7_eco
TIME = /usr/bin/time -v -o $(DESIGN_DIR)/logs/$*.time

$(eval $(call chain_stage,3_stitch,4_cts))
$(eval $(call chain_stage,4_cts,5_route))
$(eval $(call chain_stage,5_route,6_final))
$(eval $(call chain_stage,6_final,7_eco))
$(foreach stage,$(BACKEND_STAGES),$(STAMP_DIR)/$(stage)): flow/corners.tcl flow/measure.tcl
$(STAMP_DIR)/4_cts: flow/clock_tree.tcl flow/clock_build.tcl
$(STAMP_DIR)/7_eco: flow/clock_tree.tcl flow/eco_edits.tcl flow/fill.tcl flow/7_eco_timing.tcl
$(STAMP_DIR)/5_route $(STAMP_DIR)/6_final: flow/fill.tcl

$(foreach stage,$(filter-out 7_eco,$(BACKEND_STAGES)),$(DESIGN_DIR)/$(stage).odb): $(DESIGN_DIR)/%.odb: $(STAMP_DIR)/%
	mkdir -p $(DESIGN_DIR)/logs
	$(STAGE_ENV) $(TIME) $(OPENROAD) -log $(DESIGN_DIR)/logs/$*.log flow/$*.tcl

# The timing ECO routes in one session, then extracts and times the result in a second one
$(DESIGN_DIR)/7_eco.odb: $(STAMP_DIR)/7_eco
	mkdir -p $(DESIGN_DIR)/logs
	$(STAGE_ENV) /usr/bin/time -v -o $(DESIGN_DIR)/logs/7_eco.time $(OPENROAD) -log $(DESIGN_DIR)/logs/7_eco.log flow/7_eco.tcl
	$(STAGE_ENV) /usr/bin/time -v -o $(DESIGN_DIR)/logs/7_eco_timing.time $(OPENROAD) -log $(DESIGN_DIR)/logs/7_eco_timing.log \
		flow/7_eco_timing.tcl

.PHONY: cts route final eco image congestion power_sources clean_backend
cts: $(DESIGN_DIR)/4_cts.odb
route: $(DESIGN_DIR)/5_route.odb
final: $(DESIGN_DIR)/6_final.gds
eco: $(DESIGN_DIR)/7_eco.gds

# GDS streamed from the final DEF with the derived platform's layers and cell layouts
# The stream script's status is tested, since the log's tee would otherwise give make its own,
# and a GDS that a failed stream wrote is removed
$(STAMP_DIR)/6_gds: FORCE | $(DESIGN_DIR)/6_final.odb
	$(call stamp,$(DESIGN_DIR)/6_final.def flow/stream_gds.py,)

$(DESIGN_DIR)/6_final.gds: $(STAMP_DIR)/6_gds
	/usr/bin/time -v -o $(DESIGN_DIR)/logs/6_gds.time klayout -zz -rd platform_dir=$(PLATFORM_DIR) \
		-rd in_def=$(DESIGN_DIR)/6_final.def -rd out_gds=$@ -rd top=korat_shr \
		-r flow/stream_gds.py 2>&1 | tee $(DESIGN_DIR)/logs/6_gds.log; test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; false; }
	python3 scripts/check_gds_layers.py $@ $(PLATFORM_DIR)

# GDS of the timing ECO, streamed the same way
$(STAMP_DIR)/7_gds: FORCE | $(DESIGN_DIR)/7_eco.odb
	$(call stamp,$(DESIGN_DIR)/7_eco.def flow/stream_gds.py,)

$(DESIGN_DIR)/7_eco.gds: $(STAMP_DIR)/7_gds
	/usr/bin/time -v -o $(DESIGN_DIR)/logs/7_gds.time klayout -zz -rd platform_dir=$(PLATFORM_DIR) \
		-rd in_def=$(DESIGN_DIR)/7_eco.def -rd out_gds=$@ -rd top=korat_shr \
		-r flow/stream_gds.py 2>&1 | tee $(DESIGN_DIR)/logs/7_gds.log; test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; false; }
	python3 scripts/check_gds_layers.py $@ $(PLATFORM_DIR)

# Layout picture of the signed-off design
image: $(BUILD_DIR)/korat_shr_layout.png

# Picture of the spare groups and macros of the ECO layout
.PHONY: spare_image
spare_image: $(DESIGN_DIR)/7_eco.odb
	mkdir -p $(DESIGN_DIR)/reports
	BOX_DB=$(DESIGN_DIR)/7_eco.odb BOX_FILE=$(DESIGN_DIR)/reports/spare_boxes.txt \
		openroad -no_init -no_splash -exit scripts/spare_boxes.tcl
	klayout -zz -rd in_boxes=$(DESIGN_DIR)/reports/spare_boxes.txt -rd out_png=$(BUILD_DIR)/korat_shr_spares.png \
		-r scripts/spare_image.py

$(BUILD_DIR)/korat_shr_layout.png: $(DESIGN_DIR)/7_eco.gds flow/layout_image.py
	klayout -zz -rd platform_dir=$(PLATFORM_DIR) -rd in_gds=$< -rd out_png=$@ -r flow/layout_image.py

# Global-route congestion picture of the clock-tree database.
# The database is hashed into the stamp and not named as a prerequisite, so that this
# target never rebuilds a stage.
CONGESTION_FILES = $(addprefix $(DESIGN_DIR)/reports/,congestion.png congestion_layers.txt)
congestion: $(CONGESTION_FILES)

$(STAMP_DIR)/congestion: FORCE
	$(call stamp,$(DESIGN_DIR)/4_cts.odb flow/congestion_image.tcl flow/load.tcl flow/corners.tcl flow/korat_shr_func.sdc,$(DONT_USE_CELLS))

$(CONGESTION_FILES) &: $(STAMP_DIR)/congestion
	$(STAGE_ENV) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit -threads $(NUM_CORES) \
		flow/congestion_image.tcl </dev/null

# Bump feed points on the M7 straps, printed as the [power] sources of the sign-off configuration
power_sources: $(DESIGN_DIR)/6_final.odb
	$(STAGE_ENV) $(OPENROAD) -log $(DESIGN_DIR)/logs/power_sources.log flow/power_sources.tcl

clean_backend:
	rm -f $(foreach stage,$(BACKEND_STAGES),$(DESIGN_DIR)/$(stage).odb) $(DESIGN_DIR)/6_final.gds $(DESIGN_DIR)/7_eco.gds

# Continuous integration: function checks of both register map revisions, reset simulation, start-of-frame latency, log2 widths, clock ratio, proofs, flow through placement, early sign-off
.PHONY: ci function x_reset sof_latency log2_widths clock_ratio formal early
ci: function rev1_function x_reset sof_latency log2_widths clock_ratio formal place early check_floorplan

function:
	signoff run signoff/korat_shr.toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/ci/function

# Register map revision 1: its bench, against the patched RTL and model
.PHONY: rev1_function
rev1_function: rev1_src
	signoff run signoff/korat_shr_rev1.toml --only lock,design,bench --out $(BUILD_DIR)/ci/rev1_function

x_reset:
	tests/x_reset.sh

# Latency of every pair and the frame gate's wait at the port, start of frame cases
sof_latency:
	tests/sof_latency.sh

# Register ring at both ends of the clock-ratio window and outside it
# A failed run listed in signoff/pending leaves the target open rather than failed
clock_ratio:
	mkdir -p $(BUILD_DIR)
	tests/clock_ratio.sh 2>&1 | tee $(BUILD_DIR)/clock_ratio.log; test $${PIPESTATUS[0]} -eq 0 || \
		python3 scripts/open_runs.py clock_ratio $(BUILD_DIR)/clock_ratio.log

# Log2 of luma at LOG_BITS 10 to 13 against the model, which the sign-off bench cannot override
log2_widths:
	python3 tests/log2_widths.py

# Proofs of the line-write spacing and clock ratio rules on their units
formal:
	tests/formal/run.sh

early: $(DESIGN_DIR)/3_stitch.odb
	signoff run signoff/korat_shr.toml --early $(DESIGN_DIR)/3_stitch.odb

# Register map revision 1 (separate clears of the error counters, and the map revision in ID
# bits 15:8), laid out in full beside the main configuration
# eco/rev1.patch changes the RTL, the model and the bench. It is applied to a copy of the
# project's build files and sources in the build folder, so that rtl/ and tb/ stay as the locked
# bench checks them, and a patch that does not apply stops the build. The copy is built by its
# own Makefile into build/rev1, with the shared platform. The patched bench reads its vectors
# from build/rev1/src, as the sign-off runs it from the project; a link inside the copy gives
# the same path to the own simulations, which run from the copy.
REV1_PATCH  := eco/rev1.patch
REV1_DIR    := $(BUILD_DIR)/rev1
REV1_SRC    := $(REV1_DIR)/src
REV1_DESIGN := $(REV1_DIR)/korat_shr
REV1_TREES  := Makefile flow scripts signoff rtl model tb tests sim
REV1_CORES  ?= 7
REV1_MAKE    = $(MAKE) --no-print-directory -C $(REV1_SRC) BUILD_DIR=$(REV1_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	NUM_CORES=$(REV1_CORES)

.PHONY: rev1_src
rev1_src: $(REV1_SRC)/applied

$(STAMP_DIR)/rev1_src: FORCE
	$(call stamp,$(REV1_PATCH) design.json $(sort $(shell find $(REV1_TREES) -type f)),)

$(REV1_SRC)/applied: $(STAMP_DIR)/rev1_src
	rm -rf $(REV1_SRC)
	mkdir -p $(REV1_SRC)
	cp -a $(REV1_TREES) design.json $(REV1_SRC)/
	patch -d $(REV1_SRC) -p1 -s --no-backup-if-mismatch -r - < $(REV1_PATCH)
	mkdir -p $(REV1_SRC)/build/rev1
	ln -s ../.. $(REV1_SRC)/build/rev1/src
	sha256sum $(REV1_PATCH) > $@

# Build stages of the revision, each the main configuration's target in the copy
REV1_STAGES = synth place cts route final eco views check_floorplan handoff image
.PHONY: $(addprefix rev1_,$(REV1_STAGES)) rev1_build
$(addprefix rev1_,$(REV1_STAGES)): rev1_%: rev1_src | $(PLATFORM_LEF)
	$(REV1_MAKE) $*

# The revision's hand-off manifest names this checkout's commit and the patch
rev1_handoff: export HANDOFF_COMMIT = $(shell git rev-parse --short=12 HEAD)$(shell git diff --quiet HEAD -- flow rtl signoff scripts Makefile eco || echo ", with uncommitted changes to flow, rtl, signoff, scripts, Makefile or eco"), with eco/rev1.patch

# Every build step of the revision, from the patched sources to its views
rev1_build: rev1_src | $(PLATFORM_LEF)
	$(REV1_MAKE) eco views
