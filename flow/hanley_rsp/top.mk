# Top level hanley_rsp on four hardened partitions

TOP_BUILD := build/hanley_rsp$(GRADE_SUFFIX)
TOP_FLOW := flow/hanley_rsp

# Partition views and layout, written by the partition's flow. The top reads them as they are and
# never rebuilds them: make views gds in the partition's own run first. The 1.12 GHz top built from the
# patched RTL (GRADE=1120) takes the 1.1 partition with its spare cells (make eco_partition eco_views).
PARTITION_BUILD := $(if $(filter 1120,$(GRADE)),build/eco/rsp_partition,build/rsp_partition$(GRADE_SUFFIX))
PARTITION_LEF ?= $(PARTITION_BUILD)/rsp_partition.lef
PARTITION_LIB ?= $(PARTITION_BUILD)/rsp_partition.lib
PARTITION_LIB_FAST ?= $(PARTITION_BUILD)/rsp_partition_fast.lib
PARTITION_GDS ?= $(PARTITION_BUILD)/final.gds
PARTITION_VIEWS := $(PARTITION_LEF) $(PARTITION_LIB) $(PARTITION_LIB_FAST)

# The partition's views cover the slow and the fast corner; the top writes the typical one that its
# sign-off needs for clock slew and power
PARTITION_LIB_TYPICAL := $(TOP_BUILD)/views/rsp_partition_typical.lib
LIBS_TT := $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) $(MACRO_LIBS)

# The queue register file's LEF as the kit gives it starts its M4 supply rails 48 nm from the pin
# edge, where every route to a pin breaks corner and end-of-line spacing to a rail end. The top
# places a copy whose rails start 96 nm in, as the 64x64 file's do; pins, size and obstructions stay.
QUEUE_LEF_KIT := $(LEF_DIR)/fakeregfile_128x64.lef
QUEUE_LEF := $(TOP_BUILD)/views/fakeregfile_128x64.lef

$(QUEUE_LEF): $(call top_stamped,$(QUEUE_LEF_KIT))
	mkdir -p $(@D)
	sed 's/RECT 0\.048 \([0-9.]*\) 8\.312 /RECT 0.096 \1 8.264 /' $(QUEUE_LEF_KIT) > $@
	test $$(grep -c 'RECT 0.096 [0-9.]* 8.264 ' $@) -eq 88

# Everything in rtl/ but the partition's own units, which the top sees only through its views
PARTITION_ONLY := rtl/rsp_partition.sv rtl/rsp_part_ctrl.sv rtl/rsp_slice.sv rtl/rsp_tracker.sv \
  rtl/rsp_tracker_ram.sv rtl/rsp_flush_table.sv rtl/rsp_walker.sv
