# ============================================================================
# synth.mk : synthesis of each level and its first timing report
# ============================================================================

CLOCK_PERIOD_PS   := 941
SYNTH_SCRIPTS     := flow/synth.tcl flow/synth.mk flow/settings.mk
STA_SCRIPTS       := flow/report_synth.tcl flow/synth.mk /opt/signoff/sdc.tcl

BLACKBOXES_chest_tile :=
BLACKBOXES_chest_top  := chest_tile

# The top is timed with the tile's slow view once the tile has one.
BLOCK_LIBS_chest_tile :=
BLOCK_LIBS_chest_top   = $(wildcard build/chest_tile/views/chest_tile_slow.lib)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

build/%/1_synth.sha256: FORCE
	$(call content_stamp,sha256sum designs/$*.json $(call design_files,$*) $(SYNTH_SCRIPTS); \
	  yosys -V; echo $(VT_FLAVOURS) $(DONT_USE) $(FLOP_DONT_USE) $(BLACKBOXES_$*) $(CLOCK_PERIOD_PS))

build/%/1_synth.v: build/%/1_synth.sha256
	DESIGN=$* OUT_DIR=$(@D) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) VT_FLAVOURS="$(VT_FLAVOURS)" \
	FILES="$(call design_files,$*)" BLACKBOXES="$(BLACKBOXES_$*)" \
	  yosys -q -c flow/synth.tcl -l $(@D)/1_synth.log
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

# Both modes are read, and any warning while an SDC is read stops the report,
# since OpenSTA only warns about names that match nothing.
build/%/1_synth_sta.sha256: build/%/1_synth.v FORCE
	$(call content_stamp,sha256sum $< constraints/$*_*.sdc $(STA_SCRIPTS) $(BLOCK_LIBS_$*))

build/%/1_synth_sta.rpt: build/%/1_synth_sta.sha256
	for mode in func shift; do \
	  DESIGN=$* MODE=$$mode NETLIST=build/$*/1_synth.v SDC_DIR=constraints REPORT=$(@D)/1_synth_$$mode.rpt \
	  BLOCK_LIBS="$(BLOCK_LIBS_$*)" \
	    sta -no_init -no_splash -exit -threads $(THREADS) flow/report_synth.tcl > $(@D)/1_synth_$$mode.log 2>&1 \
	    || { tail -n 20 $(@D)/1_synth_$$mode.log; exit 1; }; \
	  if grep -n -i 'warning.*\.sdc' $(@D)/1_synth_$$mode.log; then \
	    echo "$(@D)/1_synth_$$mode.log: warnings while the SDC was read"; exit 1; fi; \
	done
	for mode in func shift; do sed -n '/^=* summary/,$$p' $(@D)/1_synth_$$mode.rpt; done > $@
	cat $@
