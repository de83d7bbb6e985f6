# Timing profile of two routed levels at the 1.25 GHz grade's constraints, one mode and corner a session.
# The layouts default to release 1.1's ECO databases, the grade's starting point.
GRADE_PROFILE_PARTITION ?= build/eco/rsp_partition
GRADE_PROFILE_TOP ?= build/eco/hanley_rsp
GRADE_PROFILE_BUILD ?= build/grade_profile

# Following an earlier run: with GRADE_PROFILE_BEFORE set to its folder, every session also times that
# run's failing setup endpoints on these layouts, and the classifier sets each class before and after.
# The earlier run's layouts give the clock gates, which are matched by the registers they gate.
GRADE_PROFILE_BEFORE ?=
GRADE_PROFILE_BEFORE_PARTITION ?= build/eco/rsp_partition
GRADE_PROFILE_BEFORE_TOP ?= build/eco/hanley_rsp
GRADE_PROFILE_FOLLOW := $(if $(GRADE_PROFILE_BEFORE),$(GRADE_PROFILE_BUILD)/followed.txt)

GRADE_PROFILE_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow fast,partition_$(mode)_$(corner))) \
  $(foreach scope,top flat,$(foreach mode,func peer_off shift,$(foreach corner,slow fast,$(scope)_$(mode)_$(corner))))

GRADE_PROFILE_SDC_partition_func := constraints/rsp_partition_1250.func.sdc
GRADE_PROFILE_SDC_partition_shift := constraints/rsp_partition.shift.sdc
GRADE_PROFILE_SDC_top_func := constraints/hanley_rsp_1250.func.sdc
GRADE_PROFILE_SDC_top_peer_off := constraints/hanley_rsp_1250.peer_off.sdc
GRADE_PROFILE_SDC_top_shift := constraints/hanley_rsp_1250.shift.sdc
GRADE_PROFILE_SDC_flat_func := $(GRADE_PROFILE_SDC_top_func)
GRADE_PROFILE_SDC_flat_peer_off := $(GRADE_PROFILE_SDC_top_peer_off)
GRADE_PROFILE_SDC_flat_shift := $(GRADE_PROFILE_SDC_top_shift)
GRADE_PROFILE_LEVEL_partition := rsp_partition
GRADE_PROFILE_LEVEL_top := hanley_rsp
GRADE_PROFILE_LEVEL_flat := hanley_rsp
GRADE_PROFILE_VIEW_slow := $(GRADE_PROFILE_PARTITION)/rsp_partition.lib
GRADE_PROFILE_VIEW_fast := $(GRADE_PROFILE_PARTITION)/rsp_partition_fast.lib

GRADE_PROFILE_INPUTS := $(foreach level,$(GRADE_PROFILE_PARTITION) $(GRADE_PROFILE_TOP),$(addprefix $(level)/,final.v final.spef)) \
  $(GRADE_PROFILE_VIEW_slow) $(GRADE_PROFILE_VIEW_fast) $(GRADE_PROFILE_SDC_partition_func) \
  $(GRADE_PROFILE_SDC_partition_shift) $(GRADE_PROFILE_SDC_top_func) $(GRADE_PROFILE_SDC_top_peer_off) \
  $(GRADE_PROFILE_SDC_top_shift) \
  flow/grade/profile.tcl flow/common.tcl flow/rsp_partition/settings.tcl flow/hanley_rsp/settings.tcl

.PHONY: grade_profile grade_profile_fault grade_profile_follow_fault

# One session per scope, mode and corner, with one thread each; make -j 4 runs four at a time. The scope
# is the partition alone, the top with the partition's timing view, or the top with its four partitions
# read flat.
define grade_profile_session
$(GRADE_PROFILE_BUILD)/$(1)_$(2)_$(3)/summary.txt: $(GRADE_PROFILE_INPUTS) $(GRADE_PROFILE_FOLLOW)
	@mkdir -p $$(@D)
	LEVEL=$(GRADE_PROFILE_LEVEL_$(1)) LEVEL_BUILD=$$(@D) THREADS=1 PROFILE_SCOPE=$(1) PROFILE_MODE=$(2) PROFILE_CORNER=$(3) PROFILE_OUT=$$(@D) \
	  $(if $(GRADE_PROFILE_FOLLOW),PROFILE_FOLLOW=$(GRADE_PROFILE_FOLLOW) )PROFILE_SDC=$(GRADE_PROFILE_SDC_$(1)_$(2)) PARTITION_VIEW=$(GRADE_PROFILE_VIEW_$(3)) \
	  TOP_NETLIST=$(GRADE_PROFILE_TOP)/final.v TOP_SPEF=$(GRADE_PROFILE_TOP)/final.spef \
	  PARTITION_NETLIST=$(GRADE_PROFILE_PARTITION)/final.v PARTITION_SPEF=$(GRADE_PROFILE_PARTITION)/final.spef \
	  $$(PNR_TOOL) -no_init -no_splash -threads 1 -log $$(@D)/session.log -exit flow/grade/profile.tcl > /dev/null 2>&1 \
	  || { echo "profile session $(1)_$(2)_$(3) failed"; tail -5 $$(@D)/session.log; exit 1; }