TOP_RTL := rtl/rsp_pkg.sv $(filter-out rtl/rsp_pkg.sv $(PARTITION_ONLY),$(wildcard rtl/*.sv))

# A grade build reads the RTL with the patches of eco/ applied (make eco_src). Constraints are the
# grade's own where it has them, else those of 1.0.
ifneq ($(GRADE),)
TOP_RTL := $(patsubst rtl/%,build/eco/src/rtl/%,$(TOP_RTL))
endif
TOP_SDC := $(firstword $(wildcard constraints/hanley_rsp$(GRADE_SUFFIX).func.sdc) constraints/hanley_rsp.func.sdc)
PARTITION_SDC := $(firstword $(wildcard constraints/rsp_partition$(GRADE_SUFFIX).func.sdc) constraints/rsp_partition.func.sdc)

# Content stamps of the top's inputs, the partition views among them. A stamp is rewritten only when
# the content changes, and its rule never asks make to rebuild the file it reads.
TOP_STAMPS := $(TOP_BUILD)/stamps
top_stamped = $(patsubst %,$(TOP_STAMPS)/%.md5,$(1))

$(TOP_STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

TOP_SETTINGS := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/region.tcl $(if $(GRADE),$(TOP_FLOW)/grade_$(GRADE).tcl)
TOP_COMMON := $(call top_stamped,flow/common.tcl $(TOP_SETTINGS) $(TOP_SDC) flow/asap7.mk $(if $(GRADE),flow/eco/spares.tcl) \
  $(PARTITION_VIEWS) $(LAYOUT_HOOK_FILES))

# Every stage of the top runs with the top's level, views and thread count
$(TOP_BUILD)/%: LEVEL := hanley_rsp
$(TOP_BUILD)/%: TOP := hanley_rsp
$(TOP_BUILD)/%: LEVEL_BUILD := $(TOP_BUILD)
$(TOP_BUILD)/%: SYNTH_DIR := $(TOP_BUILD)/synth
$(TOP_BUILD)/%: FUNC_SDC := $(TOP_SDC)
$(TOP_BUILD)/%: RTL_FILES := $(TOP_RTL)
$(TOP_BUILD)/%: SYNTH_SDC := $(if $(GRADE),$(wildcard constraints/hanley_rsp$(GRADE_SUFFIX).synth.sdc))
$(TOP_BUILD)/%: LIBS_SS += $(PARTITION_LIB)
$(TOP_BUILD)/%: LIBS_FF += $(PARTITION_LIB_FAST)
$(TOP_BUILD)/%: MACRO_LEFS := $(filter-out $(QUEUE_LEF_KIT),$(MACRO_LEFS)) $(QUEUE_LEF) $(PARTITION_LEF)
$(TOP_BUILD)/%: CELL_GDS += $(PARTITION_GDS)
$(TOP_BUILD)/%: THREADS := 6
$(TOP_BUILD)/%: KEEP_MODULES := rsp_peer_region

# The reset synchronizers of both clocks need the flop with an asynchronous clear, which has no scan twin
$(TOP_BUILD)/%: SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))

.PHONY: top_synth top_floorplan top_place_io top_grid top_scan top_global_place top_place top_cts \
  top_global_route top_detail_route top_final top_gds top_region_check top_region_fault top_picture top_layout_picture \
  top_partition_view top_equivalence top_equivalence_fault top_views top_band_paths

top_synth: $(TOP_BUILD)/1_synth.v
top_floorplan: $(TOP_BUILD)/2_floorplan.odb
top_place_io: $(TOP_BUILD)/3_place_io.odb
top_grid: $(TOP_BUILD)/4_grid.odb
top_scan: $(TOP_BUILD)/5_scan.odb
top_global_place: $(TOP_BUILD)/6_global_place.odb
top_place: $(TOP_BUILD)/7_detail_place.odb
top_cts: $(TOP_BUILD)/8_cts.odb
top_global_route: $(TOP_BUILD)/9_global_route.odb
top_detail_route: $(TOP_BUILD)/10_detail_route.odb
top_final: $(TOP_BUILD)/final.odb
top_gds: $(TOP_BUILD)/final.gds
top_region_check: $(TOP_BUILD)/reports/region_check.txt
top_region_fault: $(TOP_BUILD)/reports/region_fault.txt
top_picture: $(TOP_BUILD)/reports/placement.png
top_layout_picture: $(TOP_BUILD)/reports/layout.png
top_partition_view: $(PARTITION_LIB_TYPICAL)
top_equivalence: $(TOP_BUILD)/equivalence/passed
top_equivalence_fault: $(TOP_BUILD)/equivalence_fault/passed

$(TOP_BUILD)/1_synth.v: $(QUEUE_LEF) $(call top_stamped,$(TOP_RTL) $(TOP_SDC) $(if $(GRADE),$(wildcard constraints/hanley_rsp$(GRADE_SUFFIX).synth.sdc)) $(SYNTH_SCRIPT) flow/asap7.mk $(PARTITION_LIB))
	$(synthesize)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(QUEUE_LEF) $(call top_stamped,$(TOP_FLOW)/floorplan.tcl) $(TOP_COMMON)
	$(call layout_stage,2_floorplan,$(TOP_FLOW)/floorplan.tcl)

$(TOP_BUILD)/3_place_io.odb: $(TOP_BUILD)/2_floorplan.odb \
  $(call top_stamped,flow/place_io.tcl $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/pins.tcl) $(TOP_COMMON)
	$(call layout_stage,3_place_io,flow/place_io.tcl)

$(TOP_BUILD)/4_grid.odb: $(TOP_BUILD)/3_place_io.odb $(call top_stamped,$(TOP_FLOW)/power_grid.tcl $(TOP_FLOW)/grid.tcl) $(TOP_COMMON)
	$(call layout_stage,4_grid,$(TOP_FLOW)/power_grid.tcl)

$(TOP_BUILD)/5_scan.odb: $(TOP_BUILD)/4_grid.odb $(call top_stamped,flow/scan_swap.tcl) $(TOP_COMMON)
	$(call layout_stage,5_scan,flow/scan_swap.tcl)

$(TOP_BUILD)/6_global_place.odb: $(TOP_BUILD)/5_scan.odb \
  $(call top_stamped,$(TOP_FLOW)/global_place.tcl flow/scan_stitch.tcl $(TOP_FLOW)/chains.tcl) $(TOP_COMMON)
	$(call layout_stage,6_global_place,$(TOP_FLOW)/global_place.tcl)

$(TOP_BUILD)/7_detail_place.odb: $(TOP_BUILD)/6_global_place.odb $(call top_stamped,$(TOP_FLOW)/detail_place.tcl) $(TOP_COMMON)
	$(call layout_stage,7_detail_place,$(TOP_FLOW)/detail_place.tcl)

# The partitions' clock insertion delay at the slow corner, measured on the partition's routed layout.
# The top's tree aims the partitions' clock pins at its own register mean less this figure.
export PARTITION_INSERTION := $(PARTITION_BUILD)/clock_insertion.txt
$(PARTITION_INSERTION): LEVEL := rsp_partition
$(PARTITION_INSERTION): LEVEL_BUILD := $(PARTITION_BUILD)
$(PARTITION_INSERTION): FUNC_SDC := $(PARTITION_SDC)
$(PARTITION_INSERTION): $(call top_stamped,flow/clock_insertion.tcl flow/common.tcl $(PARTITION_SDC) \
  $(PARTITION_BUILD)/final.odb $(PARTITION_BUILD)/final.spef)
	$(call layout_script,clock_insertion,flow/clock_insertion.tcl,INSERTION_OUT=$@)
	cat $@

$(TOP_STAMPS)/$(PARTITION_INSERTION).md5: $(PARTITION_INSERTION)

$(TOP_BUILD)/8_cts.odb: $(TOP_BUILD)/7_detail_place.odb $(call top_stamped,$(TOP_FLOW)/cts.tcl $(PARTITION_INSERTION)) \
  $(TOP_COMMON)
	$(call layout_stage,8_cts,$(TOP_FLOW)/cts.tcl)

$(TOP_BUILD)/9_global_route.odb: $(TOP_BUILD)/8_cts.odb $(call top_stamped,$(TOP_FLOW)/global_route.tcl) $(TOP_COMMON)
	$(call layout_stage,9_global_route,$(TOP_FLOW)/global_route.tcl)

# Detailed routing adds no cell, so the shared stage serves the top as it is
$(TOP_BUILD)/10_detail_route.odb: $(TOP_BUILD)/9_global_route.odb $(call top_stamped,flow/detail_route.tcl) $(TOP_COMMON)
	$(call layout_stage,10_detail_route,flow/detail_route.tcl)

# The 1.25 GHz grade takes a route ECO between detailed routing and the finish (route_eco.tcl)
TOP_ROUTED := $(if $(filter 1250,$(GRADE)),10_1_route_eco,10_detail_route)

$(TOP_BUILD)/10_1_route_eco.odb: $(TOP_BUILD)/10_detail_route.odb $(call top_stamped,$(TOP_FLOW)/route_eco.tcl) $(TOP_COMMON)
	$(call layout_stage,10_1_route_eco,$(TOP_FLOW)/route_eco.tcl)

$(TOP_BUILD)/final.odb: export ROUTED_STAGE := $(TOP_ROUTED)
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/$(TOP_ROUTED).odb $(call top_stamped,$(TOP_FLOW)/finish.tcl) $(TOP_COMMON)
	$(call layout_stage,final,$(TOP_FLOW)/finish.tcl)

# GDS with the partitions' own layout merged in; the register files stay empty boxes
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(call top_stamped,$(GDS_SCRIPT) flow/asap7.mk $(PARTITION_GDS))
	$(write_gds)

# Views of the routed top for the chip: abstract, and timing at the slow and the fast corner, each
# corner written in a session of its own
TOP_VIEWS := $(TOP_BUILD)/hanley_rsp.lef $(TOP_BUILD)/hanley_rsp.lib $(TOP_BUILD)/hanley_rsp_fast.lib
top_views: $(TOP_VIEWS)

$(TOP_BUILD)/hanley_rsp.lef: $(TOP_BUILD)/final.odb $(call top_stamped,flow/abstract.tcl) $(TOP_COMMON)
	$(call layout_script,abstract,flow/abstract.tcl)

$(TOP_BUILD)/hanley_rsp.lib: export VIEW_CORNER := slow
$(TOP_BUILD)/hanley_rsp_fast.lib: export VIEW_CORNER := fast
$(TOP_BUILD)/hanley_rsp.lib $(TOP_BUILD)/hanley_rsp_fast.lib: $(TOP_BUILD)/final.odb \
  $(call top_stamped,flow/timing_view.tcl) $(TOP_COMMON)
	$(call layout_script,timing_view_$(VIEW_CORNER),flow/timing_view.tcl,VIEW_LIB=$@)

$(PARTITION_LIB_TYPICAL): $(call top_stamped,$(TOP_FLOW)/partition_view.tcl $(PARTITION_SDC) \
  $(PARTITION_BUILD)/final.odb $(PARTITION_BUILD)/final.spef)
	$(call layout_script,partition_view,$(TOP_FLOW)/partition_view.tcl,VIEW_LIB=$@ LIBS_TT="$(LIBS_TT)" PARTITION_BUILD=$(PARTITION_BUILD) PARTITION_SDC=$(PARTITION_SDC))

# Worst path of each hop through the band on the routed top
top_band_paths: $(TOP_BUILD)/reports/band_paths.txt

$(TOP_BUILD)/reports/band_paths.txt: $(TOP_BUILD)/final.odb $(call top_stamped,$(TOP_FLOW)/band_paths.tcl) $(TOP_COMMON)
	$(call layout_script,band_paths,$(TOP_FLOW)/band_paths.tcl)

# Supply of the peer region on the final layout, counted by query; any miss fails
$(TOP_BUILD)/reports/region_check.txt: $(TOP_BUILD)/final.odb $(call top_stamped,$(TOP_FLOW)/region_check.tcl) $(TOP_COMMON)
	$(call layout_script,region_check,$(TOP_FLOW)/region_check.tcl)

# The same check on a damaged copy in memory, run every time; it must fail
REGION_FAULT_CASE ?= tests/cases/hanley_rsp_region_supply_fault.tcl
$(TOP_BUILD)/reports/region_fault.txt: $(TOP_BUILD)/final.odb FORCE
	$(call layout_script,region_check_fault,$(TOP_FLOW)/region_check.tcl,REGION_CASE=$(REGION_FAULT_CASE))

# Placement picture, drawn by the open viewer from the placed DEF
$(TOP_BUILD)/reports/placement.png: $(TOP_BUILD)/7_detail_place.odb $(call top_stamped,$(TOP_FLOW)/picture.tcl $(TOP_FLOW)/picture_view.tcl)
	PICTURE_DEF=$(TOP_BUILD)/7_detail_place.def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/picture.tcl \
	  > $(TOP_BUILD)/logs/picture.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/picture.log; exit 1)

# Layout picture of the routed top
$(TOP_BUILD)/reports/layout.png: $(TOP_BUILD)/final.odb $(call top_stamped,$(TOP_FLOW)/picture.tcl $(TOP_FLOW)/picture_view.tcl)
	PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_PNG=$@ PICTURE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/picture.tcl \
	  > $(TOP_BUILD)/logs/layout_picture.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/layout_picture.log; exit 1)

# The final netlist against the top's RTL, with scan held off and the partitions compared at their pins.
# EQUIV_CASE names a damage from tests/cases for the netlist copy, which the check must report.
TOP_EQUIV := $(TOP_BUILD)/equivalence/passed $(TOP_BUILD)/equivalence_fault/passed
TOP_CLOCK_PORTS := $(shell python3 -c 'import json,sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' designs/hanley_rsp.json)
$(TOP_EQUIV): CLOCK_PORTS := $(TOP_CLOCK_PORTS)
$(TOP_EQUIV): THREADS := 4
$(TOP_EQUIV): PARTITION_MODULE := rsp_partition
$(TOP_EQUIV): PARTITION_COUNT := 4
$(TOP_EQUIV): PARTITION_CHAINS := 16

$(TOP_BUILD)/equivalence/passed: $(TOP_BUILD)/final.odb $(call top_stamped,$(TOP_RTL) $(TOP_EQUIV_FILES) $(PARTITION_LIB))
	$(check_top_equivalence)

# The same check on a damaged copy in a folder of its own, run every time; it must fail
TOP_EQUIV_FAULT_CASE ?= tests/cases/hanley_rsp_equivalence_fault.sed
$(TOP_BUILD)/equivalence_fault/passed: EQUIV_CASE := $(TOP_EQUIV_FAULT_CASE)
$(TOP_BUILD)/equivalence_fault/passed: EQUIV_DIR = $(TOP_BUILD)/equivalence_fault
$(TOP_BUILD)/equivalence_fault/passed: $(TOP_BUILD)/final.odb FORCE
	$(check_top_equivalence)
