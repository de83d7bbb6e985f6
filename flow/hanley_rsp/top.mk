# Top level hanley_rsp on four hardened partitions

TOP_BUILD := build/hanley_rsp
TOP_FLOW := flow/hanley_rsp

# Partition views, written by the partition's flow
PARTITION_LEF ?= build/rsp_partition/rsp_partition.lef
PARTITION_LIB ?= build/rsp_partition/rsp_partition.lib

# Everything in rtl/ but the partition's own units, which the top sees only through its views
PARTITION_ONLY := rtl/rsp_partition.sv rtl/rsp_part_ctrl.sv rtl/rsp_slice.sv rtl/rsp_tracker.sv \
  rtl/rsp_tracker_ram.sv rtl/rsp_flush_table.sv rtl/rsp_walker.sv
TOP_RTL := rtl/rsp_pkg.sv $(filter-out rtl/rsp_pkg.sv $(PARTITION_ONLY),$(wildcard rtl/*.sv))

TOP_SETTINGS := $(TOP_FLOW)/settings.tcl
TOP_COMMON := flow/common.tcl $(TOP_SETTINGS) constraints/hanley_rsp.func.sdc flow/asap7.mk $(PARTITION_LEF) $(PARTITION_LIB)

# Every stage of the top runs with the top's level, views and thread count
$(TOP_BUILD)/%: LEVEL := hanley_rsp
$(TOP_BUILD)/%: TOP := hanley_rsp
$(TOP_BUILD)/%: LEVEL_BUILD := $(TOP_BUILD)
$(TOP_BUILD)/%: SYNTH_DIR := $(TOP_BUILD)/synth
$(TOP_BUILD)/%: FUNC_SDC := constraints/hanley_rsp.func.sdc
$(TOP_BUILD)/%: RTL_FILES := $(TOP_RTL)
$(TOP_BUILD)/%: LIBS_SS += $(PARTITION_LIB)
$(TOP_BUILD)/%: MACRO_LEFS += $(PARTITION_LEF)
$(TOP_BUILD)/%: THREADS := 6
$(TOP_BUILD)/%: KEEP_MODULES := rsp_peer_region

# The reset synchronizers of both clocks need the flop with an asynchronous clear, which has no scan twin
$(TOP_BUILD)/%: SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))

.PHONY: top_synth top_floorplan top_place_io top_grid top_scan top_global_place top_place top_picture

top_synth: $(TOP_BUILD)/1_synth.v
top_floorplan: $(TOP_BUILD)/2_floorplan.odb
top_place_io: $(TOP_BUILD)/3_place_io.odb
top_grid: $(TOP_BUILD)/4_grid.odb
top_scan: $(TOP_BUILD)/5_scan.odb
top_global_place: $(TOP_BUILD)/6_global_place.odb
top_place: $(TOP_BUILD)/7_detail_place.odb
top_picture: $(TOP_BUILD)/reports/placement.png

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) constraints/hanley_rsp.func.sdc $(SYNTH_SCRIPT) flow/asap7.mk $(PARTITION_LIB)
	$(synthesize)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/region.tcl $(TOP_COMMON)
	$(call layout_stage,2_floorplan,$(TOP_FLOW)/floorplan.tcl)

$(TOP_BUILD)/3_place_io.odb: $(TOP_BUILD)/2_floorplan.odb flow/place_io.tcl $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/pins.tcl $(TOP_COMMON)
	$(call layout_stage,3_place_io,flow/place_io.tcl)

$(TOP_BUILD)/4_grid.odb: $(TOP_BUILD)/3_place_io.odb $(TOP_FLOW)/power_grid.tcl $(TOP_FLOW)/grid.tcl $(TOP_FLOW)/region.tcl $(TOP_COMMON)
	$(call layout_stage,4_grid,$(TOP_FLOW)/power_grid.tcl)

$(TOP_BUILD)/5_scan.odb: $(TOP_BUILD)/4_grid.odb flow/scan_swap.tcl $(TOP_COMMON)
	$(call layout_stage,5_scan,flow/scan_swap.tcl)

$(TOP_BUILD)/6_global_place.odb: $(TOP_BUILD)/5_scan.odb $(TOP_FLOW)/global_place.tcl flow/scan_stitch.tcl $(TOP_FLOW)/chains.tcl $(TOP_FLOW)/region.tcl $(TOP_COMMON)
	$(call layout_stage,6_global_place,$(TOP_FLOW)/global_place.tcl)

$(TOP_BUILD)/7_detail_place.odb: $(TOP_BUILD)/6_global_place.odb $(TOP_FLOW)/detail_place.tcl $(TOP_FLOW)/region.tcl $(TOP_COMMON)
	$(call layout_stage,7_detail_place,$(TOP_FLOW)/detail_place.tcl)

# Placement picture, drawn by the open viewer from the placed DEF
$(TOP_BUILD)/reports/placement.png: $(TOP_BUILD)/7_detail_place.odb $(TOP_FLOW)/picture.tcl $(TOP_FLOW)/picture_view.tcl
	PICTURE_DEF=$(TOP_BUILD)/7_detail_place.def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/picture.tcl \
	  > $(TOP_BUILD)/logs/picture.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/picture.log; exit 1)
