# nce_top flow targets (make -f flow/nce_top/top.mk top-place)

NCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
DESIGN_CONFIG := $(NCE_ROOT)/flow/nce_top/config.mk
include $(DESIGN_CONFIG)

FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD ?= $(NCE_ROOT)/build/nce_top
TOP_CPUS ?= 0-3
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export FLOW_HOME TILE_VIEWS
export NCE_BUILD := $(TOP_BUILD)

SCRIPTS := $(NCE_ROOT)/flow/nce_top
OPENROAD := taskset -c $(TOP_CPUS) openroad -exit -no_init -threads 4
# Detailed routing runs on eight threads, pinned (route.tcl).
TOP_ROUTE_CPUS ?= 0-7
OPENROAD_ROUTE := taskset -c $(TOP_ROUTE_CPUS) openroad -exit -no_init -threads 8
STAMPS := $(TOP_BUILD)/stamps
LOGS := $(TOP_BUILD)/logs

stamp = $(addprefix $(STAMPS),$(addsuffix .sha256,$(abspath $(1))))

.PHONY: top-synth top-floorplan top-pdn top-place top-tree top-cts top-grt top-route top-eco top-final top-gds \
  top-check top-grid top-image top-clean FORCE
top-synth: $(TOP_BUILD)/1_synth.odb
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb
top-tree: $(TOP_BUILD)/5_1_tree.odb
top-cts: $(TOP_BUILD)/5_cts.odb
top-grt: $(TOP_BUILD)/5_grt.odb
top-route: $(TOP_BUILD)/5_route.odb
top-eco: $(TOP_BUILD)/5_eco.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds

# content stamps
# A stage depends on stamps of its inputs rather than on the inputs. A stamp
# is rewritten only when its file's hash changes, so a checkout laid anew or a
# touched file reruns nothing.
$(STAMPS)/%.sha256: /% FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 | cmp -s - $@ || sha256sum $< | cut -d' ' -f1 > $@

# Settings that come from make's command line are kept in a file of their own,
# which is rewritten only when they change.
$(TOP_BUILD)/settings.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' 'TOP_DONT_USE=$(TOP_DONT_USE)' 'TILE_VIEWS=$(TILE_VIEWS)' \
	  'VERILOG_FILES=$(VERILOG_FILES)' | cmp -s - $@ || printf '%s\n' 'TOP_DONT_USE=$(TOP_DONT_USE)' \
	  'TILE_VIEWS=$(TILE_VIEWS)' 'VERILOG_FILES=$(VERILOG_FILES)' > $@

# synthesis, by ORFS with the tile and the SRAM as black boxes
# OpenSTA's reader refuses "signed" on the ports of the kept modules, so it
# is taken out of the declarations of the netlist that sign-off reads.
ORFS_RESULTS := $(WORK_HOME)/results/asap7/nce_top/base
# The SDC is left out: synthesis takes its period from ABC_CLOCK_PERIOD_IN_PS.
SYNTH_INPUTS := $(VERILOG_FILES) $(DESIGN_CONFIG) $(TILE_LEF) $(TILE_LIB)
$(TOP_BUILD)/1_synth.odb: $(call stamp,$(SYNTH_INPUTS)) $(TOP_BUILD)/settings.txt
	@mkdir -p $(LOGS)
	taskset -c $(TOP_CPUS) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
	  TILE_VIEWS=$(TILE_VIEWS) WORK_HOME=$(WORK_HOME) NUM_CORES=4 \
	  DONT_USE_CELLS='$(TOP_DONT_USE)' clean_synth synth > $(LOGS)/1_synth.log 2>&1
	sed -E "s/^( *(input|output|inout|wire|reg)) signed /\\1 /" $(ORFS_RESULTS)/1_2_yosys.v > $(TOP_BUILD)/synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

# layout stages
TIMING := $(NCE_ROOT)/constraints/nce_top.sdc $(TILE_VIEWS)/nce_tile_slow.lib $(TILE_VIEWS)/scan_chains.txt

