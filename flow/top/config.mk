# ORFS synthesis of the top; the stages after it are our own (top.mk)
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM      = RM_IHPSG13_1P_512x64_c2_bm_bist

export DESIGN_NAME     = brx
export DESIGN_NICKNAME = brx
export PLATFORM        = ihp-sg13g2

# The partition is not synthesized here: its Liberty view makes it a black box.
TOP_VERILOG ?= $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.v)) \
               $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.v))
export VERILOG_FILES = $(TOP_VERILOG)
export SDC_FILE      = $(TOP_ROOT)/constraints/brx.func.sdc

# partition abstract, passed in by top.mk
CARRIER_LEF ?= $(TOP_ROOT)/build/brx_carrier/brx_carrier.lef
CARRIER_LIB ?= $(TOP_ROOT)/build/brx_carrier/brx_carrier.lib

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(CARRIER_LEF)
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM).gds

# Map against the slow corner, where the period is signed off.
export LIB_FILES = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
                   $(CARRIER_LIB)

export ABC_CLOCK_PERIOD_IN_PS = 8510.6

# ABC_AREA selects ABC's delay-mapping script, which gives the faster logic on
# this kit. Our floorplan stage takes ABC's buffers out again.
export ABC_AREA = 1

# Flat, so that instance names are the leaf names that sign-off reads. The
# (* keep *) copies of the broadcast and reset registers survive flattening.
export SYNTH_HIERARCHICAL = 0

export NUM_CORES ?= 4
