# Cuenca-DMS: build, test and sign-off entry points
SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
PYTHON ?= python3
JOBS ?= 4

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
	$(MAKE) -C model/murphi model

# lock, design and bench, with mutants
function:
	signoff run signoff/dms_top.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/function

# constraints and taps before routing, on every level
early: tile-place top-synth
	signoff run signoff/dms_tile.toml -j $(JOBS) --early build/dms_tile/place/dms_tile.odb --out build/signoff/early_tile
	signoff run signoff/dms_top.toml -j $(JOBS) --early build/dms_top/synth/dms_top.synth.v --out build/signoff/early_top

# the command CI runs
test: model-test function early check-floorplan

clean:
	rm -rf build/*