$(TOP_BUILD)/2_floorplan.odb: $(call stamp,$(SCRIPTS)/floorplan.tcl $(SCRIPTS)/setup.tcl \
  $(NCE_ROOT)/flow/scripts/scan.tcl $(TOP_BUILD)/1_synth.odb)
	@mkdir -p $(LOGS)
	$(OPENROAD) $(SCRIPTS)/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1

$(TOP_BUILD)/3_pdn.odb: $(call stamp,$(SCRIPTS)/pdn.tcl $(SCRIPTS)/setup.tcl $(TOP_BUILD)/2_floorplan.odb)
	$(OPENROAD) $(SCRIPTS)/pdn.tcl > $(LOGS)/3_pdn.log 2>&1

$(TOP_BUILD)/4_place.odb: $(call stamp,$(SCRIPTS)/place.tcl $(SCRIPTS)/bus_repeaters.tcl $(SCRIPTS)/setup.tcl \
  $(NCE_ROOT)/flow/scripts/scan.tcl $(TIMING) $(TOP_BUILD)/3_pdn.odb)
	$(OPENROAD) $(SCRIPTS)/place.tcl > $(LOGS)/4_place.log 2>&1

# clock tree, routing, fill and extraction
# The tree and repair read the tile's slow and fast views.
CORNER_VIEWS := $(TILE_VIEWS)/nce_tile_slow.lib $(TILE_VIEWS)/nce_tile_fast.lib

$(TOP_BUILD)/5_1_tree.odb: $(call stamp,$(SCRIPTS)/cts.tcl $(SCRIPTS)/balance.tcl $(SCRIPTS)/tile_tree.tcl $(SCRIPTS)/setup.tcl $(TIMING) $(TOP_BUILD)/4_place.odb)
	$(OPENROAD) $(SCRIPTS)/cts.tcl > $(LOGS)/5_1_tree.log 2>&1

$(TOP_BUILD)/5_cts.odb: $(call stamp,$(SCRIPTS)/cts_repair.tcl $(SCRIPTS)/hold_inputs.tcl $(SCRIPTS)/setup.tcl $(TIMING) $(CORNER_VIEWS) \
  $(TOP_BUILD)/5_1_tree.odb)
	$(OPENROAD) $(SCRIPTS)/cts_repair.tcl > $(LOGS)/5_cts.log 2>&1

$(TOP_BUILD)/5_grt.odb: $(call stamp,$(SCRIPTS)/grt.tcl $(SCRIPTS)/hold_inputs.tcl $(SCRIPTS)/slew_split.tcl $(SCRIPTS)/hold_branches.tcl $(SCRIPTS)/tile_m6_keepout.tcl $(SCRIPTS)/setup.tcl $(TIMING) $(CORNER_VIEWS) \
  $(TOP_BUILD)/5_cts.odb)
	$(OPENROAD) $(SCRIPTS)/grt.tcl > $(LOGS)/5_grt.log 2>&1

$(TOP_BUILD)/5_route.odb: $(call stamp,$(SCRIPTS)/route.tcl $(SCRIPTS)/setup.tcl $(TOP_BUILD)/5_grt.odb)
	$(OPENROAD_ROUTE) $(SCRIPTS)/route.tcl > $(LOGS)/5_route.log 2>&1

# The timing and slew ECO extracts the routed wires in a session of its own,
# then repairs on them (eco.tcl): the resizer's repair, legalization of the
# changed cells alone and incremental global routing of the nets whose pins
# changed, which lose their wires. eco_route.tcl routes those nets, keeps
# every other net's wires, stops on any violation left, and reports timing
# on its own extraction. TOP_ECO_REPAIR=0, the default, makes flavour swaps
# alone, which keep every wire: the second step's router has not completed on
# any run yet (DRT-1231 on run top-tiletree). TOP_ECO_REPAIR=1 runs it. The
# setting is kept in a file of its own, as settings.txt is for synthesis.
TOP_ECO_REPAIR ?= 0
$(TOP_BUILD)/eco_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo 'TOP_ECO_REPAIR=$(TOP_ECO_REPAIR)' | cmp -s - $@ || echo 'TOP_ECO_REPAIR=$(TOP_ECO_REPAIR)' > $@

