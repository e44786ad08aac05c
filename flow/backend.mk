# ============================================================================
# backend.mk : clock tree, routing, finishing and hand-off views
# ============================================================================

BACKEND_COMMON := flow/backend_common.tcl $(PNR_COMMON) /opt/signoff/sdc.tcl
HANDOFF_VIEWS  := $(TILE_BUILD)/views

.PHONY: cts-tile route-tile finish-tile views-tile cts-top route-top finish-top

# What a stage hashes into its stamp besides its input: its script, the
# shared scripts, both modes' constraints and the tool.
# A SPEF is hashed without its date line (scripts/hash_inputs.sh).
stage_inputs = scripts/hash_inputs.sh $(1) $(2) $(BACKEND_COMMON) $(3); openroad -version

TILE_CONSTRAINTS := $(wildcard constraints/chest_tile_*.sdc)
TOP_CONSTRAINTS  := $(wildcard constraints/chest_top_*.sdc)

# ----------------------------------------------------------------------------
# Tile clock tree, routing and final database
# ----------------------------------------------------------------------------

$(TILE_BUILD)/4_cts.sha256: $(TILE_BUILD)/3_place.odb FORCE
	$(call content_stamp,$(call stage_inputs,$<,flow/tile/4_cts.tcl,$(TILE_CONSTRAINTS)))

$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/4_cts.sha256
	$(call run_stage,$(@D)/4_cts.log,flow/tile/4_cts.tcl)
	cat $(@D)/4_cts.rpt

$(TILE_BUILD)/5_route.sha256: $(TILE_BUILD)/4_cts.odb FORCE
	$(call content_stamp,$(call stage_inputs,$<,flow/tile/5_route.tcl,$(TILE_CONSTRAINTS)))

$(TILE_BUILD)/5_route.odb: $(TILE_BUILD)/5_route.sha256
	$(call run_stage,$(@D)/5_route.log,flow/tile/5_route.tcl)
	cat $(@D)/5_route.rpt

$(TILE_BUILD)/5_eco.sha256: $(TILE_BUILD)/5_route.odb FORCE
	$(call content_stamp,$(call stage_inputs,$< $(TILE_BUILD)/5_route.spef,flow/tile/5_eco.tcl flow/eco_swap.tcl,$(TILE_CONSTRAINTS)))

$(TILE_BUILD)/5_eco.odb: $(TILE_BUILD)/5_eco.sha256
	$(call run_stage,$(@D)/5_eco.log,flow/tile/5_eco.tcl)
	cat $(@D)/5_eco.rpt

$(TILE_BUILD)/6_final.sha256: $(TILE_BUILD)/5_eco.odb FORCE
	$(call content_stamp,$(call stage_inputs,$<,flow/tile/6_finish.tcl,))

$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/6_final.sha256
	$(call run_stage,$(@D)/6_finish.log,flow/tile/6_finish.tcl)

# ----------------------------------------------------------------------------
# Top clock tree, routing and final database
# ----------------------------------------------------------------------------

TOP_BLOCK_VIEWS := $(HANDOFF_VIEWS)/chest_tile_slow.lib $(HANDOFF_VIEWS)/chest_tile_fast.lib

$(TOP_BUILD)/4_cts.sha256: $(TOP_BUILD)/3_place.odb $(TOP_BLOCK_VIEWS) FORCE
	$(call content_stamp,$(call stage_inputs,$< $(TOP_BLOCK_VIEWS),flow/top/4_cts.tcl,$(TOP_CONSTRAINTS)))

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_cts.sha256
	$(call run_stage,$(@D)/4_cts.log,flow/top/4_cts.tcl)
	cat $(@D)/4_cts.rpt

$(TOP_BUILD)/4_hold.sha256: $(TOP_BUILD)/4_cts.odb $(TOP_BLOCK_VIEWS) FORCE
	$(call content_stamp,$(call stage_inputs,$< $(TOP_BLOCK_VIEWS),flow/top/4_hold.tcl,$(TOP_CONSTRAINTS)))

$(TOP_BUILD)/4_hold.odb: $(TOP_BUILD)/4_hold.sha256
	$(call run_stage,$(@D)/4_hold.log,flow/top/4_hold.tcl)
	cat $(@D)/4_hold.rpt

$(TOP_BUILD)/4_shift.sha256: $(TOP_BUILD)/4_hold.odb $(TOP_BLOCK_VIEWS) FORCE
	$(call content_stamp,$(call stage_inputs,$< $(TOP_BLOCK_VIEWS),flow/top/4_shift.tcl flow/top/setup_guard.tcl flow/top/guard_nets.tcl,$(TOP_CONSTRAINTS)))

