# Release 1.1: an engineering change on the routed 1.0 databases. The RTL and testbench stay as
# released, and the change to them is a patch that is applied to a copy under build/eco/src.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
eco_stamped = $(patsubst %,$(ECO_STAMPS)/%.md5,$(1))

$(ECO_STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

.PRECIOUS: $(ECO_STAMPS)/%.md5

# Patches in the order they apply: release 1.1's interlock and its tests, then the peer protocol
# changes, their tests and the peak power phase of the workload
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/peer_rtl.patch eco/peer_tb.patch eco/peak_tb.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/sram/*.sv tb/*.sv tb/*.f tb/*/*.sv tb/*/*.f tb/*/*.v))

.PHONY: eco_src

# Patched sources: a fresh copy of rtl/ and tb/ with every patch applied in turn
eco_src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(call eco_stamped,$(ECO_PATCHES) $(ECO_SOURCES))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	ls $(ECO_PATCHES) > $@

# Release 1.0 as make rebuilds it. The final DEF, netlist and GDS of both levels must have the
# checksums recorded in runs/release_1_0_checksums.txt before an ECO starts from them.
RELEASE_CHECKSUMS := runs/release_1_0_checksums.txt
RELEASE_FILES := $(foreach level,rsp_partition hanley_rsp,$(addprefix build/$(level)/final.,def v gds))

.PHONY: eco_release_check eco_partition eco_top eco_views eco_partition_compare eco_top_equivalence eco

eco_release_check: $(ECO_BUILD)/release_1_0.checked

# ECO targets name no 1.0 target as a prerequisite, since a prerequisite would take their settings:
# they read the 1.0 files through this check and through content stamps, and make signoff builds
# release 1.0 first.
$(ECO_BUILD)/release_1_0.checked: FORCE
	mkdir -p $(@D)
	sha256sum --check --strict $(RELEASE_CHECKSUMS) > $@.new || (cat $@.new; rm $@.new; exit 1)
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Start databases: copies of the 1.0 final databases, with the chain reports of their flow
ECO_PARTITION := $(ECO_BUILD)/rsp_partition
ECO_TOP := $(ECO_BUILD)/hanley_rsp

$(ECO_BUILD)/%/start.odb: $(ECO_BUILD)/release_1_0.checked $(call eco_stamped,build/%/final.odb)
	mkdir -p $(@D)/reports $(@D)/logs
	cp build/$*/final.odb $@
	cp build/$*/final.def $(@D)/start.def
	cp build/$*/reports/scan_chains.txt $(@D)/reports/scan_chains.txt
	if [ $* = hanley_rsp ]; then cp build/$*/bumps.csv build/$*/bumps.toml $(@D)/; fi

ECO_COMMON := $(call eco_stamped,flow/common.tcl flow/asap7.mk flow/eco/change.tcl flow/eco/spares.tcl $(LAYOUT_HOOK_FILES))

# Partition: spare cells only
$(ECO_PARTITION)/%: LEVEL := rsp_partition
$(ECO_PARTITION)/%: TOP := rsp_partition
$(ECO_PARTITION)/%: LEVEL_BUILD := $(ECO_PARTITION)
$(ECO_PARTITION)/%: FUNC_SDC := constraints/rsp_partition.func.sdc
$(ECO_PARTITION)/%: THREADS := 8

eco_partition: $(ECO_PARTITION)/final.gds

$(ECO_PARTITION)/eco_route.odb: $(ECO_PARTITION)/start.odb \
  $(call eco_stamped,flow/rsp_partition/settings.tcl constraints/rsp_partition.func.sdc) $(ECO_COMMON)
	$(call layout_stage,eco_route,flow/eco/change.tcl,ECO_CHANGES="flow/eco/spares.tcl")

$(ECO_PARTITION)/final.odb: $(ECO_PARTITION)/eco_route.odb $(call eco_stamped,flow/eco/finish.tcl)
	$(call layout_stage,final,flow/eco/finish.tcl)

$(ECO_PARTITION)/final.gds: $(ECO_PARTITION)/final.odb $(call eco_stamped,$(GDS_SCRIPT))
	$(write_gds)

