# Targets that the sign-off does not measure, on the final files of both levels

TARGETS_BUILD := build/targets
# Other folders may be given, for example a copy of a layout that is about to be rebuilt
TARGET_TOP ?= build/hanley_rsp
TARGET_PARTITION ?= build/rsp_partition
TARGET_SIGNOFF ?= build/signoff
TARGET_SIGNOFF_PARTITION ?= $(TARGET_SIGNOFF)/rsp_partition
TARGET_SIGNOFF_TOP ?= $(TARGET_SIGNOFF)/hanley_rsp
TARGET_SDCS ?= $(filter-out %_1250.func.sdc %_1250.peer_off.sdc %_1250.shift.sdc %.synth.sdc,$(wildcard constraints/*.sdc))
FLAT_MODES := func peer_off shift
# Flat timing reads PREFIX.MODE.sdc, and clock slew knows the top's constraint files by this level name
FLAT_SDC_PREFIX ?= constraints/hanley_rsp
TARGET_TOP_LEVEL ?= hanley_rsp
FLAT_CORNERS := slow fast

# Bars
PARTITION_COPIES := 4
SLVT_LIMIT_PCT := 35
CELL_ESTIMATE := 310000
CELL_CORRECTED := 330000
CELL_TOLERANCE_PCT := 15
UTILIZATION_PCT := 62
UTILIZATION_TOLERANCE_PCT := 0.5
CHANNEL_MAX_UM := 12
CLOCK_PORT_PCT := 5
CLOCK_PORT_PS := 30
LEVEL_SKEW_PS := 45
IR_LIMIT_PCT := 3
IR_POWER_SCALE := 1.25

TARGET_CHECKS := targets-slvt targets-cells targets-floorplan targets-clock-skew targets-ir targets-clock-slew \
  targets-flat-timing

.PHONY: targets targets-faults $(TARGET_CHECKS)

# Every target is measured, and the run fails at the end if any was missed
targets:
	@failed=""; for check in $(TARGET_CHECKS); do \
	  echo "== $$check"; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "missed:$$failed"; exit 1; fi

# A script's figures are kept in the build folder and printed. Its exit status is the target's, unless
# flow/targets/misses lists the target: then only the listed miss may occur, and it must.
TARGET_MISSES := flow/targets/misses

define judge
	@mkdir -p $(TARGETS_BUILD)
	@$(2) > $(TARGETS_BUILD)/$(1).txt 2>&1; status=$$?; cat $(TARGETS_BUILD)/$(1).txt; \
	  python3 flow/targets/judge.py $(1) $(TARGETS_BUILD)/$(1).txt $$status $(TARGET_MISSES)
endef

# Names, sizes and dates of the files that the targets read. The stamp is rewritten only when they
# change, so a new layout, or other folders named on the command line, measure everything again.
TARGET_FILES = $(foreach level,$(TARGET_TOP) $(TARGET_PARTITION),$(addprefix $(level)/,final.odb final.v final.spef final.def)) \
  $(TARGET_SDCS)
TARGET_STAMP := $(TARGETS_BUILD)/inputs.txt

$(TARGET_STAMP): FORCE
	@mkdir -p $(@D)
	@ls -lL --time-style=full-iso $(TARGET_FILES) > $@.new || (rm -f $@.new; exit 1)
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Census of each level's final database: cells by kind and threshold, areas and partition boxes
define census
	mkdir -p $(dir $(3))
	LEVEL=$(2) LEVEL_BUILD=$(dir $(3)) CENSUS_ODB=$(1)/final.odb CENSUS_OUT=$(3) CENSUS_CASE=$(4) THREADS=1 \
	  $(PNR_TOOL) -no_init -no_splash -threads 1 -log $(3:.txt=.log) -exit flow/targets/census.tcl \
	  > /dev/null 2>&1 || (tail -20 $(3:.txt=.log); exit 1)
endef

$(TARGETS_BUILD)/census/hanley_rsp.txt: $(TARGET_STAMP) flow/targets/census.tcl flow/common.tcl
	$(call census,$(TARGET_TOP),hanley_rsp,$@)

$(TARGETS_BUILD)/census/rsp_partition.txt: $(TARGET_STAMP) flow/targets/census.tcl flow/common.tcl
	$(call census,$(TARGET_PARTITION),rsp_partition,$@)

CENSUS := $(TARGETS_BUILD)/census/rsp_partition.txt $(TARGETS_BUILD)/census/hanley_rsp.txt

# Flat timing sessions, one per mode and corner with one corner loaded, two at a time with two threads each.
# The session's name (MODE_CORNER) is the shell's first argument.
FLAT := $(TARGETS_BUILD)/flat
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

define flat_session
	mode=$${1%_*}; corner=$${1##*_}; \
	LEVEL=hanley_rsp LEVEL_BUILD=$(1) THREADS=2 FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(1)/$$1 \
	  FLAT_SDC=$(FLAT_SDC_PREFIX).$$mode.sdc FLAT_CASE=$(2) \
	  TOP_NETLIST=$(TARGET_TOP)/final.v TOP_SPEF=$(TARGET_TOP)/final.spef \
	  PARTITION_NETLIST=$(TARGET_PARTITION)/final.v PARTITION_SPEF=$(TARGET_PARTITION)/final.spef \
	  $(PNR_TOOL) -no_init -no_splash -threads 2 -log $(1)/$$1.log -exit flow/targets/flat_timing.tcl > /dev/null 2>&1 \
	  || { echo "flat timing $$1 failed"; tail -5 $(1)/$$1.log; exit 1; }
endef

$(FLAT)/finished: $(TARGET_STAMP) flow/targets/flat_timing.tcl flow/common.tcl flow/hanley_rsp/settings.tcl
	rm -rf $(FLAT) && mkdir -p $(FLAT)
	printf '%s\n' $(FLAT_SESSIONS) | xargs -P 2 -n 1 sh -c '$(call flat_session,$(FLAT))' sh
	touch $@

# 1. SLVT share at each level and over the chiplet
targets-slvt: $(CENSUS)
	$(call judge,slvt,python3 flow/targets/slvt_share.py --partition $(word 1,$^) --top $(word 2,$^) \
	  --copies $(PARTITION_COPIES) --limit-pct $(SLVT_LIMIT_PCT))

# 2. Placed cells over both levels against the estimate
targets-cells: $(CENSUS)
	$(call judge,cells,python3 flow/targets/cell_count.py --partition $(word 1,$^) --top $(word 2,$^) \
	  --copies $(PARTITION_COPIES) --estimate $(CELL_ESTIMATE) --tolerance-pct $(CELL_TOLERANCE_PCT) \
	  --corrected $(CELL_CORRECTED))

# 3. Partition utilization and the channels between partitions
targets-floorplan: $(CENSUS)
	$(call judge,floorplan,python3 flow/targets/floorplan.py --partition $(word 1,$^) --top $(word 2,$^) \
	  --copies $(PARTITION_COPIES) --utilization-pct $(UTILIZATION_PCT) \
	  --tolerance-pct $(UTILIZATION_TOLERANCE_PCT) --channel-max-um $(CHANNEL_MAX_UM))

# 4. Clock insertion delay and skew across the levels
targets-clock-skew: $(FLAT)/finished
	$(call judge,clock_skew,python3 flow/targets/clock_skew.py $(addprefix $(FLAT)/,$(FLAT_SESSIONS)) \
	  --port-pct $(CLOCK_PORT_PCT) --port-ps $(CLOCK_PORT_PS) --level-skew-ps $(LEVEL_SKEW_PS))

# 5. Static IR drop of both levels added per rail, from the sign-off's own reports
IR_ARGUMENTS = --partition-rails VDD VSS --top-rails VDD VSS VDD_PEER --limit-pct $(IR_LIMIT_PCT) \
  --power-scale $(IR_POWER_SCALE)

targets-ir:
	$(call judge,ir,python3 flow/targets/ir_drop.py --partition $(TARGET_SIGNOFF_PARTITION) \
	  --partition-def $(TARGET_PARTITION)/final.def --top $(TARGET_SIGNOFF_TOP) --top-def $(TARGET_TOP)/final.def \
	  $(IR_ARGUMENTS))

# 6. Clock slew, where a constraint file limits it on clock paths. The top's level name is passed
# only where it is not the script's default.
targets-clock-slew: $(FLAT)/finished
	$(call judge,clock_slew,python3 flow/targets/clock_slew.py --sdc $(TARGET_SDCS) --root $(FLAT) \
	  --corners $(FLAT_CORNERS)$(if $(filter-out hanley_rsp,$(TARGET_TOP_LEVEL)), --top-level $(TARGET_TOP_LEVEL)))

# 7. Flat timing: setup and hold in every mode and corner, and the paths across the partition pins
targets-flat-timing: $(FLAT)/finished
	$(call judge,flat_timing,python3 flow/targets/flat_timing.py --root $(FLAT) --modes $(FLAT_MODES) \
	  --corners $(FLAT_CORNERS))

# Each target on its damaged input. The run fails unless every script fails, and fails as expected.
FAULTS := $(TARGETS_BUILD)/faults

define expect_miss
	@mkdir -p $(FAULTS)
	@if $(2) > $(FAULTS)/$(1).txt 2>&1; then cat $(FAULTS)/$(1).txt; echo "$(1): no miss on the damaged input"; exit 1; fi
	@grep -q '$(3)' $(FAULTS)/$(1).txt || (cat $(FAULTS)/$(1).txt; echo "$(1): failed, but not as expected"; exit 1)
	@echo "$(1): missed as expected"; grep '^FAIL' $(FAULTS)/$(1).txt
endef

$(FAULTS)/%/census/hanley_rsp.txt: $(TARGET_STAMP) flow/targets/census.tcl tests/cases/targets_%_fault.tcl
	$(call census,$(TARGET_TOP),hanley_rsp,$@,tests/cases/targets_$*_fault.tcl)

$(FAULTS)/%/census/rsp_partition.txt: $(TARGET_STAMP) flow/targets/census.tcl tests/cases/targets_%_fault.tcl
	$(call census,$(TARGET_PARTITION),rsp_partition,$@,tests/cases/targets_$*_fault.tcl)

fault_census = $(FAULTS)/$(1)/census/rsp_partition.txt $(FAULTS)/$(1)/census/hanley_rsp.txt

$(FAULTS)/flat/finished: $(TARGET_STAMP) flow/targets/flat_timing.tcl tests/cases/targets_flat_timing_fault.sdc
	rm -rf $(@D) && mkdir -p $(@D)
	sh -c '$(call flat_session,$(@D),tests/cases/targets_flat_timing_fault.sdc)' sh func_slow
	touch $@

targets-faults: $(call fault_census,slvt) $(call fault_census,cells) $(call fault_census,floorplan) $(FLAT)/finished \
  $(FAULTS)/flat/finished
	@python3 flow/targets/judge.py clock_skew tests/cases/targets_misses/listed.txt 1 tests/cases/targets_misses/misses
	@! python3 flow/targets/judge.py clock_skew tests/cases/targets_misses/other_partition.txt 1 tests/cases/targets_misses/misses
	@! python3 flow/targets/judge.py clock_skew tests/cases/targets_misses/met.txt 0 tests/cases/targets_misses/misses
	@echo "listed misses: the listed one passes, a miss elsewhere and a met target both fail, as expected"
	$(call expect_miss,slvt,python3 flow/targets/slvt_share.py --partition $(word 1,$(call fault_census,slvt)) \
	  --top $(word 2,$(call fault_census,slvt)) --copies $(PARTITION_COPIES) --limit-pct $(SLVT_LIMIT_PCT),FAIL SLVT share)
	$(call expect_miss,cells,python3 flow/targets/cell_count.py --partition $(word 1,$(call fault_census,cells)) \
	  --top $(word 2,$(call fault_census,cells)) --copies $(PARTITION_COPIES) --estimate $(CELL_ESTIMATE) \
	  --tolerance-pct $(CELL_TOLERANCE_PCT),FAIL .* cells lie outside)
	$(call expect_miss,floorplan,python3 flow/targets/floorplan.py --partition $(word 1,$(call fault_census,floorplan)) \
	  --top $(word 2,$(call fault_census,floorplan)) --copies $(PARTITION_COPIES) --utilization-pct $(UTILIZATION_PCT) \
	  --tolerance-pct $(UTILIZATION_TOLERANCE_PCT) --channel-max-um $(CHANNEL_MAX_UM),FAIL utilization .*channel u_part1 to u_part2)
	$(call expect_miss,clock_skew,python3 flow/targets/clock_skew.py tests/cases/targets_clock_skew/func_slow \
	  --port-pct $(CLOCK_PORT_PCT) --port-ps $(CLOCK_PORT_PS) --level-skew-ps $(LEVEL_SKEW_PS),FAIL .*from the mean of u_part1)
	$(call expect_miss,ir,python3 flow/targets/ir_drop.py --partition tests/cases/targets_ir/rsp_partition \
	  --partition-def tests/cases/targets_ir/layout.txt --top tests/cases/targets_ir/hanley_rsp \
	  --top-def tests/cases/targets_ir/layout.txt $(IR_ARGUMENTS),FAIL over .*VDD )
	$(call expect_miss,clock_slew,python3 flow/targets/clock_slew.py --sdc tests/cases/targets_clock_slew/hanley_rsp.func.sdc \
	  --root $(FLAT) --corners $(FLAT_CORNERS),FAIL hanley_rsp func/slow)
	$(call expect_miss,flat_timing,python3 flow/targets/flat_timing.py --root $(FAULTS)/flat --modes func --corners slow,FAIL func/slow setup_wns_ps)
