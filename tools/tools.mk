# Commands of synthesis, place and route and equivalence, and how each stage calls them

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck

# Synthesis: the script reads the level, sources and constraints from the environment
SYNTH_SCRIPT := tools/synth.tcl
define synthesize
	mkdir -p $(LEVEL_BUILD)/synth $(LEVEL_BUILD)/logs
	$(SYNTH_TOOL) --run-record $(LEVEL_BUILD)/logs/1_synth.run.json $(SYNTH_SCRIPT) \
	  > $(LEVEL_BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(LEVEL_BUILD)/logs/1_synth.log; exit 1)
	cp $(LEVEL_BUILD)/synth/netlist.v $(LEVEL_BUILD)/1_synth.v
endef

# Commands of the router's own that a stage needs, sourced by name from the flow's scripts
export LAYOUT_HOOKS := tools/hooks
LAYOUT_HOOK_FILES := $(wildcard $(LAYOUT_HOOKS)/*.tcl)

# One layout stage: $(1) is the stage's name, $(2) its script, $(3) optional environment settings
define layout_stage
	mkdir -p $(LEVEL_BUILD)/logs
	$(3) $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -log $(LEVEL_BUILD)/logs/$(1).log -exit $(2) \
	  > /dev/null 2>&1 || (tail -20 $(LEVEL_BUILD)/logs/$(1).log; exit 1)
endef

# A script in a layout session of its own, for abstracts and conversions
define layout_script
	mkdir -p $(LEVEL_BUILD)/logs
	$(3) $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -log $(LEVEL_BUILD)/logs/$(1).log -exit $(2) \
	  > /dev/null 2>&1 || (tail -20 $(LEVEL_BUILD)/logs/$(1).log; exit 1)
endef

# GDS by the router's own writer
GDS_SCRIPT := tools/gds.tcl
define write_gds
	$(call layout_script,gds,$(GDS_SCRIPT))
endef

# Equivalence of the final netlist with the RTL, scan held off. The scan outputs leave the reference and
# a copy of the netlist, since the RTL ties them low. The checker refuses paths through a symbolic link
# and inputs in its own folder, so it runs in the real folder with its inputs one below. EQUIV_CASE
# names a sed script from tests/cases that damages the netlist copy, to see the check fail.
EQUIV_JOB := tools/equivalence.yaml
EQUIV_FILES := $(EQUIV_JOB)
EQUIV_DIR = $(LEVEL_BUILD)/equivalence
quoted = $(subst $(space),$(comma) ,$(patsubst %,'%',$(1)))
space := $(subst ,, )
comma := ,
define check_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(LIBS_SS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || (tail -5 $(EQUIV_DIR)/ref.log; exit 1)
	sed -e '/^    scan_out,$$/d' -e 's/^ output \(\[[0-9:]*\] \)\{0,1\}scan_out;/ wire \1scan_out;/' \
	  $(if $(EQUIV_CASE),-f $(EQUIV_CASE)) $(LEVEL_BUILD)/final.v > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBS@|$(call quoted,$(LIBS_SS))|" -e "s|@CLOCKS@|$(call quoted,$(CLOCK_PORTS))|" \
	  -e "s|@THREADS@|$(THREADS)|" $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $$(readlink -f $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
	  || (tail -5 run.log; exit 1)
	grep Verdict $(EQUIV_DIR)/run.log | sed 's/.*Verdict/Verdict/' > $@
endef

# The top against its RTL, with the partitions and register files compared at their pins. Synthesis
# infers clock gates at the top, so the job reads the hints folder and lets a library clock gate stand
# for the enable of its flops. With two clocks the check for pulses on clocks and resets is off.
# The layout runs the scan chains through top flops and lockup latches between the partitions, where
# the RTL chains the partitions directly. A copy of the netlist gets the RTL's chaining back, which
# changes nothing while scan_en is low, and the lockup latches are then left unread.
TOP_EQUIV_JOB := tools/equivalence_top.yaml
SCAN_RESTORE := flow/hanley_rsp/restore_scan_inputs.py
TOP_EQUIV_FILES := $(TOP_EQUIV_JOB) $(SCAN_RESTORE)
define check_top_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(LIBS_SS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || (tail -5 $(EQUIV_DIR)/ref.log; exit 1)
	python3 $(SCAN_RESTORE) $(LEVEL_BUILD)/final.v $(PARTITION_MODULE) $(PARTITION_COUNT) $(PARTITION_CHAINS) \
	  > $(EQUIV_DIR)/restored.v
	sed -i -e '/^    scan_out,$$/d' -e 's/^ output \(\[[0-9:]*\] \)\{0,1\}scan_out;/ wire \1scan_out;/' \
	  $(EQUIV_DIR)/restored.v
	sed $(if $(EQUIV_CASE),-f $(EQUIV_CASE),-e '') $(EQUIV_DIR)/restored.v > $(EQUIV_DIR)/in/net.v
	$(if $(EQUIV_CASE),! cmp -s $(EQUIV_DIR)/restored.v $(EQUIV_DIR)/in/net.v || (echo "$(EQUIV_CASE) changes nothing"; exit 1))
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBS@|$(call quoted,$(abspath $(LIBS_SS)))|" -e "s|@CLOCKS@|$(call quoted,$(CLOCK_PORTS))|" \
	  -e "s|@THREADS@|$(THREADS)|" $(TOP_EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $$(readlink -f $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
	  || (tail -5 run.log; exit 1)
	grep Verdict $(EQUIV_DIR)/run.log | sed 's/.*Verdict/Verdict/' > $@
endef