# The partition's views written again from its ECO database, each corner in a session of its own,
# and compared with release 1.0's
ECO_PARTITION_VIEWS := $(ECO_PARTITION)/rsp_partition.lef $(ECO_PARTITION)/rsp_partition.lib $(ECO_PARTITION)/rsp_partition_fast.lib
eco_views: $(ECO_PARTITION_VIEWS)

$(ECO_PARTITION)/rsp_partition.lef: $(ECO_PARTITION)/final.odb $(call eco_stamped,flow/abstract.tcl)
	$(call layout_script,abstract,flow/abstract.tcl)

$(ECO_PARTITION)/rsp_partition.lib: export VIEW_CORNER := slow
$(ECO_PARTITION)/rsp_partition_fast.lib: export VIEW_CORNER := fast
$(ECO_PARTITION)/rsp_partition.lib $(ECO_PARTITION)/rsp_partition_fast.lib: $(ECO_PARTITION)/final.odb \
  $(call eco_stamped,flow/timing_view.tcl)
	$(call layout_script,timing_view_$(VIEW_CORNER),flow/timing_view.tcl,VIEW_LIB=$@)

eco_partition_compare: $(ECO_PARTITION)/reports/views_compare.txt

$(ECO_PARTITION)/reports/views_compare.txt: $(ECO_PARTITION_VIEWS) $(call eco_stamped,$(PARTITION_VIEWS) flow/eco/compare_views.py)
	python3 flow/eco/compare_views.py --before build/rsp_partition --after $(ECO_PARTITION) > $@.new \
	  || (cat $@.new; exit 1)
	mv $@.new $@
	cat $@

# Top: the interlock and spare cells, on the partition's ECO views and layout
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
$(ECO_TOP)/%: LEVEL := hanley_rsp
$(ECO_TOP)/%: TOP := hanley_rsp
$(ECO_TOP)/%: LEVEL_BUILD := $(ECO_TOP)
$(ECO_TOP)/%: SYNTH_DIR := $(ECO_TOP)/synth
$(ECO_TOP)/%: FUNC_SDC := constraints/hanley_rsp.func.sdc
$(ECO_TOP)/%: RTL_FILES := $(ECO_TOP_RTL)
$(ECO_TOP)/%: LIBS_SS += $(ECO_PARTITION)/rsp_partition.lib
$(ECO_TOP)/%: LIBS_FF += $(ECO_PARTITION)/rsp_partition_fast.lib
$(ECO_TOP)/%: MACRO_LEFS := $(filter-out $(QUEUE_LEF_KIT),$(MACRO_LEFS)) $(QUEUE_LEF) $(ECO_PARTITION)/rsp_partition.lef
$(ECO_TOP)/%: CELL_GDS += $(ECO_PARTITION)/final.gds
$(ECO_TOP)/%: THREADS := 8
$(ECO_TOP)/%: KEEP_MODULES := rsp_peer_region
$(ECO_TOP)/%: SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))

eco_top: $(ECO_TOP)/final.gds

# The patched RTL synthesized as the top's 1.0 flow does it: the reference of equivalence
$(ECO_TOP)/1_synth.v: $(ECO_SRC)/applied \
  $(call eco_stamped,$(SYNTH_SCRIPT) constraints/hanley_rsp.func.sdc flow/asap7.mk $(QUEUE_LEF) $(ECO_PARTITION)/rsp_partition.lib)
	$(synthesize)

$(ECO_TOP)/eco_route.odb: $(ECO_TOP)/start.odb \
  $(call eco_stamped,$(ECO_PARTITION_VIEWS) $(QUEUE_LEF) flow/hanley_rsp/settings.tcl flow/hanley_rsp/region.tcl constraints/hanley_rsp.func.sdc \
  flow/eco/interlock.tcl) $(ECO_COMMON)
	$(call layout_stage,eco_route,flow/eco/change.tcl,ECO_CHANGES="flow/eco/interlock.tcl flow/eco/spares.tcl")

$(ECO_TOP)/final.odb: $(ECO_TOP)/eco_route.odb $(call eco_stamped,flow/eco/finish.tcl)
	$(call layout_stage,final,flow/eco/finish.tcl)

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(call eco_stamped,$(ECO_PARTITION)/final.gds $(GDS_SCRIPT))
	$(write_gds)

