# Hand-off to chip integration
#
# Collects what make signoff built into build/handoff, with a manifest of checksums and the commit. It
# writes the plain constraints and scan chain descriptions from the final databases and checks them
# first, rebuilds no layout, and a missing file stops it.

HANDOFF := build/handoff
# Levels' layouts and sign-off reports; an ECO names its own folders, and a speed grade the suffix of
# its level folders. HANDOFF_BUILD_level names one level's folder where it lies elsewhere.
HANDOFF_ROOT ?= build
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_SUFFIX ?=
HANDOFF_EXTRA ?=
HANDOFF_BUMPS ?= build/hanley_rsp/bumps.csv
handoff_build = $(or $(HANDOFF_BUILD_$(1)),$(HANDOFF_ROOT)/$(1)$(HANDOFF_SUFFIX))
handoff_signoff = $(HANDOFF_SIGNOFF)/$(1)$(HANDOFF_SUFFIX)
# Source constraints, a file LEVEL.MODE.sdc for each mode of each level
HANDOFF_SOURCES ?= constraints
# Where the sources are copies, the files that they were copied from, as pairs level.mode=file
HANDOFF_SOURCE_NAMES ?=
HANDOFF_CORNERS := SS TT FF
HANDOFF_VIEWS := build/handoff_views
HANDOFF_LEVELS := rsp_partition hanley_rsp
HANDOFF_CORNER_NAMES := slow typical fast

handoff_modes_rsp_partition := func shift
handoff_modes_hanley_rsp := func peer_off shift
handoff_rails_rsp_partition := VDD VSS
handoff_rails_hanley_rsp := VDD VSS VDD_PEER

# Source and place in the hand-off, as pairs source:place
handoff_layout = \
  $(handoff_build)/final.gds:$(1)/$(1).gds \
  $(handoff_build)/final.def:$(1)/$(1).def \
  $(handoff_build)/final.v:$(1)/$(1).v \
  $(handoff_build)/final.spef:$(1)/$(1).spef \
  $(handoff_build)/$(1).lef:$(1)/$(1).lef \
  $(handoff_build)/$(1).lib:$(1)/$(1)_slow.lib \
  $(handoff_build)/$(1)_fast.lib:$(1)/$(1)_fast.lib

handoff_constraints = $(foreach mode,$(handoff_modes_$(1)),$(foreach corner,$(HANDOFF_CORNER_NAMES), \
  $(HANDOFF_VIEWS)/$(1)/$(1).$(mode).$(corner).sdc:$(1)/constraints/$(1).$(mode).$(corner).sdc))

handoff_timing = $(foreach mode,$(handoff_modes_$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(foreach check,setup hold, \
  $(handoff_signoff)/timing/$(mode)/$(corner)/$(check).rpt:$(1)/timing/$(mode).$(corner).$(check).rpt)))

handoff_ir = $(foreach rail,$(handoff_rails_$(1)), \
  $(handoff_signoff)/ir/$(rail).log:$(1)/ir/$(rail).log \
  $(handoff_signoff)/ir/$(rail).voltage.csv:$(1)/ir/$(rail).voltage.csv)

handoff_level = $(call handoff_layout,$(1)) $(call handoff_constraints,$(1)) $(call handoff_timing,$(1)) \
  $(call handoff_ir,$(1)) $(handoff_signoff)/report.json:$(1)/signoff_report.json \
  $(HANDOFF_VIEWS)/$(1)/$(1).scan_chains.txt:$(1)/$(1).scan_chains.txt

HANDOFF_FILES := $(call handoff_level,rsp_partition) $(call handoff_level,hanley_rsp) \
  upf/hanley_rsp.upf:hanley_rsp/hanley_rsp.upf \
  $(HANDOFF_BUMPS):hanley_rsp/bumps.csv \
  $(TARGETS_BUILD)/ir.txt:hanley_rsp/ir_over_levels.txt \
  $(TARGETS_BUILD)/flat_timing.txt:hanley_rsp/flat_timing.txt \
  $(TARGETS_BUILD)/clock_skew.txt:hanley_rsp/clock_skew.txt \
  $(HANDOFF_VIEWS)/constraints_check.txt:constraints_check.txt \
  $(HANDOFF_VIEWS)/scan_check.txt:scan_check.txt $(HANDOFF_EXTRA)

