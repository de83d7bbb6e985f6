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

# One layout stage: $(1) is the stage's name, $(2) its script
define layout_stage
	mkdir -p $(LEVEL_BUILD)/logs
	$(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -log $(LEVEL_BUILD)/logs/$(1).log -exit $(2) \
	  > /dev/null 2>&1 || (tail -20 $(LEVEL_BUILD)/logs/$(1).log; exit 1)
endef

# A script in a layout session of its own, for abstracts and conversions
define layout_script
	mkdir -p $(LEVEL_BUILD)/logs
	$(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -log $(LEVEL_BUILD)/logs/$(1).log -exit $(2) \
	  > /dev/null 2>&1 || (tail -20 $(LEVEL_BUILD)/logs/$(1).log; exit 1)
endef
