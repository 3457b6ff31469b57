PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# standard cells of one flavour at one corner: $(call stdcell_libs,LVT,SS)
stdcell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# lvt first: flops, clock buffers and ties come from it
LIBS_SS := $(call stdcell_libs,LVT,SS) $(call stdcell_libs,SLVT,SS)
LIBS_TT := $(call stdcell_libs,LVT,TT) $(call stdcell_libs,SLVT,TT)
LIBS_FF := $(call stdcell_libs,LVT,FF) $(call stdcell_libs,SLVT,FF)

STDCELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef

# the macros have a typical view only
MACROS_tl_link := fakeram_256x64 fakeram7_256x34
MACROS_tl_port := fakeregfile_128x64
macro_libs = $(foreach macro,$(MACROS_$(1)),$(LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$(MACROS_$(1)),$(LEF_DIR)/$(macro).lef)

# DFFHQx4 has no scan twin, and slvt sequential cells are kept out so that
# every register and clock gate stays lvt
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* \
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