.PHONY: handoff
handoff: handoff_views
	rm -rf $(HANDOFF)
	@for pair in $(HANDOFF_FILES); do \
	  source=$${pair%%:*}; place=$(HANDOFF)/$${pair#*:}; \
	  test -s $$source || { echo "handoff: $$source is missing or empty"; exit 1; }; \
	  install -D -m 644 $$source $$place; \
	done
	git log -1 --format='%H %cI' > $(HANDOFF)/COMMIT
	git status --porcelain --untracked-files=no | sed 's/^/changed: /' >> $(HANDOFF)/COMMIT
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF)"

# Plain constraints and scan chain descriptions, written from each level's final database. Sessions
# take two threads each, four at a time.
HANDOFF_SESSIONS := 4
# Values are written to four decimals of a picosecond, so a port that moves by more than 0.01 ps has
# been constrained differently
HANDOFF_SLACK_TOLERANCE_PS := 0.01

handoff_libs_rsp_partition_slow = $(LIBS_SS)
handoff_libs_rsp_partition_typical = $(LIBS_TT)
handoff_libs_rsp_partition_fast = $(LIBS_FF)
handoff_libs_hanley_rsp_slow = $(LIBS_SS) $(PARTITION_LIB)
handoff_libs_hanley_rsp_typical = $(LIBS_TT) $(PARTITION_LIB_TYPICAL)
handoff_libs_hanley_rsp_fast = $(LIBS_FF) $(PARTITION_LIB_FAST)

# Names, sizes and dates of the layouts and views that the sessions read. These targets never rebuild a
# layout: the listing changes when one was rebuilt, and a missing file stops them.
HANDOFF_INPUTS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(call handoff_build,$(level))/,final.odb final.spef)) \
  $(PARTITION_LIB) $(PARTITION_LIB_FAST) $(PARTITION_LIB_TYPICAL) $(SCAN_PART_CHAINS) $(SCAN_TOP_CHAINS)
HANDOFF_INPUT_STAMP := $(HANDOFF_VIEWS)/inputs.txt

$(HANDOFF_INPUT_STAMP): FORCE
	@mkdir -p $(@D)
	@ls -lL --time-style=full-iso $(HANDOFF_INPUTS) > $@.new || (rm -f $@.new; exit 1)
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

handoff_cases = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level).,$(handoff_modes_$(level))))

# Sessions of one level, one line each on standard input; $(1) is the level, $(2) the script, and
# $(3) the shell line that sets the session's own variables from its words $$1, $$2 and $$3
define handoff_sessions
	LEVEL=$(1) LEVEL_BUILD=$(handoff_build) THREADS=2 HANDOFF_LIBS_SLOW="$(handoff_libs_$(1)_slow)" \
	  HANDOFF_LIBS_TYPICAL="$(handoff_libs_$(1)_typical)" HANDOFF_LIBS_FAST="$(handoff_libs_$(1)_fast)" \
	  xargs -P $(HANDOFF_SESSIONS) -L 1 sh -c '$(3); \
	  $(PNR_TOOL) -no_init -no_splash -threads 2 -exit $(2) > $$log 2>&1 \
	  || { echo "session $$log failed"; tail -5 $$log; exit 1; }' sh
endef

# Constraints of every mode and corner: the source read on the final layout at one corner and
# written, then the latency of each reference pin at all three corners put into the file's first line
write_constraints_line = mode=$$1; corner=$$2; log=$(HANDOFF_VIEWS)/logs/$$LEVEL.$$mode.$$corner.write.log; \
  export HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SOURCE_SDC=$(HANDOFF_SOURCES)/$$LEVEL.$$mode.sdc \
  HANDOFF_SDC=$(HANDOFF_VIEWS)/$$LEVEL/$$LEVEL.$$mode.$$corner.sdc
