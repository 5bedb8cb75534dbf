# ---------------------------------------------------------------------------
# asap7.mk : kit files shared by synthesis and layout
# ---------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR  := $(PLATFORM_DIR)/lef

# threshold flavours, the first one gives flops, taps and clock buffers
KIT_VT       ?= RVT LVT SLVT

# cell libraries of one threshold flavour and corner (SS, TT or FF)
kit_libs      = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
                $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz

# slow (SS, 0.63 V, 100 C), typical and fast corners
KIT_SS_LIBS  := $(foreach vt,$(KIT_VT),$(call kit_libs,$(vt),SS))
KIT_TT_LIBS  := $(foreach vt,$(KIT_VT),$(call kit_libs,$(vt),TT))
KIT_FF_LIBS  := $(foreach vt,$(KIT_VT),$(call kit_libs,$(vt),FF))

# layout views of the cells
KIT_TECH_LEF  := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach vt,$(KIT_VT),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)

# SRAMs, typical view only
KIT_SRAMS    := fakeram_256x128 fakeram7_128x64
KIT_SRAM_LIBS := $(foreach m,$(KIT_SRAMS),$(KIT_LIB_DIR)/$(m).lib)
KIT_SRAM_LEFS := $(foreach m,$(KIT_SRAMS),$(KIT_LEF_DIR)/$(m).lef)

# cells kept out of synthesis and repair
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQN*
