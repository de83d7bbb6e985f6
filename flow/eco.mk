# Release 1.1: an engineering change on the routed 1.0 databases. The RTL and testbench stay as
# released, and the change to them is a patch that is applied to a copy under build/eco/src.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
eco_stamped = $(patsubst %,$(ECO_STAMPS)/%.md5,$(1))

$(ECO_STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/sram/*.sv tb/*.sv tb/*.f tb/*/*.sv tb/*/*.f tb/*/*.v))

.PHONY: eco_src

# Patched sources: a fresh copy of rtl/ and tb/ with every patch of eco/ applied in name order
eco_src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(call eco_stamped,$(ECO_PATCHES) $(ECO_SOURCES))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	ls $(ECO_PATCHES) > $@
