# Hanley-RSP build

LEVEL ?= rsp_partition
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
LEVEL_BUILD := build/$(LEVEL)

include flow/asap7.mk
include tools/tools.mk

DESIGN := designs/$(LEVEL).json
TOP := $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN))
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
FUNC_SDC := constraints/$(LEVEL).func.sdc
SETTINGS := flow/$(LEVEL)/settings.tcl
COMMON := flow/common.tcl $(SETTINGS) $(FUNC_SDC) flow/asap7.mk

export LEVEL TOP THREADS LEVEL_BUILD RTL_FILES FUNC_SDC KEEP_MODULES
export SYNTH_DIR := $(LEVEL_BUILD)/synth

.PHONY: all synth floorplan place_io grid scan global_place detail_place place abstract early check clean session picture

all: place

# Stages, each a checkpoint of its own
synth: $(LEVEL_BUILD)/1_synth.v
floorplan: $(LEVEL_BUILD)/2_floorplan.odb
place_io: $(LEVEL_BUILD)/3_place_io.odb
grid: $(LEVEL_BUILD)/4_grid.odb
scan: $(LEVEL_BUILD)/5_scan.odb
global_place: $(LEVEL_BUILD)/6_global_place.odb
detail_place place: $(LEVEL_BUILD)/7_detail_place.odb

$(LEVEL_BUILD)/1_synth.v: $(RTL_FILES) $(DESIGN) $(FUNC_SDC) $(SYNTH_SCRIPT) flow/asap7.mk
	$(synthesize)

$(LEVEL_BUILD)/2_floorplan.odb: $(LEVEL_BUILD)/1_synth.v flow/floorplan.tcl $(COMMON)
	$(call layout_stage,2_floorplan,flow/floorplan.tcl)

$(LEVEL_BUILD)/3_place_io.odb: $(LEVEL_BUILD)/2_floorplan.odb flow/place_io.tcl flow/$(LEVEL)/macros.tcl flow/$(LEVEL)/pins.tcl $(COMMON)
	$(call layout_stage,3_place_io,flow/place_io.tcl)

$(LEVEL_BUILD)/4_grid.odb: $(LEVEL_BUILD)/3_place_io.odb flow/grid.tcl flow/$(LEVEL)/grid.tcl $(COMMON)
	$(call layout_stage,4_grid,flow/grid.tcl)

$(LEVEL_BUILD)/5_scan.odb: $(LEVEL_BUILD)/4_grid.odb flow/scan_swap.tcl $(COMMON)
	$(call layout_stage,5_scan,flow/scan_swap.tcl)

$(LEVEL_BUILD)/6_global_place.odb: $(LEVEL_BUILD)/5_scan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/$(LEVEL)/chains.tcl $(COMMON)
	$(call layout_stage,6_global_place,flow/global_place.tcl)

$(LEVEL_BUILD)/7_detail_place.odb: $(LEVEL_BUILD)/6_global_place.odb flow/detail_place.tcl $(COMMON)
	$(call layout_stage,7_detail_place,flow/detail_place.tcl)

# Floorplan and scan targets on the placed design; CHECK_CASE names a damage from tests/cases
check: $(LEVEL_BUILD)/7_detail_place.odb
	CHECK_DEF=$(LEVEL_BUILD)/7_detail_place.def CHECK_CASE=$(CHECK_CASE) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/check_floorplan.tcl

# Abstract of the placed level for the top's floorplan
abstract: $(LEVEL_BUILD)/$(LEVEL).lef

$(LEVEL_BUILD)/$(LEVEL).lef: $(LEVEL_BUILD)/7_detail_place.odb flow/abstract.tcl
	$(call layout_script,abstract,flow/abstract.tcl)

clean:
	rm -rf $(LEVEL_BUILD)

# A script of one's own in a layout session with the level's settings, for example
# make session SCRIPT=my_report.tcl
session:
	$(call layout_script,session,$(SCRIPT))

# Placement picture, drawn by the open viewer from the placed DEF
picture: $(LEVEL_BUILD)/7_detail_place.odb
	PICTURE_DEF=$(LEVEL_BUILD)/7_detail_place.def PICTURE_PNG=$(LEVEL_BUILD)/reports/placement.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	  > $(LEVEL_BUILD)/logs/picture.log 2>&1
	magick $(LEVEL_BUILD)/reports/placement.png -colors 32 PNG8:$(LEVEL_BUILD)/reports/placement_small.png

# The top level on the partitions' views
include flow/hanley_rsp/top.mk