$(TOP_BUILD)/5_eco_placed.odb: $(call stamp,$(SCRIPTS)/eco_extract.tcl $(SCRIPTS)/eco.tcl \
  $(SCRIPTS)/near_leaf.tcl $(SCRIPTS)/tile_trim.tcl $(SCRIPTS)/setup.tcl $(TIMING) \
  $(CORNER_VIEWS) $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/eco_settings.txt)
	$(OPENROAD) $(SCRIPTS)/eco_extract.tcl > $(LOGS)/5_eco_extract.log 2>&1
	TOP_ECO_REPAIR=$(TOP_ECO_REPAIR) $(OPENROAD) $(SCRIPTS)/eco.tcl > $(LOGS)/5_eco.log 2>&1

# The router runs on the eight pinned threads of route.tcl.
$(TOP_BUILD)/5_eco.odb: $(call stamp,$(SCRIPTS)/eco_route.tcl $(NCE_ROOT)/flow/scripts/bare_nets.tcl \
  $(SCRIPTS)/setup.tcl $(TIMING) $(CORNER_VIEWS) $(TOP_BUILD)/5_eco_placed.odb)
	TOP_ECO_THREADS=8 $(OPENROAD_ROUTE) $(SCRIPTS)/eco_route.tcl > $(LOGS)/5_eco_route.log 2>&1

$(TOP_BUILD)/final.odb: $(call stamp,$(SCRIPTS)/final.tcl $(SCRIPTS)/setup.tcl $(TIMING) $(CORNER_VIEWS) \
  $(TOP_BUILD)/5_eco.odb)
	$(OPENROAD) $(SCRIPTS)/final.tcl > $(LOGS)/6_final.log 2>&1

# The SRAMs have no layout in the kit, so their cells stay empty.
$(TOP_BUILD)/final.gds: $(call stamp,$(NCE_ROOT)/flow/scripts/stream_gds.sh $(TOP_BUILD)/final.odb $(TILE_GDS))
	GDS_ALLOW_EMPTY=fakeram_256x64 $(NCE_ROOT)/flow/scripts/stream_gds.sh nce_top $(TOP_BUILD) \
	  $(TILE_LEF) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef -- $(TILE_GDS) > $(LOGS)/6_gds.log 2>&1

# bump feed points for sign-off
# power_sources.tcl writes them from the grid's database. The copy in
# signoff/ is committed, since sign-off reads it in CI before any layout
# exists; top-power-check fails when the two differ.
POWER_HEADER := \# Generated by flow/nce_top/power_sources.tcl through make top-power-sources. Do not edit.
.PHONY: top-power-sources top-power-check
$(TOP_BUILD)/power_sources.toml: $(call stamp,$(SCRIPTS)/power_sources.tcl $(SCRIPTS)/setup.tcl $(TOP_BUILD)/3_pdn.odb)
	$(OPENROAD) $(SCRIPTS)/power_sources.tcl > $(LOGS)/3_power_sources.log 2>&1

top-power-sources: $(TOP_BUILD)/power_sources.toml
	{ echo '$(POWER_HEADER)'; cat $<; } > $(NCE_ROOT)/signoff/nce_top.power.toml

top-power-check: $(TOP_BUILD)/power_sources.toml
	{ echo '$(POWER_HEADER)'; cat $<; } | cmp - $(NCE_ROOT)/signoff/nce_top.power.toml

# checks and pictures
top-check: $(TOP_BUILD)/4_place.odb
	CHECK_DB=$< $(OPENROAD) $(SCRIPTS)/check_floorplan.tcl

top-grid: $(TOP_BUILD)/3_pdn.odb
	CHECK_DB=$< $(OPENROAD) $(SCRIPTS)/check_grid.tcl > $(LOGS)/check_grid.log 2>&1

top-image: $(TOP_BUILD)/4_place.png

$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.odb $(SCRIPTS)/render.tcl $(SCRIPTS)/render.py
	RENDER_DB=$< RENDER_BOXES=$(TOP_BUILD)/$*.boxes openroad -exit -no_init $(SCRIPTS)/render.tcl > /dev/null
	python3 $(SCRIPTS)/render.py $(TOP_BUILD)/$*.boxes $@

top-clean:
	rm -rf $(TOP_BUILD)