# The top's own views, and the partition's typical view that the top's sign-off reads
ECO_TOP_VIEWS := $(ECO_TOP)/hanley_rsp.lef $(ECO_TOP)/hanley_rsp.lib $(ECO_TOP)/hanley_rsp_fast.lib
ECO_PARTITION_TYPICAL := $(ECO_TOP)/views/rsp_partition_typical.lib

.PHONY: eco_top_views eco_top_region_check eco_top_region_fault eco_targets eco_targets_faults

eco_top_views: $(ECO_TOP_VIEWS) $(ECO_PARTITION_TYPICAL)

$(ECO_TOP)/hanley_rsp.lef: $(ECO_TOP)/final.odb $(call eco_stamped,flow/abstract.tcl)
	$(call layout_script,abstract,flow/abstract.tcl)

$(ECO_TOP)/hanley_rsp.lib: export VIEW_CORNER := slow
$(ECO_TOP)/hanley_rsp_fast.lib: export VIEW_CORNER := fast
$(ECO_TOP)/hanley_rsp.lib $(ECO_TOP)/hanley_rsp_fast.lib: $(ECO_TOP)/final.odb $(call eco_stamped,flow/timing_view.tcl)
	$(call layout_script,timing_view_$(VIEW_CORNER),flow/timing_view.tcl,VIEW_LIB=$@)

$(ECO_PARTITION_TYPICAL): $(call eco_stamped,$(ECO_PARTITION)/final.odb $(ECO_PARTITION)/final.spef \
  flow/hanley_rsp/partition_view.tcl constraints/rsp_partition.func.sdc)
	$(call layout_script,partition_view,flow/hanley_rsp/partition_view.tcl,VIEW_LIB=$@ LIBS_TT="$(LIBS_TT)" PARTITION_BUILD=$(ECO_PARTITION))

# Supply of the peer region on the ECO layout, spares counted, and the check on its damaged copy
eco_top_region_check: $(ECO_TOP)/reports/region_check.txt

$(ECO_TOP)/reports/region_check.txt: $(ECO_TOP)/final.odb $(call eco_stamped,flow/hanley_rsp/region_check.tcl)
	$(call layout_script,region_check,flow/hanley_rsp/region_check.tcl)

# The 1.0 damage and the spares' own: an always-on spare moved into the box, a region spare on VDD
eco_top_region_fault: $(ECO_TOP)/final.odb FORCE
	! $(MAKE) --no-print-directory $(ECO_TOP)/reports/region_fault.txt > $(ECO_BUILD)/region_fault.log 2>&1
	grep -q "peer region supply" $(ECO_TOP)/logs/region_check_fault.log
	! $(MAKE) --no-print-directory $(ECO_TOP)/reports/region_spare_fault.txt > $(ECO_BUILD)/region_spare_fault.log 2>&1
	grep -q "peer region supply" $(ECO_TOP)/logs/region_check_spare_fault.log

$(ECO_TOP)/reports/region_fault.txt: $(ECO_TOP)/final.odb FORCE
	$(call layout_script,region_check_fault,flow/hanley_rsp/region_check.tcl,REGION_CASE=$(REGION_FAULT_CASE))

$(ECO_TOP)/reports/region_spare_fault.txt: $(ECO_TOP)/final.odb FORCE
	$(call layout_script,region_check_spare_fault,flow/hanley_rsp/region_check.tcl,REGION_CASE=tests/cases/hanley_rsp_region_spare_fault.tcl)

# The ECO's own targets at each level: no clock gate added, no start cell removed or moved, and every
# added cell the change's or a spare
ECO_ADDED_TOP := 'u_regs.chiplet_id_*' '*spare_*'
ECO_ADDED_PARTITION := '*spare_*'

eco_targets: $(ECO_BUILD)/eco_targets/rsp_partition.txt $(ECO_BUILD)/eco_targets/hanley_rsp.txt

