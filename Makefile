# Secchia-BRX bonding receiver: build, flow and sign-off

SHELL := /bin/bash
ROOT  := $(CURDIR)

# Layout: compact is brx-2.0's outline, built from RTL under build/compact.
# base is brx-1.1's layout, built under build/, with its metal revision 2
# (brx-1.2) as the top that is judged. Both come from the same scripts, which
# read the setting. Sign-off writes its runs under build/signoff for both.
LAYOUT ?= compact
ifeq ($(LAYOUT),compact)
BUILD := build/compact
CARRIER_CONFIG := signoff/brx_carrier_compact.toml
CARRIER_SIGNOFF := build/signoff/brx_carrier-compact
TOP_CONFIG := signoff/brx_compact.toml
TOP_OUT := $(BUILD)/brx
TOP_SIGNOFF := build/signoff/brx-compact
TOP_DONE := top-gds
else ifeq ($(LAYOUT),base)
BUILD := build
CARRIER_CONFIG := signoff/brx_carrier.toml
CARRIER_SIGNOFF := build/signoff/brx_carrier
TOP_CONFIG := signoff/brx_rev2.toml
TOP_OUT := $(BUILD)/brx_rev2
TOP_SIGNOFF := build/signoff/brx-rev2
TOP_DONE := rev2-gds
else
$(error LAYOUT is base or compact, not $(LAYOUT))
endif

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

# CI: function checks, each layout's partition through placement, early
# sign-off on every level, and our own floorplan and constraint gates. The
# compact levels share their RTL and benches with brx-1.2's (the partition's
# design file and the revision's), so the benches run once, in check-function.
# The base layout's checks run in a make of their own, which may run beside
# the compact ones under make -j once the revision's RTL copy is written.
CI_OUT := $(BUILD)/ci
CI_PLACE_CHECK = env CI_ODB=$(BUILD)/brx_carrier/3_place.odb openroad -no_init -threads $(THREADS) \
                 -exit scripts/ci_place_check.tcl

.PHONY: check check-layout check-base-layout check-function check-flow check-early check-floorplan

check: check-function check-layout check-base-layout equiv-time-base top-base-rtl-check top-base-rtl-fails \
       counter-proof counter-proof-fails x-check

check-layout: check-flow check-early check-floorplan scan-sim-carrier

check-base-layout: rev2-rtl
	$(MAKE) LAYOUT=base check-layout

# The bench, coverage and mutants on the RTL of layout revision 2 (the
# patched copy); the bench also on brx-1.1's RTL, which is rtl/ itself.
check-function: rev2-rtl
	signoff run signoff/brx_carrier.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/brx_carrier
	signoff run signoff/brx_rev2.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/brx-rev2
	signoff run signoff/brx.toml --only lock,design,bench --out $(CI_OUT)/brx

check-flow: carrier-place
	env CI_SDC=constraints/brx_carrier.func.sdc $(CI_PLACE_CHECK)
	env CI_SDC=constraints/brx_carrier.shift.sdc $(CI_PLACE_CHECK)
	! env CI_SDC=tests/cases/ci_bad_names.sdc $(CI_PLACE_CHECK) > $(CI_OUT)/ci_bad_names.log 2>&1
	grep -q "port 'rx_valid' not found" $(CI_OUT)/ci_bad_names.log

ifeq ($(LAYOUT),compact)
check-early: carrier-place top-synth
	signoff run $(CARRIER_CONFIG) --early $(BUILD)/brx_carrier/3_place.odb --out $(CI_OUT)/brx_carrier-compact.early
	signoff run $(TOP_CONFIG) --early $(BUILD)/brx/synth.v --out $(CI_OUT)/brx-compact.early
else
check-early: carrier-place top-synth rev2-synth
	signoff run signoff/brx_carrier.toml --early $(BUILD)/brx_carrier/3_place.odb --out $(CI_OUT)/brx_carrier.early
	signoff run signoff/brx.toml --early $(BUILD)/brx/synth.v --out $(CI_OUT)/brx.early
	signoff run signoff/brx_rev2.toml --early $(BUILD)/brx_rev2/synth.v --out $(CI_OUT)/brx-rev2.early
endif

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
# top's levels check reads its run), and our own hand-off checks. On the
# base layout the revision's start and masks are checked against brx-1.1's.
# signoff-brx-1.2 is the same for brx-1.2, in build/.
.PHONY: signoff signoff-carrier signoff-top signoff-base signoff-brx-1.2

signoff: signoff-top views handoff x-check scan-sim sdc-check sdc-fails power antenna-strict-fails antenna-strict \
         $(if $(filter base,$(LAYOUT)),top-start-check top-start-fails mask-diff mask-diff-fails)

signoff-brx-1.2:
	$(MAKE) LAYOUT=base signoff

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
