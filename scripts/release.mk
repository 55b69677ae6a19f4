# Release package for chip integration, gathered from the build

RELEASE_NAME ?= brx-1.2
RELEASE ?= $(BUILD)/release/$(RELEASE_NAME)
RELEASE_STAGE = $(RELEASE).partial
RELEASE_CORNERS := slow typ fast

# Package path=build file, one pair a file
RELEASE_PARTITION = partition/brx_carrier.gds=$(CARRIER_VIEWS)/final.gds \
    partition/brx_carrier.lef=$(CARRIER_VIEWS)/brx_carrier.lef \
    partition/brx_carrier.v=$(CARRIER_VIEWS)/brx_carrier.v \
    $(foreach corner,$(RELEASE_CORNERS),partition/brx_carrier_$(corner).lib=$(CARRIER_VIEWS)/brx_carrier_$(corner).lib \
        partition/brx_carrier_$(corner).spef=$(CARRIER_VIEWS)/brx_carrier_$(corner).spef)
RELEASE_TOP = top/brx.gds=$(VIEWS)/brx.gds top/brx.lef=$(VIEWS)/brx.lef top/brx.v=$(VIEWS)/brx.v \
    $(foreach corner,$(RELEASE_CORNERS),top/brx_$(corner).lib=$(VIEWS)/brx_$(corner).lib \
        top/brx_$(corner).spef=$(VIEWS)/brx_$(corner).spef)
RELEASE_SDC = $(foreach mode,func shift,top/brx.$(mode).sdc=$(VIEWS)/brx.$(mode).sdc)
# Written SDC of both levels (scripts/sdc.mk), one a mode and corner, with
# the log of its own check
release_sdc_path = $(if $(filter brx,$(call sdc_level,$(1))),top,partition)/$(notdir $(call sdc_file,$(1)))
RELEASE_WRITTEN_SDC = $(foreach set,$(SDC_SETS),$(call release_sdc_path,$(set))=$(call sdc_file,$(set)))
RELEASE_SDC_CHECKS = $(foreach set,$(SDC_SETS),--sdc $(call release_sdc_path,$(set)) $(SDC_OUT)/logs/check_$(set).log)
RELEASE_DATABASES = partition/brx_carrier.odb=$(CARRIER_VIEWS)/final.odb top/brx.odb=$(TOP_OUT)/final.odb
RELEASE_REPORTS = $(foreach corner,$(FLAT_CORNERS),reports/lanes_$(corner).rpt=$(HANDOFF)/flat/func_$(corner)/lanes.rpt \
    reports/clock_$(corner).rpt=$(HANDOFF)/flat/func_$(corner)/clock.rpt)
RELEASE_FILES = $(RELEASE_PARTITION) $(RELEASE_TOP) $(RELEASE_SDC) $(RELEASE_WRITTEN_SDC) $(RELEASE_DATABASES) $(RELEASE_REPORTS) \
    doc/integration.rst=doc/integration.rst

.PHONY: release release-build

# With HANDOFF_FLOW empty, only what the build holds is packaged.
release: $(if $(HANDOFF_FLOW),release-build)
	@missing=0; \
	for pair in $(RELEASE_FILES); do \
	    [ -s $${pair/*=/} ] || { echo "release: missing $${pair/*=/} for $${pair%%=*}" >&2; missing=1; }; \
	done; \
	[ $$missing = 0 ] || { echo "release: files missing, nothing written to $(RELEASE)" >&2; exit 1; }
	@stale=0; \
	for mode in func shift; do \
	    cmp -s $(VIEWS)/brx.$$mode.sdc constraints/brx.$$mode.sdc || \
	        { echo "release: $(VIEWS)/brx.$$mode.sdc differs from constraints/brx.$$mode.sdc" >&2; stale=1; }; \
	done; \
	[ $$stale = 0 ] || { echo "release: files out of date, nothing written to $(RELEASE)" >&2; exit 1; }
	rm -rf $(RELEASE_STAGE)
	@for pair in $(RELEASE_FILES); do \
	    mkdir -p $(RELEASE_STAGE)/$$(dirname $${pair%%=*}) && cp $${pair/*=/} $(RELEASE_STAGE)/$${pair%%=*} || \
	        { rm -rf $(RELEASE_STAGE); exit 1; }; \
	done
	@$(PYTHON_EXE) scripts/release_manifest.py $(RELEASE_STAGE) $(RELEASE_NAME) $(addprefix --file ,$(RELEASE_FILES)) \
	    --level brx_carrier $(CARRIER_SIGNOFF)/report.json partition/brx_carrier.odb \
	    --level brx $(TOP_SIGNOFF)/report.json top/brx.odb $(RELEASE_SDC_CHECKS) || { rm -rf $(RELEASE_STAGE); exit 1; }
	rm -rf $(RELEASE)
	mv $(RELEASE_STAGE) $(RELEASE)

# The top's stages take the partition's own views, rather than the
# estimate, only when a routed goal is named on make's command line
# (flow/top/top.mk), so the flow runs in a make of its own with those goals.
release-build:
	$(MAKE) carrier-views views handoff sdc-check
