# Synthesis of the chip with ORFS

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = ovada_chip
export DESIGN_NICKNAME = ovada_chip
export PLATFORM = ihp-sg13g2

# Sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/ovada.sdc
export ABC_CLOCK_PERIOD_IN_PS = 10000

# Macros and pads
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist \
              RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
                         $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
                              $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) \
                              $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) \
                             $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast

# Mapping at the slow corner. The reserved analog pads have a view only in the kit's dummy
# library, which is read here for synthesis alone, so that Yosys knows the cell.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS) \
                   $(PLATFORM_DIR)/lib/sg13g2_io_dummy.lib

# Pads are never logic. Without this ABC takes input pads for buffers.
export DONT_USE_CELLS = sg13g2_IOPad*

# ABC's area script maps for delay on this kit and gives faster logic than its speed script.
# The buffers that ABC adds are removed again at the floorplan.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1
export SYNTH_HIERARCHICAL = 0

export NUM_CORES ?= 4
