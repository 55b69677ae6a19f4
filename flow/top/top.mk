# Top level brx: ORFS synthesis, then our own stages to GDS.
# Every stage runs under scripts/stage_top_run, which reruns it only when
# the content of its inputs has changed.

TOP_FLOW  := flow/top
TOP_BUILD := $(BUILD)/brx
TOP_ORFS  := $(TOP_BUILD)/orfs
TOP_STAGE := scripts/stage_top_run

# Partition abstract from the partition flow; our own estimate until it
# exists. Any goal past placement builds the routed partition and its views
# first and takes those.
CARRIER_VIEWS ?= $(BUILD)/brx_carrier
TOP_ROUTED_GOALS := top-cts top-route top-eco top-eco_more top-eco_clock top-eco_antenna top-final top-gds top-picture views signoff signoff-top \
                    handoff handoff-spef handoff-gds handoff-flat all
ifneq ($(filter $(TOP_ROUTED_GOALS),$(or $(MAKECMDGOALS),all)),)
CARRIER_LEF ?= $(CARRIER_VIEWS)/brx_carrier.lef
CARRIER_LIB ?= $(CARRIER_VIEWS)/brx_carrier_slow.lib
CARRIER_LIB_FAST ?= $(CARRIER_VIEWS)/brx_carrier_fast.lib
CARRIER_LIB_TYP ?= $(CARRIER_VIEWS)/brx_carrier_typ.lib
TOP_CARRIER := carrier-views
else
TOP_CARRIER = $(CARRIER_LEF) $(CARRIER_LIB)
endif
TOP_ESTIMATE  := $(TOP_BUILD)/carrier_estimate
CARRIER_LEF ?= $(firstword $(wildcard $(CARRIER_VIEWS)/brx_carrier.lef) $(TOP_ESTIMATE)/brx_carrier.lef)
CARRIER_LIB ?= $(firstword $(wildcard $(CARRIER_VIEWS)/brx_carrier_slow.lib $(CARRIER_VIEWS)/brx_carrier.lib) \
                           $(TOP_ESTIMATE)/brx_carrier.lib)
CARRIER_LIB_FAST ?= $(firstword $(wildcard $(CARRIER_VIEWS)/brx_carrier_fast.lib) $(CARRIER_LIB))
CARRIER_LIB_TYP ?= $(firstword $(wildcard $(CARRIER_VIEWS)/brx_carrier_typ.lib) $(CARRIER_LIB))

