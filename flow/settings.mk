# ============================================================================
# settings.mk : platform, libraries and shared tool settings
# ============================================================================

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       := $(PLATFORM_DIR)/lef
# The recorded builds ran at 8 threads, and the router's results depend on
# the thread count: the default repeats them.
THREADS       ?= 8

export PLATFORM_DIR LIB_DIR LEF_DIR THREADS

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

# The first flavour gives the flops, ties and clock buffers. SLVT is kept out
# of mapping and left to timing repair, because it may hold at most a quarter
# of the cells at each level.
VT_FLAVOURS   ?= L R
SLVT_FLAVOUR  := SL

cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib

SS_LIBS       := $(foreach vt,$(VT_FLAVOURS),$(call cell_libs,$(vt),SS))
TT_LIBS       := $(foreach vt,$(VT_FLAVOURS),$(call cell_libs,$(vt),TT))
FF_LIBS       := $(foreach vt,$(VT_FLAVOURS),$(call cell_libs,$(vt),FF))
SLVT_SS_LIBS  := $(call cell_libs,$(SLVT_FLAVOUR),SS)
SLVT_FF_LIBS  := $(call cell_libs,$(SLVT_FLAVOUR),FF)
SLVT_TT_LIBS  := $(call cell_libs,$(SLVT_FLAVOUR),TT)
FLOP_LIB      := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_FLAVOURS))VT_SS_nldm_220123.lib

TECH_LEF      := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS     := $(foreach vt,$(VT_FLAVOURS) $(SLVT_FLAVOUR),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# DFFHQx4 has no scan twin, so it is barred at every stage. Synthesis maps
# every flop to DFFHQNx1, whose twin is SDFHx1.
DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOP_DONT_USE := DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQNx1* DHL* DLL*

export SS_LIBS TT_LIBS FF_LIBS SLVT_SS_LIBS SLVT_FF_LIBS SLVT_TT_LIBS FLOP_LIB
export TECH_LEF CELL_LEFS DONT_USE FLOP_DONT_USE

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

MACROS        := fakeregfile_128x64 fakeram_256x64
MACRO_LIBS    := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS    := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

export MACROS MACRO_LIBS MACRO_LEFS

# ----------------------------------------------------------------------------
# Design sources
# ----------------------------------------------------------------------------

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

TILE_FILES    = $(call design_files,chest_tile)
TOP_FILES     = $(call design_files,chest_top)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# build/ outlives the checkout, so stages follow the content of their inputs
# rather than dates. A stamp is rewritten only when the hash of what the
# commands in $(1) print changes, and outputs depend on the stamp alone.
define content_stamp
	@mkdir -p $(@D)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:
