# ORFS synthesis of nce_top with nce_tile as a hardened block

export DESIGN_NAME = nce_top
export DESIGN_NICKNAME = nce_top
export PLATFORM = asap7

NCE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export WORK_HOME = $(NCE_ROOT)/build/nce_top/orfs

# sources
export VERILOG_FILES ?= $(addprefix $(NCE_ROOT)/rtl/, \
  nce_top.v nce_apb_regs.v nce_axis_in.v nce_axis_out.v nce_beam_select.v \
  nce_cdc_handshake.v nce_chest_pipe.v nce_clkgate.v nce_collect.v nce_core_regs.v \
  nce_dispatch.v nce_in_buffer.v nce_out_buffer.v nce_reset_sync.v nce_sram_256x64.v \
  nce_sync.v)
export SDC_FILE = $(NCE_ROOT)/constraints/nce_top.sdc

# The SDC sets the period through a variable, which ORFS can't read.
export ABC_CLOCK_PERIOD_IN_PS = 904

# hardened tile and SRAM
TILE_VIEWS ?= $(NCE_ROOT)/build/nce_tile
TILE_LEF ?= $(TILE_VIEWS)/nce_tile.lef
TILE_LIB ?= $(TILE_VIEWS)/nce_tile_slow.lib
TILE_GDS ?= $(TILE_VIEWS)/final.gds
export ADDITIONAL_LEFS = $(TILE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(TILE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# libraries
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# mapping
# The kit's adder map gives ripple chains of HAxp5, which cost 200 ps on the
# 16-bit sequence counters; ABC maps the adders itself for speed.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# hierarchy
# Every module is kept, so that each cell carries its unit's instance path
# (u_axis_out/...). Placement seeds whole units by that path; with flat names
# the combinational cells of a unit were left to drift across the die.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
