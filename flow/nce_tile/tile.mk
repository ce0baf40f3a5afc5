# nce_tile flow, included by the project's Makefile
#
# Each target reruns only when the content of its inputs changed, since the
# checkout is laid anew each session while build/ is kept.

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_FLOW := $(TILE_ROOT)/flow/nce_tile
TILE_BUILD ?= $(TILE_ROOT)/build/nce_tile
TILE_RTL_DIR ?= $(TILE_ROOT)/rtl
FLOW_HOME ?= /opt/orfs/flow
# The stages' scripts read the platform's folder from the environment.
export FLOW_HOME

TILE_CHANGED := $(TILE_ROOT)/flow/scripts/if_changed.sh
TILE_CORE_SIZE ?=
TILE_STAGE := env TILE_ROOT=$(TILE_ROOT) TILE_BUILD=$(TILE_BUILD) TILE_NETLIST=$(TILE_BUILD)/synth.v \
  TILE_CORE_SIZE="$(TILE_CORE_SIZE)" $(TILE_FLOW)/run_stage.sh
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_COMMON := $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/run_stage.sh $(wildcard $(TILE_ROOT)/constraints/nce_tile*.sdc) /opt/signoff/sdc.tcl

# Synthesis in ORFS
# DFFHQx4 has no scan twin. It goes on the command line because the
# platform's config.mk overwrites DONT_USE_CELLS.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TILE_ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TILE_FLOW)/config.mk \
  WORK_HOME=$(TILE_BUILD)/orfs TILE_RTL_DIR=$(TILE_RTL_DIR) NUM_CORES=4 \
  DONT_USE_CELLS="$(TILE_DONT_USE)"
TILE_ORFS_NETLIST := $(TILE_BUILD)/orfs/results/asap7/nce_tile/base/1_2_yosys.v

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-gpl tile-place tile-tree tile-cts tile-grt tile-route tile-eco tile-fix \
  tile-final tile-gds tile-abstract tile-report tile-check tile-check-gpl

# OpenSTA's reader refuses "signed" on the ports of the kept modules, so it
# is taken out of the declarations of the netlist that the flow reads.
# Yosys names the nets of inlined functions after the RTL file's path
# (pair_info$func$<path>/nce_lane.v:170$...) and writes the path into the
# source attributes. The RTL folder is taken out of both, so that the netlist
# is the same from any checkout path and no net name holds a '/', which a
# SPEF reader takes for a hierarchy separator (tests/synth_paths.sh).
TILE_RTL_ABS := $(abspath $(TILE_RTL_DIR))
tile-synth:
	@mkdir -p $(TILE_BUILD)
	$(TILE_CHANGED) $(TILE_STAMPS)/synth.stamp $(TILE_BUILD)/synth.v -- \
	  $(shell python3 $(TILE_ROOT)/flow/scripts/rtl_files.py $(TILE_RTL_DIR) nce_tile) $(TILE_FLOW)/config.mk -- \
	  sh -c '$(TILE_ORFS) clean_synth $(TILE_ORFS_NETLIST) && \
	    sed -E -e "s/^( *(input|output|inout|wire|reg)) signed /\\1 /" -e "s#$(TILE_RTL_ABS)/##g" \
	      $(TILE_ORFS_NETLIST) > $(TILE_BUILD)/synth.v'

# Floorplan, grid, scan swap and placement in OpenROAD
tile-floorplan: tile-synth
	$(TILE_CHANGED) $(TILE_STAMPS)/floorplan.stamp $(TILE_BUILD)/2_floorplan.odb -- \
	  $(TILE_STAMPS)/synth.stamp $(TILE_FLOW)/floorplan.tcl $(TILE_COMMON) -- \
	  $(TILE_STAGE) $(TILE_FLOW)/floorplan.tcl

tile-pdn: tile-floorplan
	$(TILE_CHANGED) $(TILE_STAMPS)/pdn.stamp $(TILE_BUILD)/3_pdn.odb -- \
	  $(TILE_STAMPS)/floorplan.stamp $(TILE_FLOW)/pdn.tcl $(TILE_COMMON) -- \
	  $(TILE_STAGE) $(TILE_FLOW)/pdn.tcl

