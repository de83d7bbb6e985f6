# Own targets of the 1.25 GHz grade, run by flow/targets.mk on the grade's files

GRADE_TARGETS_BUILD ?= build/grade/targets
GRADE_TOP ?= build/hanley_rsp_1250
GRADE_PARTITION ?= build/rsp_partition_1250
GRADE_SIGNOFF ?= build/signoff

# Constraints and bars. The partition's shift constraints are the same in both grades. The skew
# budget between levels is 5% of the 800 ps period, and the port bar follows the period that each
# flat session reads from its constraints.
GRADE_SDCS := constraints/hanley_rsp_1250.func.sdc constraints/hanley_rsp_1250.peer_off.sdc \
  constraints/hanley_rsp_1250.shift.sdc constraints/rsp_partition_1250.func.sdc constraints/rsp_partition.shift.sdc
GRADE_LEVEL_SKEW_PS := 40

GRADE_BARS = FLAT_SDC_PREFIX=constraints/hanley_rsp_1250 TARGET_TOP_LEVEL=hanley_rsp_1250 \
  TARGET_SDCS="$(GRADE_SDCS)" LEVEL_SKEW_PS=$(GRADE_LEVEL_SKEW_PS) TARGET_MISSES=flow/grade/misses
GRADE_OWN = $(GRADE_BARS) TARGET_TOP=$(GRADE_TOP) TARGET_PARTITION=$(GRADE_PARTITION) \
  TARGET_SIGNOFF_PARTITION=$(GRADE_SIGNOFF)/rsp_partition_1250 TARGET_SIGNOFF_TOP=$(GRADE_SIGNOFF)/hanley_rsp_1250 \
  TARGETS_BUILD=$(GRADE_TARGETS_BUILD)

.PHONY: grade_targets grade_targets_faults grade-targets-cases

grade_targets:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(GRADE_OWN) targets

# Faults of the grade. Every script runs on the 1.12 GHz grade's layouts with the grade's constraints and
# bars: the damaged inputs of targets-faults, then the grade's own cases. Flat timing of the 1.12 GHz
# layouts must miss setup at 800 ps.
include tests/cases/grade_flat_timing_1120/inputs.mk

GRADE_FAULTS_OWN = $(GRADE_BARS) TARGET_TOP=$(GRADE_FAULT_TOP) TARGET_PARTITION=$(GRADE_FAULT_PARTITION) \
  TARGETS_BUILD=$(GRADE_TARGETS_BUILD)/grade_1120

grade_targets_faults:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(GRADE_FAULTS_OWN) targets-faults grade-targets-cases

grade-targets-cases: $(FLAT)/finished
	$(call expect_miss,grade_flat_timing,python3 flow/targets/flat_timing.py --root $(FLAT) --modes $(FLAT_MODES) \
	  --corners $(FLAT_CORNERS),FAIL func/slow setup_wns_ps -)
	$(call expect_miss,grade_clock_skew,python3 flow/targets/clock_skew.py $(addprefix tests/cases/grade_clock_skew/,func_fast peer_off_fast) \
	  --port-pct $(CLOCK_PORT_PCT) --port-ps $(CLOCK_PORT_PS) --level-skew-ps $(LEVEL_SKEW_PS),FAIL func/fast .*from the mean of u_part1; peer_off/fast port register)
	$(call expect_miss,grade_clock_slew,python3 flow/targets/clock_slew.py --sdc tests/cases/grade_clock_slew/hanley_rsp_1250.func.sdc \
	  --root $(FLAT) --corners $(FLAT_CORNERS) --top-level $(TARGET_TOP_LEVEL),FAIL hanley_rsp_1250 func/slow)
	@! grep -q '^hanley_rsp_1250 .* at u_part' $(FAULTS)/grade_clock_slew.txt \
	  || (echo "grade_clock_slew: the top's limit was applied to partition pins"; exit 1)
