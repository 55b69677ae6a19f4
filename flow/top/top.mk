# Top level brx: ORFS synthesis, then our own stages through placement.
# Every stage runs under scripts/stage_top_run, which reruns it only when
# the content of its inputs has changed.

TOP_FLOW  := flow/top
TOP_BUILD := $(BUILD)/brx
TOP_ORFS  := $(TOP_BUILD)/orfs
TOP_STAGE := scripts/stage_top_run

# Partition abstract from the partition flow; our own estimate until it exists
CARRIER_VIEWS ?= $(BUILD)/brx_carrier
TOP_ESTIMATE  := $(TOP_BUILD)/carrier_estimate
CARRIER_LEF ?= $(firstword $(wildcard $(CARRIER_VIEWS)/brx_carrier.lef) $(TOP_ESTIMATE)/brx_carrier.lef)
CARRIER_LIB ?= $(firstword $(wildcard $(CARRIER_VIEWS)/brx_carrier_slow.lib $(CARRIER_VIEWS)/brx_carrier.lib) \
                           $(TOP_ESTIMATE)/brx_carrier.lib)

TOP_VERILOG ?= $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/common/*.v))

TOP_ENV = TOP_BUILD=$(abspath $(TOP_BUILD)) THREADS=$(THREADS) \
          CARRIER_LEF=$(abspath $(CARRIER_LEF)) CARRIER_LIB=$(abspath $(CARRIER_LIB)) \
          PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)
TOP_OPENROAD = env $(TOP_ENV) openroad -no_init -threads $(THREADS) -exit

TOP_COMMON := $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/settings.tcl

.PHONY: top-synth top-floorplan top-pdn top-global-place top-scan top-place top-report \
        top-check top-check-fails

$(TOP_ESTIMATE)/brx_carrier.lef $(TOP_ESTIMATE)/brx_carrier.lib: scripts/top_carrier_estimate.tcl
	tclsh scripts/top_carrier_estimate.tcl $(TOP_ESTIMATE)

# Synthesis in ORFS
top-synth: $(CARRIER_LEF) $(CARRIER_LIB)
	$(TOP_STAGE) $(TOP_BUILD)/synth.stamp $(TOP_BUILD)/synth.v \
	    $(TOP_VERILOG) $(TOP_FLOW)/config.mk constraints/brx.func.sdc $(CARRIER_LEF) $(CARRIER_LIB) -- \
	    $(TOP_FLOW)/synth.sh $(abspath $(TOP_ORFS)) $(abspath $(TOP_BUILD)/synth.v) \
	        DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) NUM_CORES=$(THREADS) \
	        TOP_VERILOG="$(abspath $(TOP_VERILOG))" \
	        CARRIER_LEF=$(abspath $(CARRIER_LEF)) CARRIER_LIB=$(abspath $(CARRIER_LIB))

# Our own stages, each saving a database
define top_stage
top-$(1): $(2)
	$(TOP_STAGE) $(TOP_BUILD)/$(1).stamp $(TOP_BUILD)/$(1).odb \
	    $(TOP_FLOW)/$(1).tcl $(TOP_COMMON) $(3) -- \
	    $(TOP_FLOW)/run.sh $(TOP_BUILD)/logs/$(1).log $(TOP_OPENROAD) $(TOP_FLOW)/$(1).tcl
endef

$(eval $(call top_stage,floorplan,top-synth,$(TOP_BUILD)/synth.v constraints/brx.func.sdc $(CARRIER_LEF) $(CARRIER_LIB)))
$(eval $(call top_stage,pdn,top-floorplan,$(TOP_BUILD)/floorplan.odb))
$(eval $(call top_stage,global_place,top-pdn,$(TOP_BUILD)/pdn.odb))
$(eval $(call top_stage,scan,top-global_place,$(TOP_BUILD)/global_place.odb))
$(eval $(call top_stage,place,top-scan,$(TOP_BUILD)/scan.odb constraints/brx.func.sdc))

top-global-place: top-global_place

# placed timing at the slow corner
top-report: top-place
	$(TOP_STAGE) $(TOP_BUILD)/report.stamp $(TOP_BUILD)/reports/place_timing.rpt \
	    $(TOP_FLOW)/report.tcl $(TOP_COMMON) $(TOP_BUILD)/place.odb constraints/brx.func.sdc -- \
	    $(TOP_FLOW)/run.sh $(TOP_BUILD)/logs/report.log $(TOP_OPENROAD) $(TOP_FLOW)/report.tcl

# floorplan and scan targets on the placed database
TOP_CHECK = env CHECK_LEVEL=brx CHECK_ODB=$(TOP_BUILD)/place.odb openroad -no_init -exit \
            -threads $(THREADS) scripts/check_floorplan.tcl

top-check: top-place
	env CHECK_SETTINGS=$(TOP_FLOW)/settings.tcl $(TOP_CHECK)

# the same check must refuse a settings file that breaks the targets
top-check-fails: top-place
	! env CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl $(TOP_CHECK)
