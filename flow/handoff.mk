# Hand-off to chip integration
#
# Collects what make signoff built into build/handoff, with a manifest of checksums and the commit. It
# rebuilds nothing, and a missing file stops it.

HANDOFF := build/handoff
HANDOFF_SIGNOFF := build/signoff
HANDOFF_CORNERS := SS TT FF

handoff_modes_rsp_partition := func shift
handoff_modes_hanley_rsp := func peer_off shift
handoff_rails_rsp_partition := VDD VSS
handoff_rails_hanley_rsp := VDD VSS VDD_PEER

# Source and place in the hand-off, as pairs source:place
handoff_layout = \
  build/$(1)/final.gds:$(1)/$(1).gds \
  build/$(1)/final.def:$(1)/$(1).def \
  build/$(1)/final.v:$(1)/$(1).v \
  build/$(1)/final.spef:$(1)/$(1).spef \
  build/$(1)/$(1).lef:$(1)/$(1).lef \
  build/$(1)/$(1).lib:$(1)/$(1)_slow.lib \
  build/$(1)/$(1)_fast.lib:$(1)/$(1)_fast.lib

handoff_constraints = $(foreach mode,$(handoff_modes_$(1)),constraints/$(1).$(mode).sdc:$(1)/constraints/$(1).$(mode).sdc)

handoff_timing = $(foreach mode,$(handoff_modes_$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(foreach check,setup hold, \
  $(HANDOFF_SIGNOFF)/$(1)/timing/$(mode)/$(corner)/$(check).rpt:$(1)/timing/$(mode).$(corner).$(check).rpt)))

handoff_ir = $(foreach rail,$(handoff_rails_$(1)), \
  $(HANDOFF_SIGNOFF)/$(1)/ir/$(rail).log:$(1)/ir/$(rail).log \
  $(HANDOFF_SIGNOFF)/$(1)/ir/$(rail).voltage.csv:$(1)/ir/$(rail).voltage.csv)

handoff_level = $(call handoff_layout,$(1)) $(call handoff_constraints,$(1)) $(call handoff_timing,$(1)) \
  $(call handoff_ir,$(1)) $(HANDOFF_SIGNOFF)/$(1)/report.json:$(1)/signoff_report.json

HANDOFF_FILES := $(call handoff_level,rsp_partition) $(call handoff_level,hanley_rsp) \
  upf/hanley_rsp.upf:hanley_rsp/hanley_rsp.upf \
  build/hanley_rsp/bumps.csv:hanley_rsp/bumps.csv \
  build/targets/ir.txt:hanley_rsp/ir_over_levels.txt \
  build/targets/flat_timing.txt:hanley_rsp/flat_timing.txt \
  build/targets/clock_skew.txt:hanley_rsp/clock_skew.txt

.PHONY: handoff
handoff:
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