# A first session lists the nets that the functional mode cannot give a
# hold buffer, and the shift repair leaves them alone (see
# flow/top/setup_guard.tcl).
$(TOP_BUILD)/4_shift.odb: $(TOP_BUILD)/4_shift.sha256
	GUARD_STAGE=4_shift $(call run_stage,$(@D)/4_shift_guard.log,flow/top/setup_guard.tcl)
	$(call run_stage,$(@D)/4_shift.log,flow/top/4_shift.tcl)
	cat $(@D)/4_shift.rpt

$(TOP_BUILD)/5_route.sha256: $(TOP_BUILD)/4_shift.odb FORCE
	$(call content_stamp,$(call stage_inputs,$< $(TOP_BLOCK_VIEWS),flow/top/5_route.tcl,$(TOP_CONSTRAINTS)))

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_route.sha256
	$(call run_stage,$(@D)/5_route.log,flow/top/5_route.tcl)
	cat $(@D)/5_route.rpt

$(TOP_BUILD)/5_eco.sha256: $(TOP_BUILD)/5_route.odb $(TOP_BLOCK_VIEWS) FORCE
	$(call content_stamp,$(call stage_inputs,$< $(TOP_BUILD)/5_route.spef $(TOP_BLOCK_VIEWS),flow/top/5_eco.tcl flow/eco_swap.tcl,$(TOP_CONSTRAINTS)))

$(TOP_BUILD)/5_eco.odb: $(TOP_BUILD)/5_eco.sha256
	$(call run_stage,$(@D)/5_eco.log,flow/top/5_eco.tcl)
	cat $(@D)/5_eco.rpt

$(TOP_BUILD)/5_fix.sha256: $(TOP_BUILD)/5_eco.odb $(TOP_BLOCK_VIEWS) FORCE
	$(call content_stamp,$(call stage_inputs,$< $(TOP_BUILD)/5_route.spef $(TOP_BLOCK_VIEWS),flow/top/5_fix.tcl flow/top/setup_guard.tcl flow/top/guard_nets.tcl,$(TOP_CONSTRAINTS)))

$(TOP_BUILD)/5_fix.odb: $(TOP_BUILD)/5_fix.sha256
	GUARD_STAGE=5_fix $(call run_stage,$(@D)/5_fix_guard.log,flow/top/setup_guard.tcl)
	$(call run_stage,$(@D)/5_fix.log,flow/top/5_fix.tcl)
	cat $(@D)/5_fix.rpt

$(TOP_BUILD)/5_clean.sha256: $(TOP_BUILD)/5_fix.odb FORCE
	$(call content_stamp,$(call stage_inputs,$< $(TOP_BUILD)/5_fix_drc.rpt,flow/top/5_clean.tcl,))

$(TOP_BUILD)/5_clean.odb: $(TOP_BUILD)/5_clean.sha256
	$(call run_stage,$(@D)/5_clean.log,flow/top/5_clean.tcl)
	cat $(@D)/5_clean.rpt

$(TOP_BUILD)/5_setup.sha256: $(TOP_BUILD)/5_clean.odb $(TOP_BLOCK_VIEWS) FORCE
	$(call content_stamp,$(call stage_inputs,$< $(TOP_BLOCK_VIEWS),flow/top/5_setup.tcl flow/top/5_setup_apply.tcl flow/eco_swap.tcl,$(TOP_CONSTRAINTS)))

# One session chooses the swaps on extracted wires, and a second makes them
# on the routed database as read (see flow/top/5_setup.tcl).
$(TOP_BUILD)/5_setup.odb: $(TOP_BUILD)/5_setup.sha256
	$(call run_stage,$(@D)/5_setup.log,flow/top/5_setup.tcl)
	$(call run_stage,$(@D)/5_setup_apply.log,flow/top/5_setup_apply.tcl)
	cat $(@D)/5_setup.rpt

# Tile clock rows balanced and the last hold misses mended on the routed
# wires, by flavour swaps alone (see flow/top/5_balance.tcl).
$(TOP_BUILD)/5_balance.sha256: $(TOP_BUILD)/5_setup.odb $(TOP_BLOCK_VIEWS) FORCE
	$(call content_stamp,$(call stage_inputs,$< $(TOP_BUILD)/5_setup_before.spef $(TOP_BLOCK_VIEWS),flow/top/5_balance.tcl,$(TOP_CONSTRAINTS)))

$(TOP_BUILD)/5_balance.odb: $(TOP_BUILD)/5_balance.sha256
	$(call run_stage,$(@D)/5_balance.log,flow/top/5_balance.tcl)
	cat $(@D)/5_balance.rpt

$(TOP_BUILD)/6_final.sha256: $(TOP_BUILD)/5_balance.odb FORCE
	$(call content_stamp,$(call stage_inputs,$<,flow/top/6_finish.tcl,))

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.sha256
	$(call run_stage,$(@D)/6_finish.log,flow/top/6_finish.tcl)

