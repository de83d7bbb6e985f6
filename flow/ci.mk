# Continuous integration: the sign-off's quick checks, the flow at full size and the project's own checks

CI_OUT := build/ci

.PHONY: ci ci-function ci-top-function ci-partition ci-top ci-eco ci-early ci-sims ci-targets ci-handoff ci-mutants \
  ci-grade model

ci: ci-function ci-partition ci-top-function ci-top ci-eco ci-early ci-sims ci-targets ci-handoff ci-mutants ci-grade

# Lock, design description and the testbench on the RTL, each level in a folder of its own. The top
# runs the patched RTL and testbench. Its configuration reads the bump sites that the patched top's
# power grid stage writes, so it waits for that layout.
ci-function:
	mkdir -p $(CI_OUT)
	signoff run signoff/rsp_partition.toml --only lock,design,bench --out $(CI_OUT)/rsp_partition-function

ci-top-function: ci-eco
	signoff run signoff/hanley_rsp_1120.toml --only lock,design,bench --out $(CI_OUT)/hanley_rsp-function

# The partition through detailed routing, its floorplan check and the equivalence of its final netlist
ci-partition:
	mkdir -p $(CI_OUT)
	$(MAKE) LEVEL=rsp_partition all check equivalence
	tclsh flow/check_route.tcl rsp_partition
	! $(MAKE) LEVEL=rsp_partition check CHECK_CASE=tests/cases/rsp_partition_floorplan_faults.tcl > $(CI_OUT)/floorplan_fault.log 2>&1
	! $(MAKE) LEVEL=rsp_partition check CHECK_CASE=tests/cases/rsp_partition_spare_scan_faults.tcl > $(CI_OUT)/spare_scan_fault.log 2>&1
	grep -q "MISS spare flop spare_9999_0 is on chain" $(CI_OUT)/spare_scan_fault.log
	grep -q "MISS 1 flops have no scan input" $(CI_OUT)/spare_scan_fault.log
	! tclsh flow/check_route.tcl rsp_partition tests/cases/route_reports_bad > $(CI_OUT)/route_fault.log 2>&1

# The top on the partition's views through detailed routing, fill, GDS and its own views, its region
# supply, route and equivalence checks, each check also on a damaged input
ci-top: ci-partition
	$(MAKE) top_gds top_views top_region_check top_partition_view
	tclsh flow/check_route.tcl hanley_rsp
	! $(MAKE) top_region_fault > $(CI_OUT)/region_fault.log 2>&1
	grep -q "peer region supply" build/hanley_rsp/logs/region_check_fault.log
	$(MAKE) top_equivalence
	! $(MAKE) top_equivalence_fault > $(CI_OUT)/top_equivalence_fault.log 2>&1
	grep -q "NOT-EQUIVALENT" build/hanley_rsp/equivalence_fault/run.log

# The 1.12 GHz grade: the rebuilt 1.0 layouts against their checksums, the partition's ECO and the top
# built from the patched RTL, their route reports, the own checks with their faults and the
# equivalence of both netlists
ci-eco: ci-partition ci-top
	$(MAKE) eco_release_check
	$(MAKE) eco_layouts
	tclsh flow/check_route.tcl rsp_partition $(ECO_PARTITION)/reports
	$(MAKE) eco_checks

# Constraints and taps of each placed level in every mode and corner
ci-early: ci-partition ci-top ci-eco
	signoff run signoff/rsp_partition.toml --early build/rsp_partition/7_detail_place.def --out $(CI_OUT)/rsp_partition-early
	signoff run signoff/hanley_rsp.toml --early build/hanley_rsp/7_detail_place.def --out $(CI_OUT)/hanley_rsp-early
	signoff run signoff/hanley_rsp_1120.toml --early $(PATCHED_TOP)/7_detail_place.def --out $(CI_OUT)/hanley_rsp_1120-early

# Scan shift through every chain of both 1.12 GHz levels, the four-state reset and region runs on the
# patched RTL, and each of them on its bad input
ci-sims: ci-eco
	$(MAKE) $(ECO_OWN) scan_sim xsim_reset xsim_region sims-faults

# The targets that the sign-off does not measure, on the 1.12 GHz layouts, flat timing among them, and each
# script on its bad input. The IR sum needs both levels' whole sign-off runs and is left to make signoff.
ci-targets: ci-eco
	$(MAKE) $(ECO_OWN) targets-slvt targets-cells targets-floorplan targets-clock-skew targets-clock-slew \
	  targets-flat-timing
	$(MAKE) $(ECO_OWN) targets-faults

# Plain constraints of every mode and corner of the 1.12 GHz layouts read back against the source ones, and the scan chain
# descriptions against the scan shift simulation's chains, each check also on damaged copies. The
# sign-off's reports that make handoff collects are left to make signoff.
ci-handoff: ci-eco
	$(MAKE) $(ECO_OWN) handoff_views
	$(MAKE) $(ECO_OWN) handoff_constraints_fault > $(CI_OUT)/handoff_constraints_fault.log 2>&1 \
	  || (tail -20 $(CI_OUT)/handoff_constraints_fault.log; exit 1)
	$(MAKE) $(ECO_OWN) handoff_scan_fault > $(CI_OUT)/handoff_scan_fault.log 2>&1 \
	  || (tail -20 $(CI_OUT)/handoff_scan_fault.log; exit 1)
	grep -h 'failed as expected' $(CI_OUT)/handoff_constraints_fault.log $(CI_OUT)/handoff_scan_fault.log

# Coverage and mutants of the testbench at both levels, on the RTL, the top's patched. They need no
# layout, and the top's configuration only the bump sites of its grid.
ci-mutants: ci-top-function
	signoff run signoff/rsp_partition.toml --only coverage,mutants --out $(CI_OUT)/rsp_partition-mutants
	signoff run signoff/hanley_rsp_1120.toml --only coverage,mutants --out $(CI_OUT)/hanley_rsp-mutants

# Release 1.2, the 1.25 GHz grade: both levels through routing with their own checks, the early checks
# of each placed level, the targets that need no sign-off with each script's faults, the scan shift
# on the grade's netlists with the simulations' faults, and the hand-off's constraint and chain checks.
# The targets' faults read the 1.12 GHz layouts that ci-eco builds. The four-state runs are left to
# ci-sims, since they read the same patched RTL.
ci-grade: ci-eco
	$(MAKE) grade_layouts
	$(MAKE) grade_checks
	signoff run signoff/rsp_partition_1250.toml --early $(GRADE_PARTITION)/7_detail_place.def --out $(CI_OUT)/rsp_partition_1250-early
	signoff run signoff/hanley_rsp_1250.toml --early $(GRADE_TOP)/7_detail_place.def --out $(CI_OUT)/hanley_rsp_1250-early
	$(MAKE) $(GRADE_OWN) $(filter-out targets-ir,$(TARGET_CHECKS))
	$(MAKE) grade_targets_faults
	$(MAKE) $(GRADE_SIMS) scan_sim sims-faults
	$(MAKE) grade_handoff_checks

# The protocol models, outside CI
model:
	$(MAKE) -C model
