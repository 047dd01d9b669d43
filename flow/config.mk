PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = olmv
export DESIGN_NICKNAME = olmv
export PLATFORM = ihp-sg13g2

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# the checks read the source, since the flow drops SDC_FILE after synthesis
export CHECK_SDC_FILE = $(SDC_FILE)

# macros from setup's list
MACRO_LIST ?= $(WORK_HOME)/macros.mk
include $(MACRO_LIST)

MACROS = \
  RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist

$(foreach macro,$(MACROS),$(if $(filter $(macro),$(SRAM_MACROS)),,$(error $(macro) is not in the macro list $(MACRO_LIST))))

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_LEF_$(macro)))
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_GDS_$(macro)))
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(SRAM_SLOW_$(macro)))

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(SRAM_SLOW_$(macro)))
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(MACROS),$(SRAM_FAST_$(macro)))
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(MACROS),$(SRAM_TYP_$(macro)))
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl

# settings by stage, so a change reruns only from its stage
include $(PROJECT_DIR)/flow/floorplan.mk
include $(PROJECT_DIR)/flow/place.mk
include $(PROJECT_DIR)/flow/clock.mk
include $(PROJECT_DIR)/flow/route.mk
