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
	@echo "make handoff      views of both levels for the SoC under build/handoff/ (HANDOFF_DIR)"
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

# The project's own checks of the final layouts, for targets that sign-off
# does not measure. Run with make -k, so that every check runs.
TILE_FINAL ?= build/nce_tile/final.odb
TOP_FINAL ?= build/nce_top/final.odb
TILE_SPEF := build/signoff/nce_tile/parasitics
TOP_SPEF := build/signoff/nce_top/parasitics

.PHONY: checks check-tile-outline check-top-outline check-tile-clocks check-top-clocks check-vt check-chest flat-timing

checks: check-tile-outline check-top-outline check-tile-clocks check-top-clocks check-vt check-chest flat-timing

check-tile-outline:
	python3 flow/checks/outline.py tile $(TILE_FINAL)

check-top-outline:
	python3 flow/checks/outline.py top $(TOP_FINAL)

check-tile-clocks:
	python3 flow/checks/clock_tree.py tile $(TILE_FINAL) --spef SS=$(TILE_SPEF)/SS.spef --spef FF=$(TILE_SPEF)/FF.spef

check-top-clocks:
	python3 flow/checks/clock_tree.py top $(TOP_FINAL) --spef SS=$(TOP_SPEF)/SS.spef --spef FF=$(TOP_SPEF)/FF.spef

check-vt:
	python3 flow/scripts/vt_share.py --max 35 $(TILE_FINAL)
	python3 flow/scripts/vt_share.py --max 35 $(TOP_FINAL)

check-chest:
	python3 flow/checks/chest_bus.py build/signoff/nce_top/layout/final.v

flat-timing:
	python3 flow/checks/flat_timing.py --jobs 2

# Scan shift through every chain of the final netlists
.PHONY: scan-tile scan-top
scan-tile:
	python3 tests/scan/scan_shift.py tile --netlist build/nce_tile/final.v \
	  --chains build/nce_tile/scan_chains.txt --build build/scan_shift/tile

scan-top:
	python3 tests/scan/scan_shift.py top --netlist build/nce_top/final.odb \
	  --chains build/nce_top/scan_chains.txt --tile-netlist build/nce_tile/final.v \
	  --tile-chains build/nce_tile/scan_chains.txt --build build/scan_shift/top

# Every level from committed files to GDS, then sign-off and the project's
# own checks. This takes hours and runs outside CI. Each sign-off run writes
# build/signoff/NAME/, where the top's run finds the tile's verdict.
signoff:
	bash scripts/signoff.sh

# Hand-off views of both levels from their final layouts. The input folders
# can point at copies of a run. A % in a SPEF path stands for the corner (SS,
# TT, FF), and the flow's one SPEF serves every corner.
HANDOFF_DIR ?= build/handoff
HANDOFF_CPUS ?= 0-1
HANDOFF_TILE ?= build/nce_tile
HANDOFF_TILE_SPEF ?= $(HANDOFF_TILE)/final.spef
HANDOFF_TOP ?= build/nce_top
HANDOFF_TOP_SPEF ?= $(HANDOFF_TOP)/final.spef
HANDOFF_TILE_VIEWS ?= build/nce_tile

.PHONY: handoff handoff-tile handoff-top
handoff: handoff-tile handoff-top

handoff-tile:
	HANDOFF_CPUS=$(HANDOFF_CPUS) bash flow/handoff/handoff.sh nce_tile $(HANDOFF_TILE) '$(HANDOFF_TILE_SPEF)' \
	  $(HANDOFF_DIR)/nce_tile

handoff-top:
	HANDOFF_CPUS=$(HANDOFF_CPUS) bash flow/handoff/handoff.sh nce_top $(HANDOFF_TOP) '$(HANDOFF_TOP_SPEF)' \
	  $(HANDOFF_DIR)/nce_top $(HANDOFF_TILE_VIEWS)

# Landing checks, run by .ci/run
ci:
	bash scripts/ci.sh
