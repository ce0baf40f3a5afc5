# nce_tile synthesis in ORFS (floorplan onwards runs in flow/nce_tile/*.tcl)

TILE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TILE_RTL_DIR ?= $(TILE_ROOT)/rtl

export DESIGN_NAME = nce_tile
export PLATFORM = asap7
export WORK_HOME ?= $(TILE_ROOT)/build/nce_tile/orfs
export NUM_CORES ?= 4

export VERILOG_FILES := $(shell python3 $(TILE_ROOT)/flow/scripts/rtl_files.py $(TILE_RTL_DIR) nce_tile)
export SDC_FILE = $(TILE_ROOT)/constraints/nce_tile.sdc

# The SDC sets the period through a variable, which ORFS can't read.
export ABC_CLOCK_PERIOD_IN_PS = 904

# Libraries
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Mapping
# DONT_USE_CELLS must also name DFFHQx4 on make's command line, because the
# platform's config overwrites it. That flop has Q and no scan twin.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Hierarchy
# Every module is kept, so that register names carry their instance path
# (u_regfile/...) into placement and the scan plan.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
