# Hanley-RSP build

LEVEL ?= rsp_partition
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

# Speed grade: empty for the 1.12 GHz grade as release 1.0 built it, 1250 for the 1.25 GHz grade, whose
# levels, constraints, settings and build folders carry the suffix _1250. GRADE=1120 builds the 1.12 GHz
# top again from the patched RTL, with the 1.12 GHz constraints and designs and the 1.1 partition.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
LEVEL_BUILD := build/$(LEVEL)$(GRADE_SUFFIX)

include flow/asap7.mk
include tools/tools.mk
include tools/sim.mk
include flow/targets.mk

DESIGN := $(firstword $(wildcard designs/$(LEVEL)$(GRADE_SUFFIX).json) designs/$(LEVEL).json)
TOP := $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN))
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
CLOCK_PORTS := $(shell python3 -c 'import json,sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN))
FUNC_SDC := $(firstword $(wildcard constraints/$(LEVEL)$(GRADE_SUFFIX).func.sdc) constraints/$(LEVEL).func.sdc)
SETTINGS := flow/$(LEVEL)/settings.tcl $(if $(GRADE),flow/$(LEVEL)/grade_$(GRADE).tcl)
COMMON := flow/common.tcl $(SETTINGS) $(FUNC_SDC) flow/asap7.mk $(LAYOUT_HOOK_FILES) $(if $(GRADE),flow/eco/spares.tcl)

# Constraints that synthesis alone reads, where the grade has them
SYNTH_SDC := $(if $(GRADE),$(wildcard constraints/$(LEVEL)$(GRADE_SUFFIX).synth.sdc))
# The patched builds map at high effort: the 1.25 GHz partition came out 107 um2 smaller at 800 ps
SYNTH_EFFORT := $(if $(GRADE),high)
export SYNTH_SDC SYNTH_EFFORT

export LEVEL GRADE TOP THREADS LEVEL_BUILD RTL_FILES FUNC_SDC KEEP_MODULES
export SYNTH_DIR := $(LEVEL_BUILD)/synth

.PHONY: all synth floorplan place_io grid scan global_place detail_place place cts global_route \
  detail_route route final gds views abstract equivalence early check clean session picture FORCE

all: views gds

# Content stamps. Each project source that a stage reads has its md5 under build/, rewritten only when
# the content changes, and the stages depend on the stamps. A fresh checkout, whose files all have new
# dates, then reruns only what changed.
STAMPS := $(LEVEL_BUILD)/stamps
stamped = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

FORCE:

# Stages, each a checkpoint of its own
synth: $(LEVEL_BUILD)/1_synth.v
floorplan: $(LEVEL_BUILD)/2_floorplan.odb
place_io: $(LEVEL_BUILD)/3_place_io.odb
grid: $(LEVEL_BUILD)/4_grid.odb
scan: $(LEVEL_BUILD)/5_scan.odb
global_place: $(LEVEL_BUILD)/6_global_place.odb
detail_place place: $(LEVEL_BUILD)/7_detail_place.odb
cts: $(LEVEL_BUILD)/8_cts.odb
global_route: $(LEVEL_BUILD)/9_global_route.odb
detail_route: $(LEVEL_BUILD)/10_detail_route.odb
route final: $(LEVEL_BUILD)/final.odb
gds: $(LEVEL_BUILD)/final.gds

$(LEVEL_BUILD)/1_synth.v: $(call stamped,$(RTL_FILES) $(DESIGN) $(FUNC_SDC) $(SYNTH_SDC) $(SYNTH_SCRIPT) flow/asap7.mk)
	$(synthesize)

$(LEVEL_BUILD)/2_floorplan.odb: $(LEVEL_BUILD)/1_synth.v $(call stamped,flow/floorplan.tcl $(COMMON))
	$(call layout_stage,2_floorplan,flow/floorplan.tcl)

$(LEVEL_BUILD)/3_place_io.odb: $(LEVEL_BUILD)/2_floorplan.odb \
  $(call stamped,flow/place_io.tcl flow/$(LEVEL)/macros.tcl flow/$(LEVEL)/pins.tcl $(COMMON))
	$(call layout_stage,3_place_io,flow/place_io.tcl)

$(LEVEL_BUILD)/4_grid.odb: $(LEVEL_BUILD)/3_place_io.odb $(call stamped,flow/grid.tcl flow/$(LEVEL)/grid.tcl $(COMMON))
	$(call layout_stage,4_grid,flow/grid.tcl)

$(LEVEL_BUILD)/5_scan.odb: $(LEVEL_BUILD)/4_grid.odb $(call stamped,flow/scan_swap.tcl $(COMMON))
	$(call layout_stage,5_scan,flow/scan_swap.tcl)

$(LEVEL_BUILD)/6_global_place.odb: $(LEVEL_BUILD)/5_scan.odb \
  $(call stamped,flow/global_place.tcl flow/scan_stitch.tcl flow/$(LEVEL)/chains.tcl $(COMMON))
	$(call layout_stage,6_global_place,flow/global_place.tcl)

$(LEVEL_BUILD)/7_detail_place.odb: $(LEVEL_BUILD)/6_global_place.odb $(call stamped,flow/detail_place.tcl $(COMMON))
	$(call layout_stage,7_detail_place,flow/detail_place.tcl)

$(LEVEL_BUILD)/8_cts.odb: $(LEVEL_BUILD)/7_detail_place.odb $(call stamped,flow/cts.tcl $(COMMON))
	$(call layout_stage,8_cts,flow/cts.tcl)

$(LEVEL_BUILD)/9_global_route.odb: $(LEVEL_BUILD)/8_cts.odb $(call stamped,flow/global_route.tcl $(COMMON))
	$(call layout_stage,9_global_route,flow/global_route.tcl)

$(LEVEL_BUILD)/10_detail_route.odb: $(LEVEL_BUILD)/9_global_route.odb \
  $(call stamped,flow/detail_route.tcl $(COMMON))
	$(call layout_stage,10_detail_route,flow/detail_route.tcl)

$(LEVEL_BUILD)/final.odb: $(LEVEL_BUILD)/10_detail_route.odb $(call stamped,flow/finish.tcl $(COMMON))
	$(call layout_stage,final,flow/finish.tcl)

$(LEVEL_BUILD)/final.gds: $(LEVEL_BUILD)/final.odb $(call stamped,$(GDS_SCRIPT) flow/asap7.mk)
	$(write_gds)

# Views for the level above: the abstract, and timing at the slow and the fast corner, each written in a
# session of its own so that no view takes the other corner's delays
views: $(LEVEL_BUILD)/$(LEVEL).lef $(LEVEL_BUILD)/$(LEVEL).lib $(LEVEL_BUILD)/$(LEVEL)_fast.lib
abstract: $(LEVEL_BUILD)/$(LEVEL).lef

$(LEVEL_BUILD)/$(LEVEL).lef: $(LEVEL_BUILD)/final.odb $(call stamped,flow/abstract.tcl $(COMMON))
	$(call layout_script,abstract,flow/abstract.tcl)

$(LEVEL_BUILD)/$(LEVEL).lib: export VIEW_CORNER := slow
$(LEVEL_BUILD)/$(LEVEL)_fast.lib: export VIEW_CORNER := fast
$(LEVEL_BUILD)/$(LEVEL).lib $(LEVEL_BUILD)/$(LEVEL)_fast.lib: $(LEVEL_BUILD)/final.odb \
  $(call stamped,flow/timing_view.tcl $(COMMON))
	$(call layout_script,timing_view_$(VIEW_CORNER),flow/timing_view.tcl,VIEW_LIB=$@)

# The final netlist against the RTL, with scan held off
equivalence: $(LEVEL_BUILD)/equivalence/passed

$(LEVEL_BUILD)/equivalence/passed: $(LEVEL_BUILD)/final.odb $(call stamped,$(RTL_FILES) $(EQUIV_FILES))
	$(check_equivalence)

# Floorplan and scan targets on the placed design; CHECK_CASE names a damage from tests/cases
check: $(LEVEL_BUILD)/7_detail_place.odb
	CHECK_DEF=$(LEVEL_BUILD)/7_detail_place.def CHECK_CASE=$(CHECK_CASE) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/check_floorplan.tcl

clean:
	rm -rf $(LEVEL_BUILD)

# A script of one's own in a layout session with the level's settings, for example
# make session SCRIPT=my_report.tcl
session:
	$(call layout_script,session,$(SCRIPT))

# Layout picture, drawn by the open viewer from the final DEF
picture: $(LEVEL_BUILD)/final.odb
	PICTURE_DEF=$(LEVEL_BUILD)/final.def PICTURE_PNG=$(LEVEL_BUILD)/reports/placement.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	  > $(LEVEL_BUILD)/logs/picture.log 2>&1
	magick $(LEVEL_BUILD)/reports/placement.png -colors 32 PNG8:$(LEVEL_BUILD)/reports/placement_small.png

# The top level on the partitions' views
include flow/hanley_rsp/top.mk

# Continuous integration and the protocol models
include flow/ci.mk

# Release 1.1, the engineering change on the 1.0 layouts
include flow/eco.mk

# Hand-off to chip integration
include flow/handoff.mk

# Release 1.2, the 1.25 GHz grade: its timing profile, own targets, checks, hand-off and sign-off
include flow/grade/profile.mk
include flow/grade/targets.mk
include flow/grade/grade.mk

# Sign-off of the 1.12 GHz grade from a clean checkout: both levels of release 1.0 to GDS and views,
# checked against the 1.0 checksums, the partition's ECO on them, the top built from the patched RTL on
# that partition, the project's own checks, the sign-off of each level in turn, then the own target
# scripts and simulations, and the hand-off. SIGNOFF_FLAGS passes options to both runs, for example
# --release.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff_1_0
signoff:
	$(MAKE) LEVEL=rsp_partition all equivalence
	$(MAKE) top_gds top_views top_region_check top_partition_view
	$(MAKE) eco_release_check
	$(MAKE) eco_layouts
	$(MAKE) eco_checks
	signoff run signoff/rsp_partition_eco.toml --out build/eco/signoff/rsp_partition $(SIGNOFF_FLAGS)
	signoff run signoff/hanley_rsp_1120.toml --out build/eco/signoff/hanley_rsp $(SIGNOFF_FLAGS)
	$(MAKE) eco_own
	$(MAKE) eco_handoff

# Release 1.0 as it was signed off, on the 1.0 layouts
signoff_1_0:
	$(MAKE) LEVEL=rsp_partition all equivalence
	$(MAKE) top_gds top_views top_region_check top_partition_view
	signoff run signoff/rsp_partition.toml --out build/signoff/rsp_partition $(SIGNOFF_FLAGS)
	signoff run signoff/hanley_rsp.toml --out build/signoff/hanley_rsp $(SIGNOFF_FLAGS)
	$(MAKE) targets scan_sim xsim_reset xsim_region
	$(MAKE) handoff
