# ============================================================================
# Makefile : build, check and sign off the channel estimator
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

include flow/settings.mk
include flow/synth.mk
include flow/pnr.mk
include flow/backend.mk
include flow/handoff.mk
include scripts/checks.mk

SIGNOFF_RUN := signoff run -j $(THREADS)
TILE_PLACED ?= build/chest_tile/3_place.odb
TOP_EARLY   ?= build/chest_top/1_synth.v

.PHONY: synth-tile synth-top
.PHONY: bench early-tile early-top check test signoff clean

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth-tile: build/chest_tile/1_synth.v build/chest_tile/1_synth_sta.rpt

synth-top: build/chest_top/1_synth.v build/chest_top/1_synth_sta.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF_RUN) signoff/chest_top.toml --only lock,design,bench --out build/signoff/chest_top.bench

early-tile: $(TILE_PLACED)
	$(SIGNOFF_RUN) signoff/chest_tile.toml --early $(TILE_PLACED)

early-top: $(TOP_EARLY)
	$(SIGNOFF_RUN) signoff/chest_top.toml --early $(TOP_EARLY)

check: synth-tile synth-top bench early-tile early-top
	$(SIGNOFF_RUN) signoff/chest_tile.toml --only lock,design --out build/signoff/chest_tile.design

test:
	scripts/run_tests.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The tile is judged first, because the top's levels check needs its verdict.
# Every check runs even when one before it fails, and the target fails at
# the end if any did.
SIGNOFF_CHECKS := \
  xcheck latency check-floorplan flat-timing ir-shares check-tile-liberty check-top-liberty \
  "slvt-tile SLVT_TILE_NETLIST=build/chest_tile/6_final.v" \
  "slvt-top SLVT_TOP_NETLIST=build/chest_top/6_final.v" \
  "scan-shift SCAN_LEVEL=tile" "scan-shift SCAN_LEVEL=top"

# SIGNOFF_FLAGS passes flags to both sign-off runs, such as --record to
# renew runs/signoff.csv or --release for the release bars.
SIGNOFF_FLAGS ?=

signoff: build/chest_tile/6_final.gds views-tile build/chest_top/6_final.gds build/chest_top/6_final.spef \
         views-top signoff/chest_top_bumps.toml
	failed=""; \
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) signoff/chest_tile.toml || failed="$$failed chest_tile"; \
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) signoff/chest_top.toml || failed="$$failed chest_top"; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $${check%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

clean:
	rm -rf build/chest_tile build/chest_top build/signoff
