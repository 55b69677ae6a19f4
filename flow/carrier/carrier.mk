# Carrier partition: ORFS synthesis, then our own OpenROAD stages.
#
# A checkout may be laid anew at any time, so file dates mean nothing.
# Each stage leaves a stamp named by a key of its inputs' content (and of the
# stage before it), and runs again only when that key changes or its output
# is missing.

CARRIER_BUILD := $(ROOT)/$(BUILD)/brx_carrier
CARRIER_ORFS  := $(CARRIER_BUILD)/orfs
CARRIER_FLOW  := $(ROOT)/flow/carrier
CARRIER_STAMP := $(CARRIER_BUILD)/stamps
CARRIER_SDC   := $(ROOT)/constraints/brx_carrier.func.sdc
# The stages read the functional SDC alone; shift is judged by sign-off.
CARRIER_SDCS  := $(CARRIER_SDC) $(ROOT)/constraints/brx_carrier.common.sdc
CARRIER_KEY    = $(shell $(ROOT)/scripts/flow_hash.sh $(1))

CARRIER_VERILOG ?= $(sort $(wildcard $(ROOT)/rtl/carrier/*.v)) \
                   $(sort $(wildcard $(ROOT)/rtl/common/*.v))

CARRIER_ORFS_MAKE = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CARRIER_FLOW)/config.mk \
                    WORK_HOME=$(CARRIER_ORFS) NUM_CORES=$(CARRIER_THREADS) \
                    CARRIER_VERILOG="$(CARRIER_VERILOG)"
CARRIER_SYNTH_OUT = $(CARRIER_ORFS)/results/ihp-sg13g2/brx_carrier/base/1_2_yosys.v

# streaming: the kit's cells and the SRAM, and the platform's layer map
CARRIER_PLATFORM  = $(FLOW_HOME)/platforms/ihp-sg13g2
CARRIER_SRAM      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CARRIER_LEF_FILES = $(CARRIER_PLATFORM)/lef/sg13g2_tech.lef $(CARRIER_PLATFORM)/lef/sg13g2_stdcell.lef \
                    $(CARRIER_SRAM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
CARRIER_GDS_FILES = $(CARRIER_PLATFORM)/gds/sg13g2_stdcell.gds \
                    $(CARRIER_SRAM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
# The SRAM's GDS leaves these bit-cell frames empty.
CARRIER_GDS_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

CARRIER_ENV      = CARRIER_BUILD=$(CARRIER_BUILD) CARRIER_SDC=$(CARRIER_SDC) THREADS=$(CARRIER_THREADS) \
                   CARRIER_LAYOUT=$(LAYOUT)
CARRIER_OPENROAD = openroad -no_init -threads $(CARRIER_THREADS) -exit

# A stage whose output is missing runs again, and every stage after it:
# their stamps go when make reads this file. The keys themselves hold
# content alone. With the outputs' presence in the keys, as before, a second
# make on a build that the first had filled from empty saw new keys and
# built the partition again.
CARRIER_OUTPUTS := synth:synth.v floorplan:2_floorplan.odb place:3_place.odb cts:4_cts.odb \
    route:final.odb gds:final.gds views:brx_carrier.lef
$(shell cd $(CARRIER_BUILD) 2>/dev/null && gone=; for pair in $(CARRIER_OUTPUTS); do \
    [ -n "$$gone" ] || [ -e "$${pair#*:}" ] || gone=1; \
    [ -z "$$gone" ] || rm -f "stamps/$${pair%%:*}".*; done)

# stage keys
CARRIER_SYNTH_KEY := $(call CARRIER_KEY,$(CARRIER_VERILOG) $(CARRIER_FLOW)/config.mk \
    $(CARRIER_SDC) $(ROOT)/scripts/flow_hash.sh)
CARRIER_FLOORPLAN_KEY := $(call CARRIER_KEY,$(CARRIER_SYNTH_KEY) $(CARRIER_FLOW)/setup.tcl \
    $(CARRIER_FLOW)/floorplan.tcl $(CARRIER_FLOW)/pdn.tcl THREADS=$(CARRIER_THREADS) LAYOUT=$(LAYOUT))
CARRIER_PLACE_KEY := $(call CARRIER_KEY,$(CARRIER_FLOORPLAN_KEY) $(CARRIER_SDCS) \
    $(CARRIER_FLOW)/global_place.tcl $(CARRIER_FLOW)/scan_stitch.tcl $(ROOT)/flow/common/edge_diodes.tcl \
    $(CARRIER_FLOW)/detail_place.tcl $(CARRIER_FLOW)/report_place.tcl $(ROOT)/flow/common/spare_cells.tcl)
CARRIER_CTS_KEY := $(call CARRIER_KEY,$(CARRIER_PLACE_KEY) $(CARRIER_SDCS) \
    $(CARRIER_FLOW)/cts.tcl $(CARRIER_FLOW)/report_clock.tcl)
CARRIER_ROUTE_KEY := $(call CARRIER_KEY,$(CARRIER_CTS_KEY) $(CARRIER_SDCS) \
    $(CARRIER_FLOW)/route.tcl $(CARRIER_FLOW)/report_clock.tcl $(ROOT)/flow/common/edge_diodes.tcl \
    $(ROOT)/flow/top/corner_rc.tcl $(ROOT)/flow/top/layer_rc.tcl)
CARRIER_GDS_KEY := $(call CARRIER_KEY,$(CARRIER_ROUTE_KEY) $(CARRIER_GDS_FILES) \
    $(CARRIER_PLATFORM)/sg13g2.lyt $(FLOW_HOME)/util/def2stream.py)
CARRIER_VIEWS_KEY := $(call CARRIER_KEY,$(CARRIER_GDS_KEY) $(CARRIER_SDCS) \
    $(CARRIER_FLOW)/abstract.tcl $(CARRIER_FLOW)/report_clock.tcl $(ROOT)/flow/common/extract_rc.tcl)

.PHONY: carrier-synth carrier-floorplan carrier-place carrier-cts carrier-route carrier-gds carrier-views

carrier-synth: $(CARRIER_STAMP)/synth.$(CARRIER_SYNTH_KEY)
carrier-floorplan: $(CARRIER_STAMP)/floorplan.$(CARRIER_FLOORPLAN_KEY)
carrier-place: $(CARRIER_STAMP)/place.$(CARRIER_PLACE_KEY)
carrier-cts: $(CARRIER_STAMP)/cts.$(CARRIER_CTS_KEY)
carrier-route: $(CARRIER_STAMP)/route.$(CARRIER_ROUTE_KEY)
carrier-gds: $(CARRIER_STAMP)/gds.$(CARRIER_GDS_KEY)
carrier-views: $(CARRIER_STAMP)/views.$(CARRIER_VIEWS_KEY)

# ORFS judges by dates, so its synthesis results are cleared first.
$(CARRIER_STAMP)/synth.$(CARRIER_SYNTH_KEY):
	rm -f $(CARRIER_STAMP)/synth.*
	mkdir -p $(CARRIER_STAMP)
	$(CARRIER_ORFS_MAKE) clean_synth
	$(CARRIER_ORFS_MAKE) $(CARRIER_SYNTH_OUT)
	cp $(CARRIER_SYNTH_OUT) $(CARRIER_BUILD)/synth.v
	touch $@

$(CARRIER_STAMP)/floorplan.$(CARRIER_FLOORPLAN_KEY): | $(CARRIER_STAMP)/synth.$(CARRIER_SYNTH_KEY)
	rm -f $(CARRIER_STAMP)/floorplan.*
	set -o pipefail; cd $(ROOT) && $(CARRIER_ENV) $(CARRIER_OPENROAD) $(CARRIER_FLOW)/floorplan.tcl 2>&1 | tee $(CARRIER_BUILD)/2_floorplan.log
	test -f $(CARRIER_BUILD)/2_floorplan.odb
	touch $@

$(CARRIER_STAMP)/place.$(CARRIER_PLACE_KEY): | $(CARRIER_STAMP)/floorplan.$(CARRIER_FLOORPLAN_KEY)
	rm -f $(CARRIER_STAMP)/place.* $(CARRIER_BUILD)/3_place.odb
	set -o pipefail; cd $(ROOT) && $(CARRIER_ENV) $(CARRIER_OPENROAD) $(CARRIER_FLOW)/global_place.tcl 2>&1 | tee $(CARRIER_BUILD)/3_1_global_place.log
	set -o pipefail; cd $(ROOT) && $(CARRIER_ENV) $(CARRIER_OPENROAD) $(CARRIER_FLOW)/detail_place.tcl 2>&1 | tee $(CARRIER_BUILD)/3_3_detail_place.log
	set -o pipefail; cd $(ROOT) && $(CARRIER_ENV) $(CARRIER_OPENROAD) $(CARRIER_FLOW)/report_place.tcl 2>&1 | tee $(CARRIER_BUILD)/3_report.log
	test -f $(CARRIER_BUILD)/3_place.odb
	touch $@

$(CARRIER_STAMP)/cts.$(CARRIER_CTS_KEY): | $(CARRIER_STAMP)/place.$(CARRIER_PLACE_KEY)
	rm -f $(CARRIER_STAMP)/cts.* $(CARRIER_BUILD)/4_cts.odb
	set -o pipefail; cd $(ROOT) && $(CARRIER_ENV) $(CARRIER_OPENROAD) $(CARRIER_FLOW)/cts.tcl 2>&1 | tee $(CARRIER_BUILD)/4_cts.log
	test -f $(CARRIER_BUILD)/4_cts.odb
	touch $@

$(CARRIER_STAMP)/route.$(CARRIER_ROUTE_KEY): | $(CARRIER_STAMP)/cts.$(CARRIER_CTS_KEY)
	rm -f $(CARRIER_STAMP)/route.* $(CARRIER_BUILD)/final.odb $(CARRIER_BUILD)/final.def
	set -o pipefail; cd $(ROOT) && $(CARRIER_ENV) $(CARRIER_OPENROAD) $(CARRIER_FLOW)/route.tcl 2>&1 | tee $(CARRIER_BUILD)/5_route.log
	test -f $(CARRIER_BUILD)/final.odb -a -f $(CARRIER_BUILD)/final.def
	touch $@

# KLayout reads the LEFs named in a run-time copy of the platform's .lyt, by
# paths relative to the DEF's folder; with wrong paths the GDS loses its vias
# with only a warning.
$(CARRIER_STAMP)/gds.$(CARRIER_GDS_KEY): | $(CARRIER_STAMP)/route.$(CARRIER_ROUTE_KEY)
	rm -f $(CARRIER_STAMP)/gds.* $(CARRIER_BUILD)/final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(CARRIER_PLATFORM)/sg13g2.lyt \
	    --output $(CARRIER_BUILD)/klayout.lyt --lef-files $(CARRIER_LEF_FILES) \
	    --reference-dir $(CARRIER_BUILD) --map-files $(CARRIER_PLATFORM)/sg13g2.map
	set -o pipefail; cd $(CARRIER_BUILD) && GDS_ALLOW_EMPTY='$(CARRIER_GDS_EMPTY)' klayout -zz \
	    -rd design_name=brx_carrier -rd in_def=$(CARRIER_BUILD)/final.def \
	    -rd in_files="$(CARRIER_GDS_FILES)" -rd seal_file="" -rd layer_map="" \
	    -rd out_file=$(CARRIER_BUILD)/final.gds -rd tech_file=$(CARRIER_BUILD)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(CARRIER_BUILD)/6_gds.log
	test -f $(CARRIER_BUILD)/final.gds
	touch $@

# Views for the top from the routed database. One session for each corner,
# slow first: with several loaded, the fast view would take the slow
# corner's clock-to-output.
$(CARRIER_STAMP)/views.$(CARRIER_VIEWS_KEY): | $(CARRIER_STAMP)/gds.$(CARRIER_GDS_KEY)
	rm -f $(CARRIER_STAMP)/views.*
	set -o pipefail; cd $(ROOT) && $(CARRIER_ENV) $(CARRIER_OPENROAD) $(CARRIER_FLOW)/abstract.tcl 2>&1 | tee $(CARRIER_BUILD)/7_views_lef.log
	set -o pipefail; cd $(ROOT) && $(CARRIER_ENV) CARRIER_VIEW_CORNER=slow $(CARRIER_OPENROAD) $(CARRIER_FLOW)/abstract.tcl 2>&1 | tee $(CARRIER_BUILD)/7_views_slow.log
	set -o pipefail; cd $(ROOT) && $(CARRIER_ENV) CARRIER_VIEW_CORNER=typ $(CARRIER_OPENROAD) $(CARRIER_FLOW)/abstract.tcl 2>&1 | tee $(CARRIER_BUILD)/7_views_typ.log
	set -o pipefail; cd $(ROOT) && $(CARRIER_ENV) CARRIER_VIEW_CORNER=fast $(CARRIER_OPENROAD) $(CARRIER_FLOW)/abstract.tcl 2>&1 | tee $(CARRIER_BUILD)/7_views_fast.log
	test -f $(CARRIER_BUILD)/brx_carrier.lef -a -f $(CARRIER_BUILD)/brx_carrier.v
	test -f $(CARRIER_BUILD)/brx_carrier_slow.lib -a -f $(CARRIER_BUILD)/brx_carrier_typ.lib \
	    -a -f $(CARRIER_BUILD)/brx_carrier_fast.lib
	touch $@
