# Release 1.2, the 1.25 GHz grade: layouts, checks, own scripts, hand-off and sign-off

GRADE_BUILD := build/grade
GRADE_CHECKS := $(GRADE_BUILD)/checks

.PHONY: grade_layouts grade_checks grade_equivalence grade_region_checks grade_route_checks grade_floorplan_checks \
  grade_own grade_handoff grade_handoff_checks signoff_1250

# Both levels on the patched RTL, the partition first, since the top reads its views
grade_layouts:
	$(MAKE) eco_src
	$(MAKE) GRADE=1250 LEVEL=rsp_partition all
	$(MAKE) GRADE=1250 top_gds top_views top_region_check top_partition_view

# Own checks of both levels, each also on damaged input
grade_checks: grade_equivalence grade_region_checks grade_route_checks grade_floorplan_checks

$(GRADE_CHECKS):
	mkdir -p $@

# Equivalence with the patched RTL, the top's also on a damaged netlist
grade_equivalence: | $(GRADE_CHECKS)
	$(MAKE) GRADE=1250 LEVEL=rsp_partition equivalence
	$(MAKE) GRADE=1250 top_equivalence
	! $(MAKE) GRADE=1250 top_equivalence_fault > $(GRADE_CHECKS)/top_equivalence_fault.log 2>&1
	grep -q "NOT-EQUIVALENT" $(GRADE_TOP)/equivalence_fault/run.log

# Region supply, then the 1.0 supply fault and the spares' own. Each fault log is removed first, so
# that a run that stops early can't leave the previous message behind.
grade_region_checks: | $(GRADE_CHECKS)
	$(MAKE) GRADE=1250 top_region_check
	rm -f $(GRADE_TOP)/logs/region_check_fault.log
	! $(MAKE) GRADE=1250 top_region_fault > $(GRADE_CHECKS)/region_fault.log 2>&1
	grep -q "peer region supply" $(GRADE_TOP)/logs/region_check_fault.log
	rm -f $(GRADE_TOP)/logs/region_check_fault.log
	! $(MAKE) GRADE=1250 top_region_fault REGION_FAULT_CASE=tests/cases/hanley_rsp_region_spare_fault.tcl \
	  > $(GRADE_CHECKS)/region_spare_fault.log 2>&1
	grep -q "peer region supply" $(GRADE_TOP)/logs/region_check_fault.log

# Route reports, with the grade's own rows of signoff/pending
grade_route_checks: | $(GRADE_CHECKS)
	tclsh flow/check_route.tcl rsp_partition_1250 $(GRADE_PARTITION)/reports
	tclsh flow/check_route.tcl hanley_rsp_1250 $(GRADE_TOP)/reports
	! tclsh flow/check_route.tcl rsp_partition_1250 tests/cases/route_reports_bad > $(GRADE_CHECKS)/route_fault.log 2>&1
	grep -q "^FAIL rsp_partition_1250: slow_setup_wns_ps" $(GRADE_CHECKS)/route_fault.log
	grep -q "^FAIL rsp_partition_1250: router_violations" $(GRADE_CHECKS)/route_fault.log

# Floorplan and scan of the placed partition
grade_floorplan_checks: | $(GRADE_CHECKS)
	$(MAKE) GRADE=1250 LEVEL=rsp_partition check
	! $(MAKE) GRADE=1250 LEVEL=rsp_partition check CHECK_CASE=tests/cases/rsp_partition_floorplan_faults.tcl \
	  > $(GRADE_CHECKS)/floorplan_fault.log 2>&1
	grep -q "MISS register file of slice 3 is R0" $(GRADE_CHECKS)/floorplan_fault.log
	grep -q "MISS slc_dirty_valid\[0\] lies on the west edge" $(GRADE_CHECKS)/floorplan_fault.log
	grep -q "MISS chain 5 leaves at" $(GRADE_CHECKS)/floorplan_fault.log
	! $(MAKE) GRADE=1250 LEVEL=rsp_partition check CHECK_CASE=tests/cases/rsp_partition_spare_scan_faults.tcl \
	  > $(GRADE_CHECKS)/spare_scan_fault.log 2>&1
	grep -q "MISS spare flop spare_9999_0 is on chain" $(GRADE_CHECKS)/spare_scan_fault.log
	grep -q "MISS 1 flops have no scan input" $(GRADE_CHECKS)/spare_scan_fault.log

