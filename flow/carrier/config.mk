# ORFS synthesis of the carrier partition
CARRIER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM          = RM_IHPSG13_1P_512x64_c2_bm_bist

export DESIGN_NAME     = brx_carrier
export DESIGN_NICKNAME = brx_carrier
export PLATFORM        = ihp-sg13g2

# may be set on the make command line
CARRIER_VERILOG ?= $(sort $(wildcard $(CARRIER_ROOT)/rtl/carrier/*.v)) \
                   $(sort $(wildcard $(CARRIER_ROOT)/rtl/common/*.v))
export VERILOG_FILES = $(CARRIER_VERILOG)
export SDC_FILE      = $(CARRIER_ROOT)/constraints/brx_carrier.func.sdc

# delay-line SRAMs, every corner
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Map against the slow corner, where the period is signed off.
export LIB_FILES = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(ADDITIONAL_SLOW_LIBS)
export CORNERS   = slow fast

# ABC's clock is the core period; the SDC's first clock is read by no script here.
export ABC_CLOCK_PERIOD_IN_PS = 8510.6

# The delay-mapping script of ABC_AREA gives the faster logic on this kit. ABC's
# buffers are taken out in the floorplan stage and repair_design buffers afresh.
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# Modules keep their names, so that the SDC and the scan script can find
# synchronizer stages, the clock mux and the clock gates.
export SYNTH_HIERARCHICAL = 1

export NUM_CORES ?= 8