reference_latency_line = mode=$$1; log=$(HANDOFF_VIEWS)/logs/$$LEVEL.$$mode.latency.log; \
  export HANDOFF_MODE=$$mode HANDOFF_SOURCE_NAMES="$(HANDOFF_SOURCE_NAMES)" HANDOFF_SDCS="$(foreach corner,$(HANDOFF_CORNER_NAMES),$(HANDOFF_VIEWS)/$$LEVEL/$$LEVEL.$$mode.$(corner).sdc)"
write_constraints_jobs = $(foreach mode,$(handoff_modes_$(1)),$(foreach corner,$(HANDOFF_CORNER_NAMES),"$(mode) $(corner)"))

$(HANDOFF_VIEWS)/constraints.written: $(HANDOFF_INPUT_STAMP) \
  $(foreach case,$(handoff_cases),$(HANDOFF_SOURCES)/$(case).sdc) flow/handoff/write_constraints.tcl \
  flow/handoff/reference_latency.tcl flow/common.tcl
	rm -rf $(HANDOFF_VIEWS)/logs $(addprefix $(HANDOFF_VIEWS)/,$(HANDOFF_LEVELS))
	mkdir -p $(HANDOFF_VIEWS)/logs $(addprefix $(HANDOFF_VIEWS)/,$(HANDOFF_LEVELS))
	@echo "writing the constraints of $(handoff_cases) at each corner"
	@$(foreach level,$(HANDOFF_LEVELS),printf '%s\n' $(call write_constraints_jobs,$(level)) | \
	  $(call handoff_sessions,$(level),flow/handoff/write_constraints.tcl,$(write_constraints_line)) && ) true
	@$(foreach level,$(HANDOFF_LEVELS),printf '%s\n' $(handoff_modes_$(level)) | \
	  $(call handoff_sessions,$(level),flow/handoff/reference_latency.tcl,$(reference_latency_line)) && ) true
	grep -h '^reference ' $(HANDOFF_VIEWS)/logs/*.latency.log
	touch $@

# Worst slack at every data port under the source and under the written constraints, one corner a
# session; the written copy is read in a session that never sources the sign-off installation
port_slack_line = mode=$$1; corner=$$2; read=$$3; root=$${HANDOFF_SLACK_ROOT:-$(HANDOFF_VIEWS)/compare}; \
  stem=$$root/$$LEVEL.$$mode.$$corner.$$read; log=$$stem.log; \
  sdc=$${HANDOFF_WRITTEN_SDC:-$(HANDOFF_VIEWS)/$$LEVEL/$$LEVEL.$$mode.$$corner.sdc}; \
  test $$read = source && sdc=$(HANDOFF_SOURCES)/$$LEVEL.$$mode.sdc; \
  export HANDOFF_CORNER=$$corner HANDOFF_READ=$$read HANDOFF_SDC=$$sdc HANDOFF_SLACK=$$stem.tsv

port_slack_jobs = $(foreach mode,$(handoff_modes_$(1)),$(foreach corner,$(HANDOFF_CORNER_NAMES), \
  "$(mode) $(corner) source" "$(mode) $(corner) written"))

COMPARE_ARGUMENTS = --sdc-root $(HANDOFF_VIEWS) --corners $(HANDOFF_CORNER_NAMES) \
  --tolerance-ps $(HANDOFF_SLACK_TOLERANCE_PS) $(addprefix --case ,$(handoff_cases))

$(HANDOFF_VIEWS)/constraints_check.txt: $(HANDOFF_VIEWS)/constraints.written flow/handoff/port_slack.tcl \
  flow/handoff/compare_ports.py
	rm -rf $(HANDOFF_VIEWS)/compare && mkdir -p $(HANDOFF_VIEWS)/compare
	@echo "port slack of $(handoff_cases) at each corner, source and written"
	@printf '%s\n' $(call port_slack_jobs,rsp_partition) | \
	  $(call handoff_sessions,rsp_partition,flow/handoff/port_slack.tcl,$(port_slack_line))
	@printf '%s\n' $(call port_slack_jobs,hanley_rsp) | \
	  $(call handoff_sessions,hanley_rsp,flow/handoff/port_slack.tcl,$(port_slack_line))
	python3 flow/handoff/compare_ports.py --source-root $(HANDOFF_VIEWS)/compare \
	  --written-root $(HANDOFF_VIEWS)/compare $(COMPARE_ARGUMENTS) > $@.new || (cat $@.new; exit 1)
	mv $@.new $@ && cat $@

# The compare on damaged copies of the top's func constraints at the slow corner, against the source
# slack of the run above. Each must fail as its case expects, whether or not its session ends.
CONSTRAINTS_FAULT := $(HANDOFF_VIEWS)/constraints_fault
CONSTRAINTS_FAULT_CASES := handoff_constraints_delay_fault handoff_constraints_unparsed_fault
constraints_fault_expected_handoff_constraints_delay_fault := FAIL hanley_rsp.func.slow: port sync_req_valid setup slack
constraints_fault_expected_handoff_constraints_unparsed_fault := unparsed line [0-9]*: set_output_dealy

handoff_constraints_fault: $(HANDOFF_VIEWS)/constraints_check.txt
	rm -rf $(CONSTRAINTS_FAULT)
	@for case in $(CONSTRAINTS_FAULT_CASES); do \
	  mkdir -p $(CONSTRAINTS_FAULT)/$$case/hanley_rsp; \
	  sed -f tests/cases/$$case.sed $(HANDOFF_VIEWS)/hanley_rsp/hanley_rsp.func.slow.sdc \
	    > $(CONSTRAINTS_FAULT)/$$case/hanley_rsp/hanley_rsp.func.slow.sdc; \
	  if cmp -s $(HANDOFF_VIEWS)/hanley_rsp/hanley_rsp.func.slow.sdc $(CONSTRAINTS_FAULT)/$$case/hanley_rsp/hanley_rsp.func.slow.sdc; then \
	    echo "$$case changes nothing"; exit 1; fi; \
	done
	@echo "port slack of hanley_rsp.func at the slow corner under $(CONSTRAINTS_FAULT_CASES)"
	@$(foreach case,$(CONSTRAINTS_FAULT_CASES),echo "func slow written" | HANDOFF_SLACK_ROOT=$(CONSTRAINTS_FAULT)/$(case) \
	  HANDOFF_WRITTEN_SDC=$(CONSTRAINTS_FAULT)/$(case)/hanley_rsp/hanley_rsp.func.slow.sdc \
	  $(call handoff_sessions,hanley_rsp,flow/handoff/port_slack.tcl,$(port_slack_line)) > /dev/null; ) true
	@for case in $(CONSTRAINTS_FAULT_CASES); do \
	  if python3 flow/handoff/compare_ports.py --source-root $(HANDOFF_VIEWS)/compare --written-root $(CONSTRAINTS_FAULT)/$$case \
	    --sdc-root $(CONSTRAINTS_FAULT)/$$case --corners slow --tolerance-ps $(HANDOFF_SLACK_TOLERANCE_PS) \
	    --case hanley_rsp.func > $(CONSTRAINTS_FAULT)/$$case/compare.txt; then \
	    cat $(CONSTRAINTS_FAULT)/$$case/compare.txt; echo "$$case: the compare passed on a damaged file"; exit 1; fi; \
	done
	grep -q '^$(constraints_fault_expected_handoff_constraints_delay_fault)' \
	  $(CONSTRAINTS_FAULT)/handoff_constraints_delay_fault/compare.txt
	grep -q '$(constraints_fault_expected_handoff_constraints_unparsed_fault)' \
	  $(CONSTRAINTS_FAULT)/handoff_constraints_unparsed_fault/compare.txt
	@echo "handoff_constraints_fault: failed as expected"; grep -h '^FAIL' $(CONSTRAINTS_FAULT)/*/compare.txt

