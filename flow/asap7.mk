# ASAP7 views used by synthesis and layout

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Slow corner, three thresholds; the macros come last because the first library sets the time unit
VT_TAGS := RVT LVT SLVT
CELL_LIBS_SS := $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
LIBS_SS := $(CELL_LIBS_SS) $(MACRO_LIBS)

# Fast corner for hold; the register files have one view, which serves both
CELL_LIBS_FF := $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
LIBS_FF := $(CELL_LIBS_FF) $(MACRO_LIBS)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(LEF_DIR)/fakeregfile_64x64.lef $(LEF_DIR)/fakeregfile_128x64.lef

CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
WIRE_RC_TCL := $(PLATFORM_DIR)/setRC.tcl

# Weak cells crowd the pins, and flops without a scan twin could not take scan later. DFFASRHQN
# stays for the reset synchronizers, which need an asynchronous clear and are kept off the chains.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
SYNTH_DONT_USE := $(DONT_USE) SDF*

TAP_CELL := TAPCELL_ASAP7_75t_R
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R

export PLATFORM_DIR LIBS_SS LIBS_FF TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS TRACKS_TCL WIRE_RC_TCL DONT_USE SYNTH_DONT_USE TAP_CELL CLOCK_GATE_CELL
