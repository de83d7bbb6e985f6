# Simulation runs and their bad inputs

SIM_TOOL := poppy
SIM_THREADS ?= 4
SIM_OUT := build/sims
SIM_OPTIONS := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Netlists and chain reports under test
SCAN_PART_NETLIST ?= build/rsp_partition/final.v
SCAN_PART_CHAINS ?= build/rsp_partition/reports/scan_chains.txt
SCAN_TOP_NETLIST ?= build/hanley_rsp/final.v
SCAN_TOP_CHAINS ?= build/hanley_rsp/reports/scan_chains.txt

# RTL of each level, package first, with the register file models
sim_design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SIM_TOP_RTL := rtl/sram/fakeregfile_64x64.sv rtl/sram/fakeregfile_128x64.sv $(call sim_design_files,designs/hanley_rsp.json)
SIM_PART_RTL := rtl/sram/fakeregfile_64x64.sv $(call sim_design_files,designs/rsp_partition.json)

# Cell models from the slow-corner Liberty of the three thresholds. The clock gates are described there
# by a state table, which yields no model, so their own model comes from tb/scan/icg_cells.v.
SIM_CELLS := $(SIM_OUT)/cells/asap7_cells.v
SIM_CELL_MODELS := -v $(SIM_CELLS) -v tb/scan/icg_cells.v

$(SIM_CELLS): flow/asap7.mk
	mkdir -p $(@D)
	printf 'read_liberty -ignore_miss_func %s\n' $(CELL_LIBS_SS) > $(@D)/cells.ys
	echo 'write_verilog -noattr $@' >> $(@D)/cells.ys
	TMPDIR=/tmp yosys -q -l $(@D)/cells.log -s $(@D)/cells.ys

# One run: $(1) is its folder under build/sims, $(2) the simulator's arguments, $(3) the line that the
# run prints when it passes. A run passes only on exit 0 with that line in its log.
define sim_run
	mkdir -p $(SIM_OUT)/$(1)
	$(SIM_TOOL) sim $(SIM_OPTIONS) $(2) > $(SIM_OUT)/$(1)/sim.log 2>&1 \
	  || (tail -20 $(SIM_OUT)/$(1)/sim.log; exit 1)
	grep -q '^$(3)$$' $(SIM_OUT)/$(1)/sim.log || (tail -20 $(SIM_OUT)/$(1)/sim.log; exit 1)
	grep -E '^(chain .* mismatches|shift cycles|cycles|XSIM|SCAN)' $(SIM_OUT)/$(1)/sim.log | tail -4
endef

# A run on a bad input: it must exit 1 and print the message of the check it breaks
define sim_fault
	mkdir -p $(SIM_OUT)/faults
	! $(SIM_TOOL) sim $(SIM_OPTIONS) $(2) > $(SIM_OUT)/faults/$(1).log 2>&1
	grep -q '$(3)' $(SIM_OUT)/faults/$(1).log || (tail -20 $(SIM_OUT)/faults/$(1).log; exit 1)
	@echo "$(1): failed as expected on '$(3)'"
endef

.PHONY: scan_sim scan_sim_partition scan_sim_top xsim_reset xsim_reset_partition xsim_reset_top xsim_region \
  sims-faults

# Scan shift at 100 MHz on both clocks. The chain lengths come from the chain reports. Chains 0 to 15
# of the top run through the four partitions, so each is four times the partition's chain of that
# number long.
scan_part_lengths = $(shell awk '/^chain/ {printf "+chain_length_%s=%s ", $$2, $$4}' $(SCAN_PART_CHAINS))
scan_top_lengths = $(shell awk '/^chain/ {printf "+chain_length_%s=%s ", $$2, 4 * $$4}' $(SCAN_PART_CHAINS)) \
  $(shell awk '/^chain/ {printf "+chain_length_%s=%s ", $$2, $$4}' $(SCAN_TOP_CHAINS))
SCAN_PART_RUN = --timescale 1ns/1ps -nospecify --top rsp_partition_scan_tb -f tb/scan/rsp_partition.f \
  $(SIM_CELLS) $(1) $(scan_part_lengths)

scan_sim: scan_sim_partition scan_sim_top

scan_sim_partition: $(SIM_CELLS)
	test -s $(SCAN_PART_NETLIST) && test -s $(SCAN_PART_CHAINS)
	$(call sim_run,scan_partition,$(call SCAN_PART_RUN,$(SCAN_PART_NETLIST)),SCAN PASS)

