# ============================================================================
# checks.mk : project checks beside sign-off
# ============================================================================

CHECKS_DIR        := build/checks
CHECKS_MODELS     := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv
CHECKS_STANDIN    ?=
XCHECK_ARGS       ?=
LATENCY_ARGS      ?=
LATENCY_CASES     ?= small lone
SLVT_TILE_NETLIST ?= build/chest_tile/1_synth.v
SLVT_TOP_NETLIST  ?= build/chest_top/1_synth.v

# The RTL list of the top's design file, with any file of CHECKS_STANDIN
# taking the place of the RTL file of the same name
CHECKS_RTL = $(shell python3 -c 'import json, os, sys; \
  swap = {os.path.basename(p): p for p in sys.argv[1:]}; \
  files = json.load(open("designs/chest_top.json"))["files"]; \
  print(" ".join(swap.get(os.path.basename(f), f) for f in files))' $(CHECKS_STANDIN))

.PHONY: xcheck latency slvt-tile slvt-top

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

xcheck:
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/xcheck.vvp
	iverilog -g2012 -s xcheck_tb -o $(CHECKS_DIR)/xcheck.vvp \
	  $(CHECKS_MODELS) $(CHECKS_RTL) tests/xcheck/xcheck_tb.sv >$(CHECKS_DIR)/xcheck.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/xcheck.log; echo "XCHECK FAIL: iverilog did not compile"; exit 1; }
	timeout 110 vvp -n $(CHECKS_DIR)/xcheck.vvp $(XCHECK_ARGS) >>$(CHECKS_DIR)/xcheck.log 2>&1 \
	  || { sed -n '/^output /,$$p' $(CHECKS_DIR)/xcheck.log; grep -m 20 '^MISS' $(CHECKS_DIR)/xcheck.log || true; \
	       grep -q '^output ' $(CHECKS_DIR)/xcheck.log || grep 'XCHECK FAIL' $(CHECKS_DIR)/xcheck.log \
	       || echo "XCHECK FAIL: simulation stopped"; exit 1; }
	sed -n '/^output /,$$p' $(CHECKS_DIR)/xcheck.log
	grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck.log

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------

latency:
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/latency_obj/latency_tb
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module latency_tb \
	  -Mdir $(CHECKS_DIR)/latency_obj -o latency_tb \
	  $(CHECKS_MODELS) $(CHECKS_RTL) tests/latency/latency_tb.sv >$(CHECKS_DIR)/latency_build.log 2>&1 \
	  || { grep -m 20 '%Error' $(CHECKS_DIR)/latency_build.log; echo "LATENCY FAIL: verilator did not build"; exit 1; }
	: >$(CHECKS_DIR)/latency.log
	for name in $(LATENCY_CASES); do \
	  echo "case $$name" >>$(CHECKS_DIR)/latency.log; \
	  status=0; \
	  timeout 60 $(CHECKS_DIR)/latency_obj/latency_tb +case=tests/cases/$$name $(LATENCY_ARGS) \
	    >$(CHECKS_DIR)/latency_$$name.log 2>&1 || status=$$?; \
	  cat $(CHECKS_DIR)/latency_$$name.log >>$(CHECKS_DIR)/latency.log; \
	  sed -n '/^block /,/^LATENCY/p' $(CHECKS_DIR)/latency_$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^LATENCY PASS' $(CHECKS_DIR)/latency_$$name.log; then \
	    grep 'LATENCY FAIL' $(CHECKS_DIR)/latency_$$name.log || echo "LATENCY FAIL: case $$name stopped ($$status)"; \
	    exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

slvt-tile:
	mkdir -p $(CHECKS_DIR)
	tclsh scripts/check_slvt.tcl $(SLVT_TILE_NETLIST) >$(CHECKS_DIR)/slvt_tile.log 2>&1 \
	  || { cat $(CHECKS_DIR)/slvt_tile.log; exit 1; }
	cat $(CHECKS_DIR)/slvt_tile.log

slvt-top:
	mkdir -p $(CHECKS_DIR)
	tclsh scripts/check_slvt.tcl $(SLVT_TOP_NETLIST) >$(CHECKS_DIR)/slvt_top.log 2>&1 \
	  || { cat $(CHECKS_DIR)/slvt_top.log; exit 1; }
	cat $(CHECKS_DIR)/slvt_top.log
