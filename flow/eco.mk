# The 1.12 GHz grade after release 1.0. The RTL and testbench stay as released, and every change to them
# is a patch that is applied to a copy under build/eco/src. Release 1.1 added the partition's spare
# cells as an ECO on its routed 1.0 database, and that partition stays. The top is built again from the
# patched RTL with spare cells (GRADE=1120, build/hanley_rsp_1120). The 1.1 top ECO on the 1.0 top
# (flow/eco/interlock.tcl, signoff/hanley_rsp_eco.toml) is no longer built.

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

.PHONY: eco_release_check eco_partition eco_views eco_partition_compare

eco_release_check: $(ECO_BUILD)/release_1_0.checked

# ECO targets name no 1.0 target as a prerequisite, since a prerequisite would take their settings:
# they read the 1.0 files through this check and through content stamps, and make signoff builds
# release 1.0 first.
$(ECO_BUILD)/release_1_0.checked: FORCE
	mkdir -p $(@D)
	sha256sum --check --strict $(RELEASE_CHECKSUMS) > $@.new || (cat $@.new; rm $@.new; exit 1)
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Start database: a copy of the 1.0 final database, with the chain report of its flow
ECO_PARTITION := $(ECO_BUILD)/rsp_partition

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

# The 1.12 GHz top, built from the patched RTL on the 1.1 partition's views and layout
PATCHED_TOP := build/hanley_rsp_1120
PATCHED_PARTITION_TYPICAL := $(PATCHED_TOP)/views/rsp_partition_typical.lib

.PHONY: patched_top patched_top_checks eco_targets eco_targets_faults

patched_top:
	$(MAKE) GRADE=1120 top_gds top_views top_region_check top_partition_view

# Its route reports, equivalence with the patched RTL and region supply, each check also on a damaged
# input. Each fault log is removed first, so that a run that stops early can't leave the previous
# message behind.
patched_top_checks:
	tclsh flow/check_route.tcl hanley_rsp $(PATCHED_TOP)/reports
	$(MAKE) GRADE=1120 top_equivalence
	! $(MAKE) GRADE=1120 top_equivalence_fault > $(ECO_BUILD)/top_equivalence_fault.log 2>&1
	grep -q "NOT-EQUIVALENT" $(PATCHED_TOP)/equivalence_fault/run.log
	$(MAKE) GRADE=1120 top_region_check
	rm -f $(PATCHED_TOP)/logs/region_check_fault.log
	! $(MAKE) GRADE=1120 top_region_fault > $(ECO_BUILD)/region_fault.log 2>&1
	grep -q "peer region supply" $(PATCHED_TOP)/logs/region_check_fault.log
	rm -f $(PATCHED_TOP)/logs/region_check_fault.log
	! $(MAKE) GRADE=1120 top_region_fault REGION_FAULT_CASE=tests/cases/hanley_rsp_region_spare_fault.tcl \
	  > $(ECO_BUILD)/region_spare_fault.log 2>&1
	grep -q "peer region supply" $(PATCHED_TOP)/logs/region_check_fault.log

# The partition ECO's own targets: no clock gate added, no start cell removed or moved, and every added
# cell a spare
ECO_ADDED_PARTITION := '*spare_*'

eco_targets: $(ECO_BUILD)/eco_targets/rsp_partition.txt

$(ECO_BUILD)/eco_targets/rsp_partition.txt: $(ECO_PARTITION)/final.odb flow/eco/eco_check.py
	mkdir -p $(@D)
	python3 flow/eco/eco_check.py $(ECO_PARTITION)/start.def $(ECO_PARTITION)/final.def \
	  --added $(ECO_ADDED_PARTITION) > $@.new || (cat $@.new; exit 1)
	mv $@.new $@ && cat $@

