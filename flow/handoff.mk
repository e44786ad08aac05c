# ============================================================================
# handoff.mk : hand-off views of both levels and their list
# ============================================================================

TOP_VIEWS     := $(TOP_BUILD)/views
HANDOFF_LIST  := build/handoff.txt
TOP_TILE_LIBS := $(foreach role,slow typical fast,$(HANDOFF_VIEWS)/chest_tile_$(role).lib)

.PHONY: views-top handoff check-top-liberty

# ----------------------------------------------------------------------------
# Tile views written beside others
# ----------------------------------------------------------------------------

# The tile's abstract session also writes its netlist, and each timing
# session its corner's parasitics.
$(HANDOFF_VIEWS)/chest_tile.v: $(HANDOFF_VIEWS)/chest_tile.lef
	test -s $@ && touch $@

$(HANDOFF_VIEWS)/chest_tile_slow.spef: $(HANDOFF_VIEWS)/chest_tile_slow.lib
	test -s $@ && touch $@

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------

$(TOP_BUILD)/7_views.sha256: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(TOP_TILE_LIBS) FORCE
	$(call content_stamp,$(call stage_inputs,$< $(TOP_BUILD)/6_final.spef $(TOP_TILE_LIBS) signoff/chest_top_bumps.toml,flow/top/7_views.tcl flow/view_arcs.tcl scripts/check_top_lef.tcl,$(TOP_CONSTRAINTS)))

# The abstract is read back beside the kit's technology alone before it
# counts as made.
$(TOP_VIEWS)/chest_top.lef: $(TOP_BUILD)/7_views.sha256
	VIEW=abstract $(call run_stage,$(TOP_BUILD)/7_views_abstract.log,flow/top/7_views.tcl)
	CHECK_LEF=$@ $(OPENROAD) scripts/check_top_lef.tcl | tee $(TOP_BUILD)/7_views_lef_check.log | tail -n 3

$(TOP_VIEWS)/chest_top.v: $(TOP_VIEWS)/chest_top.lef
	test -s $@ && touch $@

$(TOP_VIEWS)/chest_top_%.lib: $(TOP_BUILD)/7_views.sha256
	VIEW=timing CORNER=$(VIEW_CORNER_$*) $(call run_stage,$(TOP_BUILD)/7_views_$*.log,flow/top/7_views.tcl)
	cat $(TOP_VIEWS)/chest_top_$*.rpt

# One set of extraction rules serves every corner.
$(TOP_VIEWS)/chest_top_slow.spef: $(TOP_BUILD)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS)/chest_top_%.sdc: $(TOP_BUILD)/7_views.sha256
	VIEW=sdc MODE=$* $(call run_stage,$(TOP_BUILD)/7_views_$*.log,flow/top/7_views.tcl)

TOP_HANDOFF_FILES := $(TOP_VIEWS)/chest_top.lef $(TOP_VIEWS)/chest_top.v \
                     $(foreach role,slow typical fast,$(TOP_VIEWS)/chest_top_$(role).lib) \
                     $(TOP_VIEWS)/chest_top_slow.spef \
                     $(TOP_VIEWS)/chest_top_func.sdc $(TOP_VIEWS)/chest_top_shift.sdc

views-top: $(TOP_HANDOFF_FILES)

# ----------------------------------------------------------------------------
# Hand-off list
# ----------------------------------------------------------------------------

HANDOFF_ALL := $(TILE_BUILD)/6_final.gds $(HANDOFF_FILES) \
               $(HANDOFF_VIEWS)/chest_tile.v $(HANDOFF_VIEWS)/chest_tile_slow.spef \
               $(TOP_BUILD)/6_final.gds $(TOP_HANDOFF_FILES)

$(HANDOFF_LIST): $(HANDOFF_ALL) scripts/handoff_list.sh
	scripts/handoff_list.sh $(HANDOFF_ALL) >$@.tmp
	mv $@.tmp $@

handoff: $(HANDOFF_LIST)
	cat $(HANDOFF_LIST)

# ----------------------------------------------------------------------------
# Top timing model against the port budgets
# ----------------------------------------------------------------------------

# Setup and hold of every port at SS and at FF, each corner in a session of
# its own. The comparison with sign-off reads the timing folder of a top
# sign-off run; an empty SIGNOFF_TOP_TIMING leaves it out.
LIBERTY_CHECK_DIR    ?= build/checks/top_liberty
TOP_LIBERTY_SLOW     ?= $(TOP_VIEWS)/chest_top_slow.lib
TOP_LIBERTY_FAST     ?= $(TOP_VIEWS)/chest_top_fast.lib
TOP_ARRIVALS_SLOW    ?= $(TOP_VIEWS)/chest_top_slow.rpt
TOP_ARRIVALS_FAST    ?= $(TOP_VIEWS)/chest_top_fast.rpt
SIGNOFF_TOP_TIMING   ?= build/signoff/chest_top/timing

check-top-liberty: $(TOP_LIBERTY_SLOW) $(TOP_LIBERTY_FAST)
	mkdir -p $(LIBERTY_CHECK_DIR)
	failed=0; \
	for corner in SS FF; do \
	  if [ $$corner = SS ]; then lib=$(TOP_LIBERTY_SLOW); arrivals=$(TOP_ARRIVALS_SLOW); \
	  else lib=$(TOP_LIBERTY_FAST); arrivals=$(TOP_ARRIVALS_FAST); fi; \
	  signoff=$(if $(SIGNOFF_TOP_TIMING),$(SIGNOFF_TOP_TIMING)/func/$$corner); \
	  CHECK_CORNER=$$corner CHECK_LIB=$$lib CHECK_ARRIVALS=$$arrivals CHECK_SIGNOFF=$$signoff \
	  CHECK_REPORT=$(LIBERTY_CHECK_DIR)/$$corner.rpt \
	    sta -no_init -no_splash -threads 2 -exit scripts/check_top_liberty.tcl \
	    >$(LIBERTY_CHECK_DIR)/$$corner.log 2>&1 || failed=1; \
	  sed -n '/^Worst slack of each group/,$$p' $(LIBERTY_CHECK_DIR)/$$corner.rpt; \
	  if ! tail -n 1 $(LIBERTY_CHECK_DIR)/$$corner.rpt | grep -q '^LIBERTY CHECK PASS'; then \
	    failed=1; \
	    tail -n 1 $(LIBERTY_CHECK_DIR)/$$corner.rpt | grep -q '^LIBERTY CHECK FAIL' \
	      || { tail -n 5 $(LIBERTY_CHECK_DIR)/$$corner.log; echo "LIBERTY CHECK FAIL: $$corner stopped"; }; \
	  fi; \
	  echo; \
	done; \
	if [ $$failed = 0 ]; then echo "LIBERTY CHECK PASS at SS and FF"; else echo "LIBERTY CHECK FAIL"; exit 1; fi
