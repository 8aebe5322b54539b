# ASAP7 VIEWS
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM

# The first threshold flavour gives the flops and the clock buffers.
VT_FLAVOURS := L R SL

asap7_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)

SLOW_CELL_LIBS := $(call asap7_libs,SS)
FAST_CELL_LIBS := $(call asap7_libs,FF)
TYPICAL_CELL_LIBS := $(call asap7_libs,TT)

# The SRAM views are typical only and stand in at both corners.
SRAM_LIBS := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib
SRAM_LEFS := $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeram_256x64.lef

# CELLS KEPT OUT
# DFFHQx4 has no scan twin, and the platform's own list bars the rest.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