endef

$(foreach mode,func shift,$(foreach corner,slow fast, \
  $(eval $(call grade_profile_session,partition,$(mode),$(corner)))))
$(foreach scope,top flat,$(foreach mode,func peer_off shift,$(foreach corner,slow fast, \
  $(eval $(call grade_profile_session,$(scope),$(mode),$(corner))))))

GRADE_PROFILE_SUMMARIES := $(foreach session,$(GRADE_PROFILE_SESSIONS),$(GRADE_PROFILE_BUILD)/$(session)/summary.txt)

ifneq ($(GRADE_PROFILE_BEFORE),)
$(GRADE_PROFILE_FOLLOW): $(foreach session,$(GRADE_PROFILE_SESSIONS),$(GRADE_PROFILE_BEFORE)/$(session)/summary.txt) \
  $(GRADE_PROFILE_BEFORE_PARTITION)/final.v $(GRADE_PROFILE_PARTITION)/final.v $(GRADE_PROFILE_BEFORE_TOP)/final.v \
  $(GRADE_PROFILE_TOP)/final.v flow/grade/profile.py
	@mkdir -p $(@D)
	python3 flow/grade/profile.py --root $(GRADE_PROFILE_BEFORE) --sessions $(GRADE_PROFILE_SESSIONS) --netlists \
	  $(GRADE_PROFILE_BEFORE_PARTITION)/final.v $(GRADE_PROFILE_PARTITION)/final.v \
	  $(GRADE_PROFILE_BEFORE_TOP)/final.v $(GRADE_PROFILE_TOP)/final.v --follow-out $@.new
	mv $@.new $@
endif

# Classes of the failing paths, and the slow corner's cell delays of each threshold from the libraries
grade_profile: $(GRADE_PROFILE_SUMMARIES) flow/grade/profile.py
	python3 flow/grade/profile.py --root $(GRADE_PROFILE_BUILD) --sessions $(GRADE_PROFILE_SESSIONS) \
	  --libs $(CELL_LIBS_SS)$(if $(GRADE_PROFILE_FOLLOW), --follow $(GRADE_PROFILE_FOLLOW)) > $(GRADE_PROFILE_BUILD)/profile.txt.new
	mv $(GRADE_PROFILE_BUILD)/profile.txt.new $(GRADE_PROFILE_BUILD)/profile.txt
	cat $(GRADE_PROFILE_BUILD)/profile.txt

# The classifier on a report with a line it cannot read must stop with an error
grade_profile_fault:
	@mkdir -p $(GRADE_PROFILE_BUILD)/fault
	@if python3 flow/grade/profile.py --root tests/cases/grade_profile_unparsed --sessions partition_func_slow \
	  > $(GRADE_PROFILE_BUILD)/fault/profile.txt 2>&1; then \
	  cat $(GRADE_PROFILE_BUILD)/fault/profile.txt; echo "grade_profile_fault: the damaged report was read"; exit 1; fi
	@grep -q 'cannot read line' $(GRADE_PROFILE_BUILD)/fault/profile.txt \
	  || { cat $(GRADE_PROFILE_BUILD)/fault/profile.txt; echo "grade_profile_fault: failed, but not as expected"; exit 1; }
	@echo "grade_profile_fault: failed as expected"; grep 'cannot read line' $(GRADE_PROFILE_BUILD)/fault/profile.txt

# The same for a list of followed endpoints with a line it cannot read
grade_profile_follow_fault:
	@mkdir -p $(GRADE_PROFILE_BUILD)/fault
	@if python3 flow/grade/profile.py --root tests/cases/grade_profile_follow_unparsed --sessions partition_func_slow \
	  --follow tests/cases/grade_profile_follow_unparsed/followed.txt > $(GRADE_PROFILE_BUILD)/fault/follow.txt 2>&1; then \
	  cat $(GRADE_PROFILE_BUILD)/fault/follow.txt; echo "grade_profile_follow_fault: the damaged list was read"; exit 1; fi
	@grep -q 'cannot read line' $(GRADE_PROFILE_BUILD)/fault/follow.txt \
	  || { cat $(GRADE_PROFILE_BUILD)/fault/follow.txt; echo "grade_profile_follow_fault: failed, but not as expected"; exit 1; }
	@echo "grade_profile_follow_fault: failed as expected"; grep 'cannot read line' $(GRADE_PROFILE_BUILD)/fault/follow.txt
