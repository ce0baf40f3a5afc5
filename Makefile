# Inishbofin-NCE build and checks
#
# Every result under build/ is made from committed files by these targets.
# Flow stages rerun only when the content of their inputs changed.

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export TMPDIR ?= /tmp

TILE_MAKE := $(MAKE) -f $(ROOT)/flow/nce_tile/tile.mk
TOP_MAKE := $(MAKE) -f $(ROOT)/flow/nce_top/top.mk
SIGNOFF_CORES ?= 4

.PHONY: help model cases bench mutants xprop tile-% top-% early floorplan-checks ci signoff

help:
	@echo "make model        model self-checks and a fresh copy of the generated cases"
	@echo "make bench        sign-off function checks (lock, design, bench) at both levels"
	@echo "make mutants      sign-off mutant runs at both levels"
	@echo "make xprop        four-state simulation of the top after reset"
	@echo "make tile-place   tile flow through placement (tile-synth, tile-floorplan, ...)"
	@echo "make top-place    top flow through placement (top-synth, top-floorplan, ...)"
	@echo "make early        sign-off constraint checks on the placed tile and the top's netlist"
	@echo "make ci           the landing checks (README)"

# Reference model
model:
	python3 model/check_model.py
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r -q -x README.rst build/cases tests/cases/ --exclude='bench_*'
	@echo "model: generated cases equal the committed ones"

# Functional sign-off checks
bench:
	signoff run signoff/nce_tile.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/so_bench_tile
	signoff run signoff/nce_top.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/so_bench_top

mutants:
	signoff run signoff/nce_tile.toml --only mutants -j $(SIGNOFF_CORES) --out build/so_mutants_tile
	signoff run signoff/nce_top.toml --only mutants -j $(SIGNOFF_CORES) --out build/so_mutants_top

xprop:
	bash tests/xprop/run.sh

# Flow stages of each level
tile-%:
	$(TILE_MAKE) $@

top-%:
	$(TOP_MAKE) $@

early: tile-gpl top-synth
	signoff run signoff/nce_tile.toml --early build/nce_tile/4_gpl.odb -j $(SIGNOFF_CORES) --out build/so_early_tile
	signoff run signoff/nce_top.toml --early build/nce_top/synth.v -j $(SIGNOFF_CORES) --out build/so_early_top

# Landing checks, run by .ci/run
ci:
	bash scripts/ci.sh