TOP_RTL := $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/common/*.v))
TOP_VERILOG ?= $(TOP_RTL)

TOP_ENV = TOP_BUILD=$(abspath $(TOP_BUILD)) THREADS=$(THREADS) TOP_LAYOUT=$(LAYOUT) \
          CARRIER_LEF=$(abspath $(CARRIER_LEF)) CARRIER_LIB=$(abspath $(CARRIER_LIB)) \
          CARRIER_LIB_FAST=$(abspath $(CARRIER_LIB_FAST)) CARRIER_LIB_TYP=$(abspath $(CARRIER_LIB_TYP)) \
          PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)
TOP_OPENROAD = env $(TOP_ENV) openroad -no_init -threads $(THREADS) -exit

TOP_COMMON := $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/settings.tcl flow/common/edge_diodes.tcl

.PHONY: top-synth top-floorplan top-pdn top-global-place top-scan top-place top-report \
        top-check top-check-fails top-cts top-route top-eco top-eco_more top-eco_clock top-eco_antenna top-final top-gds top-picture top-fit-rc

$(TOP_ESTIMATE)/brx_carrier.lef $(TOP_ESTIMATE)/brx_carrier.lib &: scripts/top_carrier_estimate.tcl
	tclsh scripts/top_carrier_estimate.tcl $(TOP_ESTIMATE)

# Synthesis in ORFS
top-synth: $(TOP_CARRIER)
	$(TOP_STAGE) $(TOP_BUILD)/synth.stamp $(TOP_BUILD)/synth.v \
	    $(TOP_VERILOG) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth.sh constraints/brx.func.sdc $(CARRIER_LEF) $(CARRIER_LIB) -- \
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
$(eval $(call top_stage,place,top-scan,$(TOP_BUILD)/scan.odb flow/common/spare_cells.tcl constraints/brx.func.sdc))
$(eval $(call top_stage,cts,top-place,$(TOP_BUILD)/place.odb constraints/brx.func.sdc \
    $(CARRIER_LIB_FAST) $(CARRIER_LIB_TYP)))
$(eval $(call top_stage,route,top-cts,$(TOP_BUILD)/cts.odb $(TOP_BUILD)/clock_taps.tcl $(TOP_FLOW)/report_clock.tcl \
    $(TOP_FLOW)/layer_rc.tcl $(TOP_FLOW)/corner_rc.tcl constraints/brx.func.sdc))
$(eval $(call top_stage,eco,top-route,$(TOP_BUILD)/route.odb $(TOP_BUILD)/clock_taps.tcl $(TOP_FLOW)/report_clock.tcl \
    $(TOP_FLOW)/layer_rc.tcl $(TOP_FLOW)/corner_rc.tcl $(TOP_FLOW)/extract.tcl flow/common/extract_rc.tcl constraints/brx.func.sdc))
$(eval $(call top_stage,eco_more,top-eco,$(TOP_BUILD)/eco.odb $(TOP_FLOW)/eco.tcl $(TOP_BUILD)/clock_taps.tcl \
    $(TOP_FLOW)/report_clock.tcl $(TOP_FLOW)/layer_rc.tcl $(TOP_FLOW)/corner_rc.tcl $(TOP_FLOW)/extract.tcl flow/common/extract_rc.tcl \
    constraints/brx.func.sdc))
$(eval $(call top_stage,eco_clock,top-eco_more,$(TOP_BUILD)/eco_more.odb $(TOP_FLOW)/eco.tcl $(TOP_BUILD)/clock_taps.tcl \
    $(TOP_FLOW)/report_clock.tcl $(TOP_FLOW)/layer_rc.tcl $(TOP_FLOW)/corner_rc.tcl $(TOP_FLOW)/extract.tcl flow/common/extract_rc.tcl \
    constraints/brx.func.sdc))
$(eval $(call top_stage,eco_antenna,top-eco_clock,$(TOP_BUILD)/eco_clock.odb $(TOP_FLOW)/eco.tcl $(TOP_BUILD)/clock_taps.tcl \
    $(TOP_FLOW)/report_clock.tcl $(TOP_FLOW)/layer_rc.tcl $(TOP_FLOW)/corner_rc.tcl $(TOP_FLOW)/extract.tcl flow/common/extract_rc.tcl \
    constraints/brx.func.sdc $(CARRIER_VIEWS)/final.odb))
$(eval $(call top_stage,final,top-eco_antenna,$(TOP_BUILD)/eco_antenna.odb flow/common/spare_cells.tcl))

# GDS: the top's DEF with the cells', SRAM's and partition's GDS merged in
TOP_PLATFORM  = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_LEF_FILES = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
                $(TOP_SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(abspath $(CARRIER_LEF))
TOP_GDS_FILES = $(TOP_PLATFORM)/gds/sg13g2_stdcell.gds \
                $(TOP_SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(abspath $(CARRIER_VIEWS))/final.gds

top-gds: top-final $(TOP_CARRIER)
	$(TOP_STAGE) $(TOP_BUILD)/gds.stamp $(TOP_BUILD)/final.gds \
	    $(TOP_FLOW)/gds.sh $(TOP_BUILD)/final.def $(TOP_LEF_FILES) $(TOP_GDS_FILES) -- \
	    $(TOP_FLOW)/run.sh $(TOP_BUILD)/logs/gds.log $(TOP_FLOW)/gds.sh $(abspath $(TOP_BUILD)) \
	        "$(TOP_LEF_FILES)" "$(TOP_GDS_FILES)"

top-global-place: top-global_place

# Refit the top's wire model (flow/top/layer_rc.tcl, committed) to the
# extraction of the routed database; not part of the build, since the
# route stage reads the file. TOP_FIT_RUN names the run in its header.
TOP_FIT_RUN ?= unnamed
top-fit-rc:
	$(TOP_FLOW)/run.sh $(TOP_BUILD)/logs/fit_rc.log $(TOP_OPENROAD) $(TOP_FLOW)/fit_rc.tcl
	python3 scripts/fit_layer_rc.py $(TOP_BUILD)/fit_rc.def $(TOP_BUILD)/fit_rc.spef $(TOP_FIT_RUN) \
	    $(TOP_FLOW)/layer_rc.tcl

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

# Picture of the routed top for the run records
TOP_PICTURE := runs/brx_compact_routed.png
.PHONY: top-picture
top-picture: $(TOP_DONE)
	klayout -zz -rd gds=$(TOP_OUT)/final.gds -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	    -rd out=$(TOP_PICTURE) -rd width=1400 -r $(TOP_FLOW)/picture.py

# Global-route use of the spine at the middle section's two edges, from the
# route stage's first guides
.PHONY: top-spine
top-spine: top-route
	env SPINE_ODB=$(TOP_BUILD)/route.odb SPINE_CUTS=$(TOP_BUILD)/reports/spine_cuts.txt \
	    openroad -no_init -exit scripts/spine_cut.tcl > $(TOP_BUILD)/logs/spine.log 2>&1
	set -o pipefail; while read -r side x low high; do \
	    python3 scripts/spine_use.py $(TOP_BUILD)/route_first.guide $$x $$low $$high "$$side edge" || exit 1; \
	done < $(TOP_BUILD)/reports/spine_cuts.txt | tee $(TOP_BUILD)/reports/spine_use.rpt