# Scan shift on the grade's netlists and chains. The four-state runs read the patched RTL, which both
# grades share, with the L2 clock at 800 ps.
GRADE_SCAN = SCAN_PART_NETLIST=$(GRADE_PARTITION)/final.v SCAN_PART_CHAINS=$(GRADE_PARTITION)/reports/scan_chains.txt \
  SCAN_TOP_NETLIST=$(GRADE_TOP)/final.v SCAN_TOP_CHAINS=$(GRADE_TOP)/reports/scan_chains.txt
GRADE_SIMS = $(GRADE_SCAN) SIM_OUT=$(GRADE_BUILD)/sims SIM_L2_PERIOD="-G L2_PERIOD_PS=800" \
  SIM_PART_RTL="rtl/sram/fakeregfile_64x64.sv $(call sim_design_files,designs/rsp_partition_1250.json)" \
  SIM_TOP_RTL="rtl/sram/fakeregfile_64x64.sv rtl/sram/fakeregfile_128x64.sv $(call sim_design_files,designs/hanley_rsp_1250.json)"

grade_own:
	$(MAKE) grade_targets
	$(MAKE) $(GRADE_SIMS) scan_sim xsim_reset xsim_region

# Hand-off. The levels keep their names in it, and the constraints of each mode are the grade's, copied
# under the level's name. A mode without a file of the grade's own takes the one that both grades share
# (the partition's shift).
GRADE_SOURCES := $(GRADE_BUILD)/constraints
grade_source = $(or $(filter constraints/$(subst .,_1250.,$(1)).sdc,$(GRADE_SDCS)),$(filter constraints/$(1).sdc,$(GRADE_SDCS)))

$(GRADE_SOURCES)/copied: $(GRADE_SDCS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(foreach case,$(handoff_cases),cp $(or $(call grade_source,$(case)),$(error no constraints of the grade for $(case))) \
	  $(@D)/$(case).sdc && ) touch $@

# The partition's views are the grade's through GRADE=1250
GRADE_HANDOFF = GRADE=1250 $(GRADE_SCAN) TARGETS_BUILD=$(GRADE_TARGETS_BUILD) HANDOFF=$(GRADE_BUILD)/handoff \
  HANDOFF_VIEWS=$(GRADE_BUILD)/handoff_views HANDOFF_SUFFIX=_1250 HANDOFF_SIGNOFF=$(GRADE_SIGNOFF) \
  HANDOFF_BUMPS=$(GRADE_TOP)/bumps.csv HANDOFF_SOURCES=$(GRADE_SOURCES) SCAN_SPARE_PARTITION=$(GRADE_PARTITION) \
  HANDOFF_SOURCE_NAMES="$(foreach case,$(handoff_cases),$(case)=$(call grade_source,$(case)))"

grade_handoff: $(GRADE_SOURCES)/copied
	$(MAKE) $(GRADE_HANDOFF) handoff

# Constraints and chain descriptions alone, each check also on damaged copies
grade_handoff_checks: $(GRADE_SOURCES)/copied | $(GRADE_CHECKS)
	$(MAKE) $(GRADE_HANDOFF) handoff_constraints_check handoff_scan_check
	$(MAKE) $(GRADE_HANDOFF) handoff_constraints_fault > $(GRADE_CHECKS)/handoff_constraints_fault.log 2>&1 \
	  || (tail -20 $(GRADE_CHECKS)/handoff_constraints_fault.log; exit 1)
	$(MAKE) $(GRADE_HANDOFF) handoff_scan_fault > $(GRADE_CHECKS)/handoff_scan_fault.log 2>&1 \
	  || (tail -20 $(GRADE_CHECKS)/handoff_scan_fault.log; exit 1)
	grep -h 'failed as expected' $(GRADE_CHECKS)/handoff_constraints_fault.log $(GRADE_CHECKS)/handoff_scan_fault.log

# Sign-off of the grade from a clean checkout: both levels to GDS and views with their own checks, the
# sign-off of each level in turn, then the own scripts and the hand-off. SIGNOFF_FLAGS passes options to
# both runs, for example --release.
signoff_1250:
	$(MAKE) grade_layouts
	$(MAKE) grade_checks
	signoff run signoff/rsp_partition_1250.toml --out build/signoff/rsp_partition_1250 $(SIGNOFF_FLAGS)
	signoff run signoff/hanley_rsp_1250.toml --out build/signoff/hanley_rsp_1250 $(SIGNOFF_FLAGS)
	$(MAKE) grade_own
	$(MAKE) grade_handoff