# Scan chain descriptions; the top takes each partition chain from the partition's description
SCAN_CHAINS_PARTITION := $(HANDOFF_VIEWS)/rsp_partition/rsp_partition.scan_chains.txt
SCAN_CHAINS_TOP := $(HANDOFF_VIEWS)/hanley_rsp/hanley_rsp.scan_chains.txt

$(SCAN_CHAINS_PARTITION): $(HANDOFF_INPUT_STAMP) flow/handoff/scan_chains.tcl flow/common.tcl
	mkdir -p $(@D) $(HANDOFF_VIEWS)/logs
	LEVEL=rsp_partition LEVEL_BUILD=$(call handoff_build,rsp_partition) THREADS=2 HANDOFF_CHAINS=$@ \
	  $(PNR_TOOL) -no_init -no_splash -threads 2 -exit flow/handoff/scan_chains.tcl \
	  > $(HANDOFF_VIEWS)/logs/rsp_partition.scan_chains.log 2>&1 \
	  || (rm -f $@; tail -5 $(HANDOFF_VIEWS)/logs/rsp_partition.scan_chains.log; exit 1)

$(SCAN_CHAINS_TOP): $(HANDOFF_INPUT_STAMP) $(SCAN_CHAINS_PARTITION) flow/handoff/scan_chains.tcl flow/common.tcl
	mkdir -p $(@D) $(HANDOFF_VIEWS)/logs
	LEVEL=hanley_rsp LEVEL_BUILD=$(call handoff_build,hanley_rsp) THREADS=2 HANDOFF_CHAINS=$@ HANDOFF_PARTITION_CHAINS=$(SCAN_CHAINS_PARTITION) \
	  $(PNR_TOOL) -no_init -no_splash -threads 2 -exit flow/handoff/scan_chains.tcl \
	  > $(HANDOFF_VIEWS)/logs/hanley_rsp.scan_chains.log 2>&1 \
	  || (rm -f $@; tail -5 $(HANDOFF_VIEWS)/logs/hanley_rsp.scan_chains.log; exit 1)