tile-scan: tile-pdn
	$(TILE_CHANGED) $(TILE_STAMPS)/scan.stamp $(TILE_BUILD)/3_scan.odb -- \
	  $(TILE_STAMPS)/pdn.stamp $(TILE_FLOW)/scan.tcl $(TILE_ROOT)/flow/scripts/scan.tcl $(TILE_COMMON) -- \
	  $(TILE_STAGE) $(TILE_FLOW)/scan.tcl

tile-gpl: tile-scan
	$(TILE_CHANGED) $(TILE_STAMPS)/gpl.stamp $(TILE_BUILD)/4_gpl.odb $(TILE_BUILD)/scan_chains.txt -- \
	  $(TILE_STAMPS)/scan.stamp $(TILE_FLOW)/place.tcl $(TILE_ROOT)/flow/scripts/scan.tcl $(TILE_COMMON) -- \
	  $(TILE_STAGE) $(TILE_FLOW)/place.tcl

tile-place: tile-gpl
	$(TILE_CHANGED) $(TILE_STAMPS)/place.stamp $(TILE_BUILD)/4_place.odb -- \
	  $(TILE_STAMPS)/gpl.stamp $(TILE_FLOW)/repair.tcl $(TILE_COMMON) -- \
	  $(TILE_STAGE) $(TILE_FLOW)/repair.tcl

# Clock tree, routing, fill and extraction
tile-tree: tile-place
	$(TILE_CHANGED) $(TILE_STAMPS)/tree.stamp $(TILE_BUILD)/5_1_tree.odb -- \
	  $(TILE_STAMPS)/place.stamp $(TILE_FLOW)/cts.tcl $(TILE_COMMON) -- \
	  $(TILE_STAGE) $(TILE_FLOW)/cts.tcl

tile-cts: tile-tree
	$(TILE_CHANGED) $(TILE_STAMPS)/cts.stamp $(TILE_BUILD)/5_cts.odb -- \
	  $(TILE_STAMPS)/tree.stamp $(TILE_FLOW)/cts_repair.tcl $(TILE_COMMON) -- \
	  $(TILE_STAGE) $(TILE_FLOW)/cts_repair.tcl

tile-grt: tile-cts
	$(TILE_CHANGED) $(TILE_STAMPS)/grt.stamp $(TILE_BUILD)/5_grt.odb -- \
	  $(TILE_STAMPS)/cts.stamp $(TILE_FLOW)/grt.tcl $(TILE_COMMON) -- \
	  $(TILE_STAGE) $(TILE_FLOW)/grt.tcl

tile-route: tile-grt
	$(TILE_CHANGED) $(TILE_STAMPS)/route.stamp $(TILE_BUILD)/5_route.odb -- \
	  $(TILE_STAMPS)/grt.stamp $(TILE_FLOW)/route.tcl $(TILE_COMMON) -- \
	  $(TILE_STAGE) $(TILE_FLOW)/route.tcl

# Timing ECO on the routed database (flavour swaps checked for hold, then, if
# still needed, repair and the router on what changed)
# The swaps are decided in one session and made on a fresh read of the
# routed database in another (eco_apply.tcl).
tile-eco: tile-route
	$(TILE_CHANGED) $(TILE_STAMPS)/eco.stamp $(TILE_BUILD)/5_eco.odb -- \
	  $(TILE_STAMPS)/route.stamp $(TILE_FLOW)/eco.tcl $(TILE_FLOW)/eco_apply.tcl $(TILE_COMMON) -- \
	  sh -c '$(TILE_STAGE) $(TILE_FLOW)/eco.tcl && $(TILE_STAGE) $(TILE_FLOW)/eco_apply.tcl'

# The router's last violations (drc_fix.tcl), on the ECO's database. Not in
# the chain to the GDS: on run 0726e1dd the router, started again on the
# routed database, found 280 violations in its first pass and cleared none
# (doc/tile_flow.rst).
tile-fix: tile-eco
	$(TILE_CHANGED) $(TILE_STAMPS)/fix.stamp $(TILE_BUILD)/5_fix.odb -- \
	  $(TILE_STAMPS)/eco.stamp $(TILE_FLOW)/drc_fix.tcl $(TILE_COMMON) -- \
	  $(TILE_STAGE) $(TILE_FLOW)/drc_fix.tcl

