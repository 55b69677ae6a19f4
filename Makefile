# Secchia-BRX bonding receiver: build, flow and sign-off

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := build

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# threads for each flow run; runs repeat exactly at a fixed count
THREADS ?= 8

.PHONY: all model bench signoff clean

all: carrier-place top-place

-include flow/carrier/carrier.mk
-include flow/top/top.mk
-include model/model.mk
-include tb/bench.mk
-include scripts/own_checks.mk

# CI: function checks, the partition through placement, early sign-off on
# both levels, and our own floorplan and constraint gates
CI_OUT := $(BUILD)/ci
CI_PLACE_CHECK = env CI_ODB=$(BUILD)/brx_carrier/3_place.odb openroad -no_init -threads $(THREADS) \
                 -exit scripts/ci_place_check.tcl

.PHONY: check check-function check-flow check-early check-floorplan

check: check-function check-flow check-early check-floorplan x-check scan-sim-carrier

check-function:
	signoff run signoff/brx_carrier.toml --only lock,design,bench,mutants --out $(CI_OUT)/brx_carrier
	signoff run signoff/brx.toml --only lock,design,bench,mutants --out $(CI_OUT)/brx

check-flow: carrier-place
	env CI_SDC=constraints/brx_carrier.func.sdc $(CI_PLACE_CHECK)
	env CI_SDC=constraints/brx_carrier.shift.sdc $(CI_PLACE_CHECK)
	! env CI_SDC=tests/cases/ci_bad_names.sdc $(CI_PLACE_CHECK) > $(CI_OUT)/ci_bad_names.log 2>&1
	grep -q "port 'rx_valid' not found" $(CI_OUT)/ci_bad_names.log

check-early: carrier-place top-synth
	signoff run signoff/brx_carrier.toml --early $(BUILD)/brx_carrier/3_place.odb --out $(CI_OUT)/brx_carrier.early
	signoff run signoff/brx.toml --early $(BUILD)/brx/synth.v --out $(CI_OUT)/brx.early

CARRIER_CHECK = env CHECK_LEVEL=brx_carrier CHECK_ODB=$(BUILD)/brx_carrier/3_place.odb \
                CHECK_SIZING_ODB=$(BUILD)/brx_carrier/2_floorplan.odb \
                openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

check-floorplan: carrier-place
	env CHECK_SETTINGS=flow/carrier/floorplan.tcl $(CARRIER_CHECK)
	! env CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl $(CARRIER_CHECK) > $(CI_OUT)/floorplan_bad.log 2>&1
	grep -q "outside Metal1 to Metal5\|TopMetal2" $(CI_OUT)/floorplan_bad.log

$(CI_OUT):
	mkdir -p $@

check-flow check-function check-early check-floorplan: | $(CI_OUT)

clean:
	rm -rf $(BUILD)/*

# Placement picture of the top for the README (runs/brx_place.png)
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
               $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
               $(BUILD)/brx_carrier/brx_carrier.lef

.PHONY: picture
picture: top-place
	echo 'read_db $(BUILD)/brx/place.odb; write_def $(BUILD)/brx/place.def' > $(BUILD)/brx/write_def.tcl
	openroad -no_init -exit $(BUILD)/brx/write_def.tcl
	klayout -zz -rd def_file=$(BUILD)/brx/place.def -rd lefs="$(PICTURE_LEFS)" \
	    -rd out=runs/brx_place.png -rd width=1400 -r scripts/picture_def.py
