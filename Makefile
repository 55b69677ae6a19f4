# Secchia-BRX bonding receiver: build, flow and sign-off

SHELL := /bin/bash
ROOT  := $(CURDIR)

# Layout: brx-2.0's compact outline, built from rtl/ under build/compact.
# The flow scripts read the setting, which also names brx-1.1's layout
# (base). That layout and its metal revision 2 (brx-1.2) are built from
# commit a668660, since rtl/ now holds the revision and the later fixes.
LAYOUT ?= compact
ifneq ($(LAYOUT),compact)
$(error LAYOUT=$(LAYOUT) is not built from this commit: brx-1.1 and brx-1.2 are built from a668660)
endif
BUILD := build/compact
CARRIER_CONFIG := signoff/brx_carrier_compact.toml
CARRIER_SIGNOFF := build/signoff/brx_carrier-compact
TOP_CONFIG := signoff/brx_compact.toml
TOP_OUT := $(BUILD)/brx
TOP_SIGNOFF := build/signoff/brx-compact
TOP_DONE := top-gds

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# threads for each flow run; runs repeat exactly at a fixed count, so the
# partition keeps its own count while the top takes more.
THREADS ?= 8
CARRIER_THREADS ?= 4

.PHONY: all model bench signoff clean

all: views

-include flow/carrier/carrier.mk
-include flow/top/top.mk
-include model/model.mk
-include tb/bench.mk
-include scripts/own_checks.mk
-include scripts/handoff.mk
-include scripts/release.mk
-include scripts/antenna.mk
-include scripts/power.mk
-include scripts/sdc.mk
-include scripts/formal.mk

# CI: function checks of both levels, the partition through placement,
# early sign-off on every level, and our own floorplan and constraint gates
CI_OUT := $(BUILD)/ci
CI_PLACE_CHECK = env CI_ODB=$(BUILD)/brx_carrier/3_place.odb openroad -no_init -threads $(THREADS) \
                 -exit scripts/ci_place_check.tcl

.PHONY: check check-layout check-function check-flow check-early check-floorplan

check: check-function check-layout equiv-time-base counter-proof counter-proof-fails \
       write-buffer-proof write-buffer-proof-fails x-check

check-layout: check-flow check-early check-floorplan scan-sim-carrier

check-function:
	signoff run $(CARRIER_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/brx_carrier-compact
	signoff run $(TOP_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/brx-compact

check-flow: carrier-place
	env CI_SDC=constraints/brx_carrier.func.sdc $(CI_PLACE_CHECK)
	env CI_SDC=constraints/brx_carrier.shift.sdc $(CI_PLACE_CHECK)
	! env CI_SDC=tests/cases/ci_bad_names.sdc $(CI_PLACE_CHECK) > $(CI_OUT)/ci_bad_names.log 2>&1
	grep -q "port 'rx_valid' not found" $(CI_OUT)/ci_bad_names.log

check-early: carrier-place top-synth
	signoff run $(CARRIER_CONFIG) --early $(BUILD)/brx_carrier/3_place.odb --out $(CI_OUT)/brx_carrier-compact.early
	signoff run $(TOP_CONFIG) --early $(BUILD)/brx/synth.v --out $(CI_OUT)/brx-compact.early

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

# Hand-off views of the top for chip integration: GDS, abstract LEF, netlist,
# SDC of each mode, and SPEF and Liberty of each corner, one session a corner
VIEWS := $(BUILD)/views
VIEWS_OPENROAD = env TOP_BUILD=$(TOP_OUT) TOP_VIEWS=$(VIEWS) CARRIER_VIEWS=$(BUILD)/brx_carrier TOP_LAYOUT=$(LAYOUT) \
                 THREADS=$(THREADS) openroad -no_init -threads $(THREADS) -exit flow/top/views.tcl

.PHONY: views
views: $(TOP_DONE)
	mkdir -p $(VIEWS)
	$(VIEWS_OPENROAD) > $(VIEWS)/views.log 2>&1
	for corner in slow typ fast; do \
	    env TOP_VIEW_CORNER=$$corner $(VIEWS_OPENROAD) > $(VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done
	cp $(TOP_OUT)/final.gds $(VIEWS)/brx.gds
	cp constraints/brx.func.sdc constraints/brx.shift.sdc $(VIEWS)/
	test -s $(VIEWS)/brx.lef -a -s $(VIEWS)/brx.v -a -s $(VIEWS)/brx_slow.lib \
	    -a -s $(VIEWS)/brx_typ.lib -a -s $(VIEWS)/brx_fast.lib

# Both levels from the RTL to GDS, sign-off of each (the partition first: the
# top's levels check reads its run), and our own hand-off checks
.PHONY: signoff signoff-carrier signoff-top

signoff: signoff-top views handoff x-check scan-sim sdc-check sdc-fails power antenna-strict-fails antenna-strict

# Cores of each sign-off run, and flags for both (SIGNOFF_FLAGS=--release
# applies the release bars, --record writes runs/signoff.csv). Under make -j3
# the partition's sign-off runs beside the top's flow, and the top's views,
# scan shift and stricter antenna deck beside the top's sign-off.
CARRIER_SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS ?= 10
SIGNOFF_FLAGS ?=

signoff-carrier: carrier-views
	signoff run $(CARRIER_CONFIG) -j $(CARRIER_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-carrier $(TOP_DONE)
	signoff run $(TOP_CONFIG) -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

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
