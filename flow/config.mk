# ----------------------------------------------------------------------------
# config.mk : ORFS design configuration for beauly_chip
# ----------------------------------------------------------------------------

export FLOW_TCL    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_TCL)/..)

# ----------------------------------------------------------------------------
# Design and views
# ----------------------------------------------------------------------------
export DESIGN_NAME     = beauly_chip
export DESIGN_NICKNAME = beauly_chip
export PLATFORM        = ihp-sg13g2

RTL_DIR   ?= $(PROJECT_DIR)/rtl
ADC_DIR   ?= $(PROJECT_DIR)/ip/beauly_adc
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS      = RM_IHPSG13_1P_512x64_c2_bm_bist \
             RM_IHPSG13_1P_512x16_c2_bm_bist \
             RM_IHPSG13_2P_512x32_c2_bm_bist

export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE     ?= $(PROJECT_DIR)/constraints/flow.sdc

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) $(ADC_DIR)/beauly_adc.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(ADC_DIR)/beauly_adc_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(ADC_DIR)/beauly_adc_fast.lib
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) $(ADC_DIR)/beauly_adc_typ.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# Setup at slow, hold at slow and fast
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Pad cells would otherwise serve ABC and the resizer as buffers
export DONT_USE_CELLS = sg13g2_IOPad*

include $(FLOW_TCL)/synth.mk
include $(FLOW_TCL)/floorplan.mk
include $(FLOW_TCL)/place.mk
include $(FLOW_TCL)/cts.mk
include $(FLOW_TCL)/route.mk