$(ECO_BUILD)/eco_targets/rsp_partition.txt: $(ECO_PARTITION)/final.odb flow/eco/eco_check.py
	mkdir -p $(@D)
	python3 flow/eco/eco_check.py $(ECO_PARTITION)/start.def $(ECO_PARTITION)/final.def \
	  --added $(ECO_ADDED_PARTITION) > $@.new || (cat $@.new; exit 1)
	mv $@.new $@ && cat $@

$(ECO_BUILD)/eco_targets/hanley_rsp.txt: $(ECO_TOP)/final.odb flow/eco/eco_check.py
	mkdir -p $(@D)
	python3 flow/eco/eco_check.py $(ECO_TOP)/start.def $(ECO_TOP)/final.def \
	  --added $(ECO_ADDED_TOP) > $@.new || (cat $@.new; exit 1)
	mv $@.new $@ && cat $@

# Each ECO check on a damaged input: a clock gate in the top's final DEF, a changed arc in the
# partition's slow view
eco_targets_faults: $(ECO_TOP)/final.odb $(call eco_stamped,$(ECO_PARTITION_VIEWS))
	rm -rf $(ECO_BUILD)/faults && mkdir -p $(ECO_BUILD)/faults/views
	sed -f tests/cases/eco_targets_clock_gate_fault.sed $(ECO_TOP)/final.def > $(ECO_BUILD)/faults/final.def
	! python3 flow/eco/eco_check.py $(ECO_TOP)/start.def $(ECO_BUILD)/faults/final.def \
	  --added $(ECO_ADDED_TOP) > $(ECO_BUILD)/faults/clock_gate.txt
	grep -q '^miss: clock gates changed' $(ECO_BUILD)/faults/clock_gate.txt
	cp $(ECO_PARTITION_VIEWS) $(ECO_BUILD)/faults/views/
	sed -f tests/cases/eco_views_compare_fault.sed $(ECO_PARTITION)/rsp_partition.lib > $(ECO_BUILD)/faults/views/rsp_partition.lib
	! python3 flow/eco/compare_views.py --before build/rsp_partition --after $(ECO_BUILD)/faults/views \
	  > $(ECO_BUILD)/faults/views.txt
	grep -q '^differs: arc .* only in' $(ECO_BUILD)/faults/views.txt
	@echo "eco_targets_faults: failed as expected"; grep -h '^miss\|^differs' $(ECO_BUILD)/faults/*.txt | head -4

# Own equivalence of the ECO top's netlist with the patched RTL, the partitions compared at their pins
ECO_TOP_EQUIV := $(ECO_TOP)/equivalence/passed
$(ECO_TOP_EQUIV): CLOCK_PORTS := $(TOP_CLOCK_PORTS)
$(ECO_TOP_EQUIV): THREADS := 4
$(ECO_TOP_EQUIV): PARTITION_MODULE := rsp_partition
$(ECO_TOP_EQUIV): PARTITION_COUNT := 4
$(ECO_TOP_EQUIV): PARTITION_CHAINS := 16

.PHONY: eco_top_equivalence eco_partition_equivalence
eco_top_equivalence: $(ECO_TOP_EQUIV)

$(ECO_TOP_EQUIV): $(ECO_TOP)/final.odb $(ECO_TOP)/1_synth.v $(call eco_stamped,$(TOP_EQUIV_FILES) $(ECO_PARTITION)/rsp_partition.lib)
	$(check_top_equivalence)

# Own equivalence of the ECO partition's netlist with its unchanged RTL, on the 1.0 synthesis hints
ECO_PARTITION_EQUIV := $(ECO_PARTITION)/equivalence/passed
$(ECO_PARTITION_EQUIV): SYNTH_DIR := build/rsp_partition/synth
$(ECO_PARTITION_EQUIV): CLOCK_PORTS := clk_l2
$(ECO_PARTITION_EQUIV): THREADS := 4
eco_partition_equivalence: $(ECO_PARTITION_EQUIV)

$(ECO_PARTITION_EQUIV): $(ECO_PARTITION)/final.odb $(call eco_stamped,$(RTL_FILES) $(EQUIV_FILES))
	$(check_equivalence)

# The project's own scripts on the ECO layouts: targets, simulations and the hand-off read the ECO
# folders, the patched RTL and the ECO sign-off's reports
ECO_SIGNOFF := $(ECO_BUILD)/signoff
ECO_SIM_TOP_RTL := rtl/sram/fakeregfile_64x64.sv rtl/sram/fakeregfile_128x64.sv \
  $(addprefix $(ECO_SRC)/,$(call sim_design_files,designs/hanley_rsp.json))
ECO_OWN = TARGET_TOP=$(ECO_TOP) TARGET_PARTITION=$(ECO_PARTITION) TARGET_SIGNOFF=$(ECO_SIGNOFF) \
  TARGETS_BUILD=$(ECO_BUILD)/targets \
  SCAN_PART_NETLIST=$(ECO_PARTITION)/final.v SCAN_PART_CHAINS=$(ECO_PARTITION)/reports/scan_chains.txt \
  SCAN_TOP_NETLIST=$(ECO_TOP)/final.v SCAN_TOP_CHAINS=$(ECO_TOP)/reports/scan_chains.txt \
  SIM_OUT=$(ECO_BUILD)/sims SIM_TOP_RTL="$(ECO_SIM_TOP_RTL)" \
  HANDOFF_ROOT=$(ECO_BUILD) HANDOFF_SIGNOFF=$(ECO_SIGNOFF) HANDOFF_VIEWS=$(ECO_BUILD)/handoff_views \
  PARTITION_LIB=$(ECO_PARTITION)/rsp_partition.lib PARTITION_LIB_FAST=$(ECO_PARTITION)/rsp_partition_fast.lib \
  PARTITION_LIB_TYPICAL=$(ECO_PARTITION_TYPICAL) HANDOFF_EXTRA="$(ECO_HANDOFF_EXTRA)"
ECO_HANDOFF_EXTRA := $(ECO_BUILD)/release_1_0.checked:eco/release_1_0_check.txt \
  $(ECO_BUILD)/eco_targets/rsp_partition.txt:eco/rsp_partition_targets.txt \
  $(ECO_BUILD)/eco_targets/hanley_rsp.txt:eco/hanley_rsp_targets.txt \
  $(ECO_PARTITION)/reports/views_compare.txt:eco/rsp_partition_views_compare.txt \
  $(ECO_TOP)/reports/eco_change.txt:eco/hanley_rsp_change.txt \
  $(ECO_PARTITION)/reports/eco_change.txt:eco/rsp_partition_change.txt

.PHONY: eco_layouts eco_checks eco_own eco_handoff

# Both ECO rounds with their views, the partition first, and every check of the project's own on them
eco_layouts:
	$(MAKE) eco_partition eco_views
	$(MAKE) eco_top eco_top_views

eco_checks: eco_partition_compare eco_top_region_check eco_top_region_fault eco_targets eco_targets_faults \
  eco_partition_equivalence eco_top_equivalence

eco_own:
	$(MAKE) $(ECO_OWN) targets scan_sim xsim_reset xsim_region

eco_handoff:
	$(MAKE) $(ECO_OWN) handoff

# Pictures of both ECO layouts with the spare cells marked (always-on green, region yellow, the
# interlock's cells magenta), drawn by the open viewer
.PHONY: eco_pictures
eco_pictures: $(ECO_PARTITION)/reports/spares.png $(ECO_TOP)/reports/spares.png

$(ECO_BUILD)/%/reports/spares.png: $(ECO_BUILD)/%/final.odb flow/eco/picture.tcl flow/eco/picture_view.tcl
	PICTURE_DEF=$(ECO_BUILD)/$*/final.def PICTURE_PNG=$@ PICTURE_ROWS=$(if $(filter hanley_rsp,$*),700.0,400.0) \
	  MACRO_LEFS="$(MACRO_LEFS) $(QUEUE_LEF) $(ECO_PARTITION)/rsp_partition.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit flow/eco/picture.tcl \
	  > $(ECO_BUILD)/$*/logs/spares_picture.log 2>&1 || (tail -20 $(ECO_BUILD)/$*/logs/spares_picture.log; exit 1)
	magick $@ -colors 32 PNG8:$(@:.png=_small.png)