# The descriptions against the chains that the scan shift simulation runs: the lengths it takes
# from the stitching reports, and the inversion it expects of each
check_chains = python3 flow/handoff/check_chains.py --partition $(1) --top $(2) \
  --partition-report $(SCAN_PART_CHAINS) --top-report $(SCAN_TOP_CHAINS) --copies 4 --partition-chains 16

$(HANDOFF_VIEWS)/scan_check.txt: $(SCAN_CHAINS_PARTITION) $(SCAN_CHAINS_TOP) flow/handoff/check_chains.py
	$(call check_chains,$(SCAN_CHAINS_PARTITION),$(SCAN_CHAINS_TOP)) > $@.new || (cat $@.new; exit 1)
	mv $@.new $@ && tail -1 $@

# The check on damaged descriptions, one for each case; each must fail as its case expects
SCAN_FAULT := $(HANDOFF_VIEWS)/scan_fault
SCAN_FAULT_CASES := handoff_scan_length_fault handoff_scan_parity_fault handoff_scan_spare_fault
scan_fault_expected_handoff_scan_length_fault := FAIL hanley_rsp: chain 17 has
scan_fault_expected_handoff_scan_parity_fault := FAIL rsp_partition: chain 4 parity is
scan_fault_expected_handoff_scan_spare_fault := FAIL hanley_rsp: 1 flops that are not spares stand on no chain

# The partition's description written from a damaged database: a chained flop named as a spare and a
# plain flop left off the chains
SCAN_SPARE_CASE := tests/cases/handoff_scan_spare_faults.tcl
SCAN_SPARE_PARTITION ?= build/rsp_partition

