SDE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SDE_ROOT := $(abspath $(SDE_FLOW)/..)
include $(SDE_FLOW)/common/platform.mk
include $(SDE_FLOW)/common/views.mk

# DESIGN
export DESIGN_NAME = sde_group
export DESIGN_NICKNAME = sde_group
include $(SDE_FLOW)/group/modules.mk
export VERILOG_FILES = $(foreach module,$(GROUP_MODULES),$(SDE_ROOT)/rtl/$(module).v)
export SDC_FILE = $(SDE_ROOT)/constraints/sde_group.sdc
export GROUP_SDC = $(SDC_FILE)

# SRAM VIEWS
export GROUP_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(GROUP_SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(GROUP_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SDE_VIEWS)/$(GROUP_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SDE_VIEWS)/$(GROUP_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SDE_VIEWS)/$(GROUP_SRAM)_typ_1p20V_25C.lib

# STAGES
include $(SDE_FLOW)/group/synth.mk
include $(SDE_FLOW)/group/floorplan.mk
include $(SDE_FLOW)/group/place.mk
include $(SDE_FLOW)/group/cts.mk
include $(SDE_FLOW)/group/route.mk
