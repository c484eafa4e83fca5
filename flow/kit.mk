# ------------------------------------------------------------------------------
# kit.mk
# ASAP7 kit paths and library lists
# ------------------------------------------------------------------------------

KIT_DIR  := $(FLOW_HOME)/platforms/asap7
KIT_NLDM := $(KIT_DIR)/lib/NLDM
KIT_LEF  := $(KIT_DIR)/lef

# ------------------------------------------------------------------------------
# Technology and cell views
# ------------------------------------------------------------------------------

export KIT_TECH_LEF   := $(KIT_LEF)/asap7_tech_1x_201209.lef
export KIT_CELL_LEFS  := $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                         $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                         $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
export KIT_WIRE_RC    := $(KIT_DIR)/setRC.tcl
export KIT_RCX_RULES  := $(KIT_DIR)/rcx_patterns.rules
export KIT_TRACKS     := $(KIT_DIR)/openRoad/make_tracks.tcl

# LVT logic. RVT only for ICGx1, SLVT only with KIT_SLVT = 1.
KIT_SLVT ?= 0

kit_vt_libs = $(KIT_NLDM)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(KIT_NLDM)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(KIT_NLDM)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
              $(KIT_NLDM)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
              $(KIT_NLDM)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

kit_corner_libs = $(call kit_vt_libs,LVT,$(1)) \
                  $(if $(filter 1,$(KIT_SLVT)),$(call kit_vt_libs,SLVT,$(1))) \
                  $(KIT_NLDM)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib

export KIT_LIBS_SS := $(call kit_corner_libs,SS)
export KIT_LIBS_FF := $(call kit_corner_libs,FF)
export KIT_LIBS_TT := $(call kit_corner_libs,TT)

# ------------------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so every flop must be a DFFHQN for the scan swap.
export KIT_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R
export KIT_TAP_CELL    := TAPCELL_ASAP7_75t_L
export KIT_PORT_BUFFER := BUFx2_ASAP7_75t_L
export KIT_SITE        := asap7sc7p5t

# ------------------------------------------------------------------------------
# SRAM macros of the top (typical views only)
# ------------------------------------------------------------------------------

export KIT_SRAM_LEFS := $(KIT_LEF)/fakeram_256x128.lef \
                        $(KIT_LEF)/fakeregfile_128x64.lef
export KIT_SRAM_LIBS := $(KIT_NLDM)/fakeram_256x128.lib \
                        $(KIT_NLDM)/fakeregfile_128x64.lib