$(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb flow/top/6_spef.tcl
	$(call run_stage,$(@D)/6_spef.log,flow/top/6_spef.tcl)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The memories have no layout in the kit and stay empty references, which
# the chip resolves with its own memory layouts. The top takes the tile's
# own GDS.
CELL_GDS   := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS   := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
GDS_EMPTY  := fakeram_256x64|fakeregfile_128x64

stream_gds = python3 flow/stream_gds.py \
  --def   $(1)/6_final.def \
  --top   $(2) \
  --tech  $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef   $(GDS_LEFS) $(3) \
  --gds   $(CELL_GDS) $(4) \
  --empty '$(GDS_EMPTY)' \
  --out   $(1)/6_final.gds.tmp > $(1)/6_final_gds.log 2>&1 || { cat $(1)/6_final_gds.log; exit 1; }

$(TILE_BUILD)/6_final_gds.sha256: $(TILE_BUILD)/6_final.odb FORCE
	$(call content_stamp,sha256sum $(@D)/6_final.def flow/stream_gds.py $(CELL_GDS) $(GDS_LEFS); klayout -v)

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final_gds.sha256
	$(call stream_gds,$(@D),chest_tile,,)
	mv $@.tmp $@

$(TOP_BUILD)/6_final_gds.sha256: $(TOP_BUILD)/6_final.odb $(TILE_BUILD)/6_final.gds $(HANDOFF_VIEWS)/chest_tile.lef FORCE
	$(call content_stamp,sha256sum $(@D)/6_final.def $(TILE_BUILD)/6_final.gds $(HANDOFF_VIEWS)/chest_tile.lef \
	  flow/stream_gds.py $(CELL_GDS) $(GDS_LEFS); klayout -v)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final_gds.sha256
	$(call stream_gds,$(@D),chest_top,$(HANDOFF_VIEWS)/chest_tile.lef,$(TILE_BUILD)/6_final.gds)
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Tile hand-off views
# ----------------------------------------------------------------------------

# Each timing view is written in an OpenROAD session of its own, with one
# corner loaded.
VIEW_CORNER_slow    := SS
VIEW_CORNER_typical := TT
VIEW_CORNER_fast    := FF

$(TILE_BUILD)/7_views.sha256: $(TILE_BUILD)/6_final.odb FORCE
	$(call content_stamp,$(call stage_inputs,$<,flow/tile/7_views.tcl flow/view_arcs.tcl flow/view_drive.tcl flow/view_load.tcl,$(TILE_CONSTRAINTS)))

$(HANDOFF_VIEWS)/chest_tile.lef: $(TILE_BUILD)/7_views.sha256
	VIEW=abstract $(call run_stage,$(TILE_BUILD)/7_views_abstract.log,flow/tile/7_views.tcl)

$(HANDOFF_VIEWS)/chest_tile_%.lib: $(TILE_BUILD)/7_views.sha256
	VIEW=timing CORNER=$(VIEW_CORNER_$*) $(call run_stage,$(TILE_BUILD)/7_views_$*.log,flow/tile/7_views.tcl)
	cat $(HANDOFF_VIEWS)/chest_tile_$*.rpt

# The SDC is resolved on the slow corner's extracted parasitics.
$(HANDOFF_VIEWS)/chest_tile_%.sdc: $(HANDOFF_VIEWS)/chest_tile_slow.lib
	VIEW=sdc MODE=$* $(call run_stage,$(TILE_BUILD)/7_views_$*.log,flow/tile/7_views.tcl)

HANDOFF_FILES := $(HANDOFF_VIEWS)/chest_tile.lef \
                 $(foreach role,slow typical fast,$(HANDOFF_VIEWS)/chest_tile_$(role).lib) \
                 $(HANDOFF_VIEWS)/chest_tile_func.sdc $(HANDOFF_VIEWS)/chest_tile_shift.sdc

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

cts-tile:    $(TILE_BUILD)/4_cts.odb
route-tile:  $(TILE_BUILD)/5_eco.odb
finish-tile: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.gds
views-tile:  $(HANDOFF_FILES)
cts-top:     $(TOP_BUILD)/4_shift.odb
route-top:   $(TOP_BUILD)/5_balance.odb
finish-top:  $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.spef

# ----------------------------------------------------------------------------
# Top supply bumps for sign-off
# ----------------------------------------------------------------------------

# Committed with the project, because sign-off reads it; the strap places
# follow the grid script, so it changes only with the grid.
signoff/chest_top_bumps.toml: $(TOP_BUILD)/6_final.odb scripts/gen_bump_sources.tcl
	BUMP_ODB=$< BUMP_TOML=$@ $(call run_stage,$(TOP_BUILD)/6_bumps.log,scripts/gen_bump_sources.tcl)
