export DESIGN_NAME = freeport_azr
export DESIGN_NICKNAME = freeport_azr
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
ifeq ($(LEVEL),freeport_azr_wide)
SRAMS = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
endif

# sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# macros
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export REMOVE_ABC_BUFFERS = 1

# The speed grade and the wide derivative are built in the restricted kit
# that make kit derives, the speed grade at 130 MHz.
ifneq ($(filter $(LEVEL),freeport_azr_fast freeport_azr_wide),)
KIT_FOLDER = $(PROJECT_DIR)/build/kit
export TECH_LEF = $(KIT_FOLDER)/lef/sg13g2_tech.lef
export SC_LEF = $(KIT_FOLDER)/lef/sg13g2_stdcell.lef
export SLOW_LIB_FILES = $(KIT_FOLDER)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_FOLDER)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(KIT_FOLDER)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
endif
ifeq ($(LEVEL),freeport_azr_fast)
export ABC_CLOCK_PERIOD_IN_PS = 7690
endif

# routing
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
