# Secchia-BRX bonding receiver: build, flow and sign-off

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := build

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# threads for each flow run; runs repeat exactly at a fixed count, so the
# partition keeps its own count while the top takes more.
THREADS ?= 8
CARRIER_THREADS ?= 4

.PHONY: all model bench signoff clean

all: views

# The top that make signoff judges and hands off: layout revision 2, the
# metal revision of brx-1.1's layout. signoff-base judges that layout itself.
TOP_CONFIG ?= signoff/brx_rev2.toml
TOP_OUT ?= $(BUILD)/brx_rev2
TOP_SIGNOFF ?= $(BUILD)/signoff/brx-rev2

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

# CI: function checks, the partition through placement, early sign-off on
# both levels, and our own floorplan and constraint gates
CI_OUT := $(BUILD)/ci
CI_PLACE_CHECK = env CI_ODB=$(BUILD)/brx_carrier/3_place.odb openroad -no_init -threads $(THREADS) \
                 -exit scripts/ci_place_check.tcl

.PHONY: check check-function check-flow check-early check-floorplan

check: check-function check-flow check-early check-floorplan x-check scan-sim-carrier equiv-time-base \
       top-base-rtl-check top-base-rtl-fails counter-proof counter-proof-fails

# The bench, coverage and mutants on the RTL of layout revision 2 (the
# patched copy); the bench also on brx-1.1's RTL, which is rtl/ itself.
check-function: rev2-rtl
	signoff run signoff/brx_carrier.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/brx_carrier
	signoff run $(TOP_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/brx-rev2
	signoff run signoff/brx.toml --only lock,design,bench --out $(CI_OUT)/brx

check-flow: carrier-place
	env CI_SDC=constraints/brx_carrier.func.sdc $(CI_PLACE_CHECK)
	env CI_SDC=constraints/brx_carrier.shift.sdc $(CI_PLACE_CHECK)
	! env CI_SDC=tests/cases/ci_bad_names.sdc $(CI_PLACE_CHECK) > $(CI_OUT)/ci_bad_names.log 2>&1
	grep -q "port 'rx_valid' not found" $(CI_OUT)/ci_bad_names.log

check-early: carrier-place top-synth rev2-synth
	signoff run signoff/brx_carrier.toml --early $(BUILD)/brx_carrier/3_place.odb --out $(CI_OUT)/brx_carrier.early
	signoff run signoff/brx.toml --early $(BUILD)/brx/synth.v --out $(CI_OUT)/brx.early
	signoff run $(TOP_CONFIG) --early $(BUILD)/brx_rev2/synth.v --out $(CI_OUT)/brx-rev2.early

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
VIEWS_OPENROAD = env TOP_BUILD=$(TOP_OUT) TOP_VIEWS=$(VIEWS) CARRIER_VIEWS=$(BUILD)/brx_carrier \
                 THREADS=$(THREADS) openroad -no_init -threads $(THREADS) -exit flow/top/views.tcl

.PHONY: views
views: rev2-gds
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
.PHONY: signoff signoff-carrier signoff-top signoff-base

signoff: signoff-top views handoff x-check scan-sim sdc-check sdc-fails power antenna-strict-fails antenna-strict \
         top-start-check top-start-fails mask-diff mask-diff-fails

# Cores of each sign-off run, and flags for both (SIGNOFF_FLAGS=--release
# applies the release bars, --record writes runs/signoff.csv). Under make -j3
# the partition's sign-off runs beside the top's flow, and the top's views,
# scan shift and stricter antenna deck beside the top's sign-off.
CARRIER_SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS ?= 10
SIGNOFF_FLAGS ?=

signoff-carrier: carrier-views
	signoff run signoff/brx_carrier.toml -j $(CARRIER_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-carrier rev2-gds
	signoff run $(TOP_CONFIG) -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-base: signoff-carrier top-gds
	signoff run signoff/brx.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The revision's start must be brx-1.1's top: its clock ECO report equals
# the one of brx-1.1's clean run (t32) to the byte, and a changed copy fails.
.PHONY: top-start-check top-start-fails
top-start-check: top-final
	cmp $(BUILD)/brx/reports/eco_clock.rpt runs/brx-1.1_eco_clock.rpt
	@echo "top start: the clock ECO report equals brx-1.1's (t32)"

top-start-fails: top-final
	sed '1s/^/changed /' $(BUILD)/brx/reports/eco_clock.rpt > $(BUILD)/brx/reports/eco_clock_changed.rpt
	! cmp -s $(BUILD)/brx/reports/eco_clock_changed.rpt runs/brx-1.1_eco_clock.rpt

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