# Each ECO check on a damaged input: a clock gate in the partition's final DEF, a changed arc in its
# slow view
eco_targets_faults: $(ECO_PARTITION)/final.odb $(call eco_stamped,$(ECO_PARTITION_VIEWS))
	rm -rf $(ECO_BUILD)/faults && mkdir -p $(ECO_BUILD)/faults/views
	sed -f tests/cases/eco_targets_clock_gate_fault.sed $(ECO_PARTITION)/final.def > $(ECO_BUILD)/faults/final.def
	! python3 flow/eco/eco_check.py $(ECO_PARTITION)/start.def $(ECO_BUILD)/faults/final.def \
	  --added $(ECO_ADDED_PARTITION) > $(ECO_BUILD)/faults/clock_gate.txt
	grep -q '^miss: clock gates changed' $(ECO_BUILD)/faults/clock_gate.txt
	cp $(ECO_PARTITION_VIEWS) $(ECO_BUILD)/faults/views/
	sed -f tests/cases/eco_views_compare_fault.sed $(ECO_PARTITION)/rsp_partition.lib > $(ECO_BUILD)/faults/views/rsp_partition.lib
	! python3 flow/eco/compare_views.py --before build/rsp_partition --after $(ECO_BUILD)/faults/views \
	  > $(ECO_BUILD)/faults/views.txt
	grep -q '^differs: arc .* only in' $(ECO_BUILD)/faults/views.txt
	@echo "eco_targets_faults: failed as expected"; grep -h '^miss\|^differs' $(ECO_BUILD)/faults/*.txt | head -4

.PHONY: eco_partition_equivalence

# Own equivalence of the ECO partition's netlist with its unchanged RTL, on the 1.0 synthesis hints
ECO_PARTITION_EQUIV := $(ECO_PARTITION)/equivalence/passed
$(ECO_PARTITION_EQUIV): SYNTH_DIR := build/rsp_partition/synth
$(ECO_PARTITION_EQUIV): CLOCK_PORTS := clk_l2
$(ECO_PARTITION_EQUIV): THREADS := 4
eco_partition_equivalence: $(ECO_PARTITION_EQUIV)

$(ECO_PARTITION_EQUIV): $(ECO_PARTITION)/final.odb $(call eco_stamped,$(RTL_FILES) $(EQUIV_FILES))
	$(check_equivalence)

# The project's own scripts on the 1.12 GHz layouts: targets, simulations and the hand-off read the
# partition's ECO folder, the patched top's, the patched RTL and the sign-off's reports under build/eco
ECO_SIGNOFF := $(ECO_BUILD)/signoff
ECO_SIM_TOP_RTL := rtl/sram/fakeregfile_64x64.sv rtl/sram/fakeregfile_128x64.sv \
  $(addprefix $(ECO_SRC)/,$(call sim_design_files,designs/hanley_rsp.json))
ECO_OWN = TARGET_TOP=$(PATCHED_TOP) TARGET_PARTITION=$(ECO_PARTITION) TARGET_SIGNOFF=$(ECO_SIGNOFF) \
  TARGETS_BUILD=$(ECO_BUILD)/targets \
  SCAN_PART_NETLIST=$(ECO_PARTITION)/final.v SCAN_PART_CHAINS=$(ECO_PARTITION)/reports/scan_chains.txt \
  SCAN_TOP_NETLIST=$(PATCHED_TOP)/final.v SCAN_TOP_CHAINS=$(PATCHED_TOP)/reports/scan_chains.txt \
  SIM_OUT=$(ECO_BUILD)/sims SIM_TOP_RTL="$(ECO_SIM_TOP_RTL)" \
  HANDOFF_ROOT=$(ECO_BUILD) HANDOFF_BUILD_hanley_rsp=$(PATCHED_TOP) HANDOFF_BUMPS=$(PATCHED_TOP)/bumps.csv \
  HANDOFF_SIGNOFF=$(ECO_SIGNOFF) HANDOFF_VIEWS=$(ECO_BUILD)/handoff_views \
  PARTITION_LIB=$(ECO_PARTITION)/rsp_partition.lib PARTITION_LIB_FAST=$(ECO_PARTITION)/rsp_partition_fast.lib \
  PARTITION_LIB_TYPICAL=$(PATCHED_PARTITION_TYPICAL) HANDOFF_EXTRA="$(ECO_HANDOFF_EXTRA)"
ECO_HANDOFF_EXTRA := $(ECO_BUILD)/release_1_0.checked:eco/release_1_0_check.txt \
  $(ECO_BUILD)/eco_targets/rsp_partition.txt:eco/rsp_partition_targets.txt \
  $(ECO_PARTITION)/reports/views_compare.txt:eco/rsp_partition_views_compare.txt \
  $(ECO_PARTITION)/reports/eco_change.txt:eco/rsp_partition_change.txt

.PHONY: eco_layouts eco_checks eco_own eco_handoff

# The partition's ECO with its views, then the patched top on them, and every check of the project's
# own on both
eco_layouts:
	$(MAKE) eco_partition eco_views
	$(MAKE) eco_src
	$(MAKE) patched_top

eco_checks: eco_partition_compare eco_targets eco_targets_faults eco_partition_equivalence patched_top_checks

eco_own:
	$(MAKE) $(ECO_OWN) targets scan_sim xsim_reset xsim_region

eco_handoff:
	$(MAKE) $(ECO_OWN) handoff

# Picture of the partition's ECO layout with the spare cells marked, drawn by the open viewer
.PHONY: eco_pictures
eco_pictures: $(ECO_PARTITION)/reports/spares.png

$(ECO_BUILD)/%/reports/spares.png: $(ECO_BUILD)/%/final.odb flow/eco/picture.tcl flow/eco/picture_view.tcl
	PICTURE_DEF=$(ECO_BUILD)/$*/final.def PICTURE_PNG=$@ PICTURE_ROWS=$(if $(filter hanley_rsp,$*),700.0,400.0) \
	  MACRO_LEFS="$(MACRO_LEFS) $(QUEUE_LEF) $(ECO_PARTITION)/rsp_partition.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit flow/eco/picture.tcl \
	  > $(ECO_BUILD)/$*/logs/spares_picture.log 2>&1 || (tail -20 $(ECO_BUILD)/$*/logs/spares_picture.log; exit 1)
	magick $@ -colors 32 PNG8:$(@:.png=_small.png)