scan_sim_top: $(SIM_CELLS)
	test -s $(SCAN_PART_NETLIST) && test -s $(SCAN_PART_CHAINS) && test -s $(SCAN_TOP_NETLIST) && test -s $(SCAN_TOP_CHAINS)
	$(call sim_run,scan_top,--timescale 1ns/1ps -nospecify --top hanley_rsp_scan_tb -f tb/scan/hanley_rsp.f \
	  $(SIM_CELLS) $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST) $(scan_top_lengths),SCAN PASS)

# Four-state reset of each level from unknown state
xsim_reset: xsim_reset_partition xsim_reset_top

# The four-state benches' L2 period, where a grade sets its own (for example -G L2_PERIOD_PS=800)
SIM_L2_PERIOD ?=
XSIM_RESET_PART_RUN := --timescale 1ps/1ps $(SIM_L2_PERIOD) --top rsp_partition_reset_tb $(SIM_CELL_MODELS) $(SIM_PART_RTL) \
  -f tb/four_state/rsp_partition.f tb/four_state/rsp_partition_reset_tb.sv
XSIM_RESET_TOP_RUN := --timescale 1ps/1ps $(SIM_L2_PERIOD) --top hanley_rsp_reset_tb $(SIM_CELL_MODELS) $(SIM_TOP_RTL) \
  -f tb/four_state/hanley_rsp.f tb/four_state/hanley_rsp_reset_tb.sv

xsim_reset_partition: $(SIM_CELLS)
	$(call sim_run,reset_partition,$(XSIM_RESET_PART_RUN),XSIM RESET PASS)

xsim_reset_top: $(SIM_CELLS)
	$(call sim_run,reset_top,$(XSIM_RESET_TOP_RUN),XSIM RESET PASS)

# Peer region switched off and on in a workload. The forces that make the region unknown are written
# from its RTL.
REGION_STATE := $(SIM_OUT)/region/region_state.svh

$(REGION_STATE): tb/four_state/region_state.tcl $(SIM_TOP_RTL)
	mkdir -p $(@D)
	REGION_FILES="$(SIM_TOP_RTL)" REGION_PATH=dut.u_peer REGION_STATE=$@ TMPDIR=/tmp \
	  yosys -q -l $(@D)/region_state.log -c tb/four_state/region_state.tcl

XSIM_REGION_RUN := --timescale 1ps/1ps $(SIM_L2_PERIOD) --top hanley_rsp_region_tb $(SIM_CELL_MODELS) +incdir+$(SIM_OUT)/region \
  $(SIM_TOP_RTL) -f tb/four_state/hanley_rsp.f tb/four_state/hanley_rsp_region_tb.sv

xsim_region: $(SIM_CELLS) $(REGION_STATE)
	$(call sim_run,region,$(XSIM_REGION_RUN),XSIM REGION PASS)

# Each check on a bad input: a partition netlist with one chain inverted, each level without its
# reset, and the region run with an unknown clamp enable, with the region kept on through the off
# phase, and with the rail never restored
sims-faults: $(SIM_CELLS) $(REGION_STATE)
	test -s $(SCAN_PART_NETLIST) && test -s $(SCAN_PART_CHAINS)
	mkdir -p $(SIM_OUT)/faults
	sed -f tests/cases/sims_scan_inverted_flop.sed $(SCAN_PART_NETLIST) > $(SIM_OUT)/faults/inverted_flop.v
	$(call sim_fault,scan_inverted_flop,$(call SCAN_PART_RUN,$(SIM_OUT)/faults/inverted_flop.v),SCAN FAIL: 1 chains)
	$(call sim_fault,reset_partition_no_reset,$(XSIM_RESET_PART_RUN) +fault=no_reset,XSIM RESET FAIL)
	$(call sim_fault,reset_top_no_l2_reset,$(XSIM_RESET_TOP_RUN) +fault=no_l2_reset,XSIM RESET FAIL)
	$(call sim_fault,region_clamp_x,$(XSIM_REGION_RUN) +fault=clamp_x,unknown passed a clamp in)
	$(call sim_fault,region_stay_on,$(XSIM_REGION_RUN) +fault=stay_on,acquire issued while the region was off ended done)
	$(call sim_fault,region_no_rail,$(XSIM_REGION_RUN) +fault=no_rail,peer traffic did not resume)
