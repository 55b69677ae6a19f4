# Carrier partition: ORFS synthesis, then our own OpenROAD stages.
#
# The checkout is laid anew for every session, so file dates mean nothing.
# Each stage leaves a stamp named by a key of its inputs' content (and of the
# stage before it), and runs again only when that key changes or its output
# is missing.

CARRIER_BUILD := $(ROOT)/$(BUILD)/brx_carrier
CARRIER_ORFS  := $(CARRIER_BUILD)/orfs
CARRIER_FLOW  := $(ROOT)/flow/carrier
CARRIER_STAMP := $(CARRIER_BUILD)/stamps
CARRIER_SDC   := $(ROOT)/constraints/brx_carrier.func.sdc
CARRIER_SDCS  := $(CARRIER_SDC) $(ROOT)/constraints/brx_carrier.shift.sdc \
                 $(ROOT)/constraints/brx_carrier.common.sdc
CARRIER_KEY    = $(shell $(ROOT)/scripts/flow_hash.sh $(1))

CARRIER_VERILOG ?= $(sort $(wildcard $(ROOT)/rtl/carrier/*.v)) \
                   $(sort $(wildcard $(ROOT)/rtl/common/*.v))

CARRIER_ORFS_MAKE = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CARRIER_FLOW)/config.mk \
                    WORK_HOME=$(CARRIER_ORFS) NUM_CORES=$(THREADS) \
                    CARRIER_VERILOG="$(CARRIER_VERILOG)"
CARRIER_SYNTH_OUT = $(CARRIER_ORFS)/results/ihp-sg13g2/brx_carrier/base/1_2_yosys.v

CARRIER_ENV      = CARRIER_BUILD=$(CARRIER_BUILD) CARRIER_SDC=$(CARRIER_SDC) THREADS=$(THREADS)
CARRIER_OPENROAD = openroad -no_init -threads $(THREADS) -exit

# stage keys
CARRIER_SYNTH_KEY := $(call CARRIER_KEY,$(CARRIER_VERILOG) $(CARRIER_FLOW)/config.mk \
    $(CARRIER_SDC) $(ROOT)/scripts/flow_hash.sh have:$(wildcard $(CARRIER_BUILD)/synth.v))
CARRIER_FLOORPLAN_KEY := $(call CARRIER_KEY,$(CARRIER_SYNTH_KEY) $(CARRIER_FLOW)/setup.tcl \
    $(CARRIER_FLOW)/floorplan.tcl $(CARRIER_FLOW)/pdn.tcl THREADS=$(THREADS) \
    have:$(wildcard $(CARRIER_BUILD)/2_floorplan.odb))
CARRIER_PLACE_KEY := $(call CARRIER_KEY,$(CARRIER_FLOORPLAN_KEY) $(CARRIER_SDCS) \
    $(CARRIER_FLOW)/global_place.tcl $(CARRIER_FLOW)/scan_stitch.tcl \
    $(CARRIER_FLOW)/detail_place.tcl $(CARRIER_FLOW)/report_place.tcl \
    have:$(wildcard $(CARRIER_BUILD)/3_place.odb))
CARRIER_ABSTRACT_KEY := $(call CARRIER_KEY,$(CARRIER_PLACE_KEY) $(CARRIER_SDCS) \
    $(CARRIER_FLOW)/abstract.tcl have:$(wildcard $(CARRIER_BUILD)/brx_carrier.lef))

.PHONY: carrier-synth carrier-floorplan carrier-place carrier-abstract

carrier-synth: $(CARRIER_STAMP)/synth.$(CARRIER_SYNTH_KEY)
carrier-floorplan: $(CARRIER_STAMP)/floorplan.$(CARRIER_FLOORPLAN_KEY)
carrier-place: $(CARRIER_STAMP)/place.$(CARRIER_PLACE_KEY)
carrier-abstract: $(CARRIER_STAMP)/abstract.$(CARRIER_ABSTRACT_KEY)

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

# One session for each corner, slow first: with both loaded, the fast view
# would take the slow corner's clock-to-output.
$(CARRIER_STAMP)/abstract.$(CARRIER_ABSTRACT_KEY): | $(CARRIER_STAMP)/place.$(CARRIER_PLACE_KEY)
	rm -f $(CARRIER_STAMP)/abstract.*
	set -o pipefail; cd $(ROOT) && $(CARRIER_ENV) $(CARRIER_OPENROAD) $(CARRIER_FLOW)/abstract.tcl 2>&1 | tee $(CARRIER_BUILD)/4_abstract_lef.log
	set -o pipefail; cd $(ROOT) && $(CARRIER_ENV) CARRIER_VIEW_CORNER=slow $(CARRIER_OPENROAD) $(CARRIER_FLOW)/abstract.tcl 2>&1 | tee $(CARRIER_BUILD)/4_abstract_slow.log
	set -o pipefail; cd $(ROOT) && $(CARRIER_ENV) CARRIER_VIEW_CORNER=fast $(CARRIER_OPENROAD) $(CARRIER_FLOW)/abstract.tcl 2>&1 | tee $(CARRIER_BUILD)/4_abstract_fast.log
	test -f $(CARRIER_BUILD)/brx_carrier_slow.lib -a -f $(CARRIER_BUILD)/brx_carrier_fast.lib
	touch $@
