# Cuenca-DMS: build, test and sign-off entry points
SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
JOBS ?= 6

.PHONY: all test model-test cases model function early check-floorplan signoff views clean
all: test

include flow/flow.mk

# reference model self-test
model-test:
	$(PYTHON) model/test_model.py

# regenerate the committed test cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

# Murphi models of the lane cache protocol (outside CI)
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model/murphi model

# lock, design, bench, coverage and mutants
function:
	signoff run signoff/dms_top.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# constraints and taps before routing, on every level; the top's check reads
# the tile's views, which 'make test' takes from the placed tile (TILE_VIEWS=place)
early: tile-place tile-views top-synth
	signoff run signoff/dms_tile.toml -j $(JOBS) --early build/dms_tile/place/dms_tile.odb --out build/signoff/early_tile
	signoff run signoff/dms_top.toml -j $(JOBS) --early build/dms_top/synth/dms_top.synth.v --out build/signoff/early_top

# four-state reset simulation in Icarus: no control output unknown after both
# resets, and the same bench without resets must fail
.PHONY: xcheck xcheck-bad
xcheck:
	scripts/xcheck.sh --out build/xcheck
xcheck-bad:
	if scripts/xcheck.sh --bad --out build/xcheck; then \
	  echo "xcheck passed without resets"; exit 1; \
	else \
	  echo "xcheck refused the run without resets, as it must"; \
	fi

# flat timing across the hierarchy, one mode and corner a session, on the
# final netlists and their extracted parasitics
.PHONY: flat-spef flat-timing check-targets
flat-spef:
	for level in dms_tile dms_top; do \
	  DESIGN=$$level FLOW_OUT=build/$$level $(OPENROAD) scripts/extract_spef.tcl; \
	done