tile-final: tile-eco
	$(TILE_CHANGED) $(TILE_STAMPS)/final.stamp $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef -- \
	  $(TILE_STAMPS)/eco.stamp $(TILE_FLOW)/final.tcl $(TILE_COMMON) -- \
	  $(TILE_STAGE) $(TILE_FLOW)/final.tcl

tile-gds: tile-final
	$(TILE_CHANGED) $(TILE_STAMPS)/gds.stamp $(TILE_BUILD)/final.gds -- \
	  $(TILE_STAMPS)/final.stamp $(TILE_ROOT)/flow/scripts/stream_gds.sh -- \
	  env FLOW_HOME=$(FLOW_HOME) $(TILE_ROOT)/flow/scripts/stream_gds.sh nce_tile $(TILE_BUILD)

# Views for the top: abstract LEF, and one timing view a corner, each corner
# in its own session. They come from the final database, or so that the top
# can start before the tile is routed, from the tile after its clock tree
# (TILE_VIEW_STAGE=cts) or after placement (TILE_VIEW_STAGE=place, whose
# ideal clock suits placement only).
TILE_VIEW_STAGE ?= final
TILE_VIEW_TARGET := $(if $(filter place cts,$(TILE_VIEW_STAGE)),tile-$(TILE_VIEW_STAGE),tile-gds)
TILE_VIEW_STAMP := $(TILE_STAMPS)/$(if $(filter place cts,$(TILE_VIEW_STAGE)),$(TILE_VIEW_STAGE),gds).stamp
tile-abstract: $(TILE_VIEW_TARGET)
	$(TILE_CHANGED) $(TILE_STAMPS)/abstract.stamp $(TILE_BUILD)/nce_tile.lef -- \
	  $(TILE_VIEW_STAMP) $(TILE_FLOW)/abstract.tcl $(TILE_COMMON) -- \
	  env TILE_VIEW_STAGE=$(TILE_VIEW_STAGE) $(TILE_STAGE) $(TILE_FLOW)/abstract.tcl
	for view in SS:slow TT:typ FF:fast; do \
	  corner=$${view%:*}; name=$${view#*:}; \
	  $(TILE_CHANGED) $(TILE_STAMPS)/model_$$name.stamp $(TILE_BUILD)/nce_tile_$$name.lib -- \
	    $(TILE_VIEW_STAMP) $(TILE_FLOW)/model.tcl $(TILE_COMMON) -- \
	    env TILE_VIEW_STAGE=$(TILE_VIEW_STAGE) TILE_CORNER=$$corner TILE_VIEW=$$name \
	      $(TILE_STAGE) $(TILE_FLOW)/model.tcl || exit 1; \
	done

# Timing of the placed tile in the sign-off modes
tile-report: tile-place
	for mode in func shift; do \
	  env TILE_MODE=$$mode $(TILE_STAGE) $(TILE_FLOW)/report.tcl > /dev/null || exit 1; \
	  cat $(TILE_BUILD)/reports/4_place_$${mode}_wns.txt $(TILE_BUILD)/reports/4_place_$${mode}_tns.txt; \
	done

# Checks of the placed tile against its floorplan, scan and Vt targets, after
# legalization or right after global placement
tile-check: tile-place
	$(TILE_STAGE) $(TILE_FLOW)/check.tcl
	python3 $(TILE_ROOT)/flow/scripts/vt_share.py --max 35 $(TILE_BUILD)/4_place.v

tile-check-gpl: tile-gpl
	env TILE_CHECK_DB=$(TILE_BUILD)/4_gpl.odb $(TILE_STAGE) $(TILE_FLOW)/check.tcl
	python3 $(TILE_ROOT)/flow/scripts/vt_share.py --max 35 $(TILE_BUILD)/4_gpl.odb