handoff_scan_fault: $(SCAN_CHAINS_PARTITION) $(SCAN_CHAINS_TOP)
	rm -rf $(SCAN_FAULT) && mkdir -p $(SCAN_FAULT)
	@for case in $(SCAN_FAULT_CASES); do \
	  sed -f tests/cases/$$case.sed $(SCAN_CHAINS_PARTITION) > $(SCAN_FAULT)/$$case.partition.txt; \
	  sed -f tests/cases/$$case.sed $(SCAN_CHAINS_TOP) > $(SCAN_FAULT)/$$case.top.txt; \
	  if cmp -s $(SCAN_CHAINS_PARTITION) $(SCAN_FAULT)/$$case.partition.txt && cmp -s $(SCAN_CHAINS_TOP) $(SCAN_FAULT)/$$case.top.txt; then \
	    echo "$$case changes nothing"; exit 1; fi; \
	done
	! $(call check_chains,$(SCAN_FAULT)/handoff_scan_length_fault.partition.txt,$(SCAN_FAULT)/handoff_scan_length_fault.top.txt) \
	  > $(SCAN_FAULT)/handoff_scan_length_fault.txt
	grep -q '^$(scan_fault_expected_handoff_scan_length_fault)' $(SCAN_FAULT)/handoff_scan_length_fault.txt \
	  || (cat $(SCAN_FAULT)/handoff_scan_length_fault.txt; exit 1)
	! $(call check_chains,$(SCAN_FAULT)/handoff_scan_parity_fault.partition.txt,$(SCAN_FAULT)/handoff_scan_parity_fault.top.txt) \
	  > $(SCAN_FAULT)/handoff_scan_parity_fault.txt
	grep -q '^$(scan_fault_expected_handoff_scan_parity_fault)' $(SCAN_FAULT)/handoff_scan_parity_fault.txt \
	  || (cat $(SCAN_FAULT)/handoff_scan_parity_fault.txt; exit 1)
	! $(call check_chains,$(SCAN_FAULT)/handoff_scan_spare_fault.partition.txt,$(SCAN_FAULT)/handoff_scan_spare_fault.top.txt) \
	  > $(SCAN_FAULT)/handoff_scan_spare_fault.txt
	grep -q '^$(scan_fault_expected_handoff_scan_spare_fault)' $(SCAN_FAULT)/handoff_scan_spare_fault.txt \
	  || (cat $(SCAN_FAULT)/handoff_scan_spare_fault.txt; exit 1)
	LEVEL=rsp_partition LEVEL_BUILD=$(SCAN_SPARE_PARTITION) THREADS=2 HANDOFF_CHAINS=$(SCAN_FAULT)/spare_database.partition.txt \
	  HANDOFF_CASE=$(SCAN_SPARE_CASE) $(PNR_TOOL) -no_init -no_splash -threads 2 -exit flow/handoff/scan_chains.tcl \
	  > $(SCAN_FAULT)/spare_database.log 2>&1 || (tail -5 $(SCAN_FAULT)/spare_database.log; exit 1)
	! $(call check_chains,$(SCAN_FAULT)/spare_database.partition.txt,$(SCAN_CHAINS_TOP)) > $(SCAN_FAULT)/spare_database_fault.txt
	grep -q '^FAIL rsp_partition: 1 spare flops .* stand on a chain' $(SCAN_FAULT)/spare_database_fault.txt \
	  && grep -q '^FAIL rsp_partition: 1 flops that are not spares stand on no chain' $(SCAN_FAULT)/spare_database_fault.txt \
	  || (cat $(SCAN_FAULT)/spare_database_fault.txt; exit 1)
	@echo "handoff_scan_fault: failed as expected"; grep -h '^FAIL' $(SCAN_FAULT)/*_fault.txt

.PHONY: handoff_views handoff_constraints handoff_constraints_check handoff_constraints_fault handoff_scan \
  handoff_scan_check handoff_scan_fault

handoff_constraints: $(HANDOFF_VIEWS)/constraints.written
handoff_constraints_check: $(HANDOFF_VIEWS)/constraints_check.txt
handoff_scan: $(SCAN_CHAINS_PARTITION) $(SCAN_CHAINS_TOP)
handoff_scan_check: $(HANDOFF_VIEWS)/scan_check.txt
handoff_views: handoff_constraints_check handoff_scan_check