flat-timing: flat-spef
	status=0; \
	for run in func:ss func:ff shift:ss shift:ff; do \
	  FLAT_MODE=$${run%:*} FLAT_CORNER=$${run#*:} sta -threads 2 -no_init -no_splash -exit scripts/flat_timing.tcl || status=1; \
	done; \
	exit $$status

# Flat timing must refuse the top when its clock runs twice as fast: the
# placed netlists (ideal wires) under a copy of the functional constraints at
# a 500 ps period.
.PHONY: flat-timing-bad check-targets-bad
flat-timing-bad: top-place tile-place
	mkdir -p build/flat/bad
	sed -e 's/-period 1000 /-period 500 /' constraints/dms_top.func.sdc > build/flat/bad/dms_top.func.sdc
	grep -q -- '-period 500 ' build/flat/bad/dms_top.func.sdc
	if FLAT_STAGE=place FLAT_NO_SPEF=1 FLAT_SDC=build/flat/bad/dms_top.func.sdc FLAT_OUT=build/flat/bad \
	     sta -threads 2 -no_init -no_splash -exit scripts/flat_timing.tcl > build/flat/bad/flat.log 2>&1; then \
	  tail -n 5 build/flat/bad/flat.log; echo "flat timing passed the top at 500 ps"; exit 1; \
	else \
	  grep "FLAT TIMING" build/flat/bad/flat.log; echo "flat timing refused the top at 500 ps, as it must"; \
	fi

# The target check must refuse a routed tile whose first slot register was
# moved 5.4 um off its slot (slot registers are FIRM, so it is unfixed first).
check-targets-bad: tile-final
	mkdir -p build/targets/bad
	printf '%s\n' 'read_db build/dms_tile/final/dms_tile.odb' \
	  'set inst [[ord::get_db_block] findInst [lindex [split [exec head -n 1 build/dms_tile/floorplan/slots.txt]] 0]]' \
	  'lassign [$$inst getLocation] x y' \
	  '$$inst setPlacementStatus PLACED' \
	  '$$inst setLocation [expr {$$x + 5400}] $$y' \
	  'write_db build/targets/bad/dms_tile.odb' > build/targets/bad/make_bad.tcl
	$(OPENROAD) build/targets/bad/make_bad.tcl > build/targets/bad/make_bad.log 2>&1
	if DESIGN=dms_tile FLOW_OUT=build/dms_tile TARGETS_DB=build/targets/bad/dms_tile.odb TARGETS_OUT=build/targets/bad \
	     $(OPENROAD) scripts/check_targets.tcl > build/targets/bad/check.log 2>&1; then \
	  cat build/targets/bad/check.log; echo "target check passed a bad tile"; exit 1; \
	else \
	  grep FAIL build/targets/bad/check.log; echo "target check refused the bad tile, as it must"; \
	fi

# The route stage's second step (flow/route_check.tcl) must refuse a routed
# tile on which one cell was moved onto another.
.PHONY: route-check-bad
route-check-bad: tile-route
	rm -rf build/route_check_bad
	mkdir -p build/route_check_bad
	DESIGN=dms_tile FLOW_OUT=build/route_check_bad/dms_tile $(OPENROAD) scripts/route_check_bad.tcl \
	  > build/route_check_bad/make_bad.log 2>&1
	if $(call flow_env,dms_tile) FLOW_OUT=build/route_check_bad/dms_tile $(OPENROAD) flow/route_check.tcl \
	     > build/route_check_bad/check.log 2>&1; then \
	  tail -n 5 build/route_check_bad/check.log; echo "the route check passed a bad tile"; exit 1; \
	elif grep -q "^check around the marker .*: [1-9][0-9]* violations" build/route_check_bad/check.log \
	     && grep -q "the routed database fails the check" build/route_check_bad/check.log; then \
	  grep "^check around\|^placement check" build/route_check_bad/check.log; \
	  echo "the route check refused the bad tile, as it must"; \
	else \
	  tail -n 20 build/route_check_bad/check.log; echo "the route check stopped for another reason"; exit 1; \
	fi

# Feed points of the static drop analysis of both levels, written into
# signoff/dms_top.power.toml and signoff/dms_tile.power.toml from the top's
# power grid; the files are committed, and this target writes them again.
.PHONY: power-sources
power-sources: top-pdn
	$(OPENROAD) scripts/power_sources.tcl

# targets that signoff does not measure, on each level's final database
check-targets:
	status=0; \
	for level in dms_tile dms_top; do \
	  DESIGN=$$level FLOW_OUT=build/$$level $(OPENROAD) scripts/check_targets.tcl || status=1; \
	done; \
	exit $$status

# scan shift simulation through every chain of a level, on its netlist
SCAN_STAGE ?= place
scan_sim = $(PYTHON) scripts/scan_shift_sim.py
tile_chains = build/dms_tile/place/dms_tile.scan_chains
top_chains = build/dms_top/place/dms_top.scan_chains
tile_netlist = build/dms_tile/$(SCAN_STAGE)/dms_tile.v
top_netlist = build/dms_top/$(SCAN_STAGE)/dms_top.v
scan_macros = --model rtl/macros/fakeram7_64x256.sv --model rtl/macros/fakeram_256x64.sv

.PHONY: scan-sim scan-sim-tile scan-sim-top scan-sim-top-flat scan-sim-bad
scan-sim: scan-sim-tile scan-sim-top scan-sim-bad

scan-sim-tile: tile-place
	$(scan_sim) dms_tile --netlist $(tile_netlist) --chains $(tile_chains) --work build/scan/dms_tile

# The tiles stand in as one shift register a chain, built from their chain definitions.
scan-sim-top: top-place
	$(scan_sim) dms_top --netlist $(top_netlist) --chains $(top_chains) \
	  --block dms_tile $(tile_chains) $(tile_netlist) $(scan_macros) --work build/scan/dms_top

# the tile's own netlist in all twelve places; Verilator takes about 40 minutes to build it
scan-sim-top-flat: top-place
	$(scan_sim) dms_top --netlist $(top_netlist) --chains $(top_chains) \
	  --model $(tile_netlist) $(scan_macros) --work build/scan/dms_top_flat

# A copy of the tile netlist with one link broken must fail that chain and no other.
scan-sim-bad: tile-place
	$(scan_sim) dms_tile --bad --netlist $(tile_netlist) --chains $(tile_chains) --work build/scan/dms_tile_bad

# the command CI runs; the top's floorplan is checked on its power-grid
# database, and the tile's views for it come from the placed tile, so that no
# level is routed
.PHONY: test-steps
test:
	$(MAKE) TILE_VIEWS=place TILE_PLACE_VIEWS=place TILE_EARLY_VIEWS=place test-steps
test-steps: model-test function xcheck xcheck-bad early check-floorplan scan-sim-tile scan-sim-bad

# Sign-off from a clean checkout: both levels to GDS, the command on each, then
# the project's own scripts on the final databases. Every step runs, each
# level's sign-off whatever became of the other level's flow; the target fails
# if any of them failed.
SIGNOFF_OUT ?= build/signoff
# SIGNOFF_FLAGS=--record writes the figures into runs/signoff.csv
SIGNOFF_FLAGS ?=
.PHONY: signoff-tile signoff-top
signoff:
	status=0; \
	$(MAKE) signoff-tile || status=1; \
	$(MAKE) signoff-top || status=1; \
	for step in xcheck xcheck-bad scan-sim scan-sim-bad flat-timing check-targets check-floorplan; do \
	  $(MAKE) $$step SCAN_STAGE=final TOP_CHECK_STAGE=final || { echo "$$step failed"; status=1; }; \
	done; \
	exit $$status
signoff-tile: tile-final
	signoff run signoff/dms_tile.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dms_tile
signoff-top: top-final views
	signoff run signoff/dms_top.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dms_top

# Hand-off views of both levels in build/views/LEVEL: GDS, LEF, Liberty at SS
# and FF (and TT), netlist, SPEF, SDC of each mode and the scan-chain definitions.
# The SPEF is extracted from the final database, the one the netlist is
# written from, since the ECO adds cells and routes nets after the route stage.
views: tile-final top-final tile-views flat-spef
	for view in lef ss ff tt; do \
	  DESIGN=dms_top FLOW_OUT=build/dms_top FLOW_BLOCKS=build FLOW_THREADS=$(FLOW_THREADS) \
	    FLOW_VIEW=$$view FLOW_VIEW_STAGE=final FLOW_VIEW_DIR=views $(OPENROAD) flow/abstract.tcl \
	    > build/dms_top/dms_top.views_$$view.log 2>&1 || { tail -n 20 build/dms_top/dms_top.views_$$view.log; exit 1; }; \
	done
	for level in dms_tile dms_top; do \
	  mkdir -p build/views/$$level; \
	  cp build/$$level/final/$$level.gds build/$$level/final/$$level.v build/views/$$level/; \
	  cp build/$$level/final/$$level.spef build/views/$$level/; \
	  cp build/$$level/views/$$level.lef build/$$level/views/$${level}_ss.lib build/$$level/views/$${level}_ff.lib \
	    build/$$level/views/$${level}_tt.lib build/views/$$level/; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc build/views/$$level/; \
	  cp build/$$level/place/$$level.scan_chains build/views/$$level/; \
	done
	ls -l build/views/*

clean:
	rm -rf build/*

# layout pictures for the README and runs/
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(wildcard $(LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(LEF_DIR)/asap7sc7p5t_DFFHQNV2X.lef $(LEF_DIR)/fakeram7_64x256.lef $(LEF_DIR)/fakeram_256x64.lef
PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: pictures
pictures:
	mkdir -p build/pictures
	for level in dms_tile dms_top; do \
	  printf 'read_db build/%s/place/%s.odb\nwrite_def build/pictures/%s.def\n' $$level $$level $$level > build/pictures/$$level.tcl; \
	  $(OPENROAD) build/pictures/$$level.tcl > build/pictures/$$level.log 2>&1; \
	done
	$(PYTHON_EXE) scripts/layout_picture.py build/pictures/dms_tile.def runs/dms_tile_place.png 1200 $(PICTURE_LEFS)
	$(PYTHON_EXE) scripts/layout_picture.py build/pictures/dms_top.def runs/dms_top_place.png 1000 $(PICTURE_LEFS) $(abspath build/dms_tile/views/dms_tile.lef)

# the routed and filled tile, from the final stage's DEF
.PHONY: picture-tile-final
picture-tile-final: tile-final
	$(PYTHON_EXE) scripts/layout_picture.py build/dms_tile/final/dms_tile.def runs/dms_tile_final.png 1200 $(PICTURE_LEFS)
