# Release package for chip integration, gathered from the build

RELEASE_NAME ?= brx-2.1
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
RELEASE_BUILT = $(RELEASE_PARTITION) $(RELEASE_TOP) $(RELEASE_SDC) $(RELEASE_WRITTEN_SDC) $(RELEASE_DATABASES) $(RELEASE_REPORTS) \
    doc/integration.rst=doc/integration.rst

# A metal revision carries the partition of an earlier release unchanged.
# PARTITION_FROM names that release's package, PARTITION_MANIFEST its
# committed MANIFEST and PARTITION_SIGNOFF the report.json of its partition
# sign-off. The package then takes every partition/ file from there, after
# scripts/partition_same.py has held those files to the MANIFEST and the
# partition that this checkout built to them; its report goes into the
# package. The MANIFEST gives both partition sign-offs, that release's and
# this build's.
PARTITION_FROM ?=
PARTITION_MANIFEST ?=
PARTITION_SIGNOFF ?=
PARTITION_SAME = $(BUILD)/release/partition_same.rpt
release_path = $(firstword $(subst =, ,$(1)))
release_pair = $(if $(and $(PARTITION_FROM),$(filter partition/%,$(call release_path,$(1)))),$(call release_path,$(1))=$(PARTITION_FROM)/$(call release_path,$(1)),$(1))
RELEASE_FILES = $(foreach pair,$(RELEASE_BUILT),$(call release_pair,$(pair))) \
    $(if $(PARTITION_FROM),reports/partition_same.rpt=$(PARTITION_SAME))
RELEASE_CARRIER_LEVELS = $(if $(PARTITION_FROM), \
    --level brx_carrier $(PARTITION_SIGNOFF) partition/brx_carrier.odb \
    --level brx_carrier-rebuilt $(CARRIER_SIGNOFF)/report.json partition/brx_carrier.odb, \
    --level brx_carrier $(CARRIER_SIGNOFF)/report.json partition/brx_carrier.odb)

.PHONY: release release-build partition-same partition-same-fails

# With HANDOFF_FLOW empty, only what the build holds is packaged.
release: $(if $(HANDOFF_FLOW),release-build) $(if $(PARTITION_FROM),partition-same)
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
	    $(RELEASE_CARRIER_LEVELS) \
	    --level brx $(TOP_SIGNOFF)/report.json top/brx.odb $(RELEASE_SDC_CHECKS) || { rm -rf $(RELEASE_STAGE); exit 1; }
	rm -rf $(RELEASE)
	mv $(RELEASE_STAGE) $(RELEASE)

# The top's stages take the partition's own views, rather than the
# estimate, only when a routed goal is named on make's command line
# (flow/top/top.mk), so the flow runs in a make of its own with those goals.
release-build:
	$(MAKE) carrier-views views handoff sdc-check

partition-same:
	@[ -n "$(PARTITION_MANIFEST)" -a -n "$(PARTITION_SIGNOFF)" ] || \
	    { echo "partition-same: PARTITION_FROM needs PARTITION_MANIFEST and PARTITION_SIGNOFF" >&2; exit 1; }
	@[ -s "$(PARTITION_SIGNOFF)" ] || { echo "partition-same: no $(PARTITION_SIGNOFF)" >&2; exit 1; }
	mkdir -p $(dir $(PARTITION_SAME))
	$(PYTHON_EXE) scripts/partition_same.py $(PARTITION_MANIFEST) $(PARTITION_FROM) $(PARTITION_SAME) \
	    $(filter partition/%,$(RELEASE_BUILT))

# The check fails on a partition that differs: a LEF with one more line, a
# GDS that is another layout, the fast SPEF for the slow one and the placed
# database for the routed one.
PARTITION_SAME_BAD = $(BUILD)/release/partition_same_bad
partition-same-fails:
	rm -rf $(PARTITION_SAME_BAD) && mkdir -p $(PARTITION_SAME_BAD)
	{ cat $(CARRIER_VIEWS)/brx_carrier.lef; echo "# changed"; } > $(PARTITION_SAME_BAD)/brx_carrier.lef
	! $(PYTHON_EXE) scripts/partition_same.py $(PARTITION_MANIFEST) $(PARTITION_FROM) $(PARTITION_SAME_BAD)/lef.rpt \
	    $(patsubst partition/brx_carrier.lef=%,partition/brx_carrier.lef=$(PARTITION_SAME_BAD)/brx_carrier.lef,$(filter partition/%,$(RELEASE_BUILT))) \
	    > $(PARTITION_SAME_BAD)/lef.log
	grep -q "^FAIL  partition/brx_carrier.lef: .* differs$$" $(PARTITION_SAME_BAD)/lef.rpt
	! $(PYTHON_EXE) scripts/partition_same.py $(PARTITION_MANIFEST) $(PARTITION_FROM) $(PARTITION_SAME_BAD)/gds.rpt \
	    $(patsubst partition/brx_carrier.gds=%,partition/brx_carrier.gds=$(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds,$(filter partition/%,$(RELEASE_BUILT))) \
	    > $(PARTITION_SAME_BAD)/gds.log
	grep -q "^FAIL  partition/brx_carrier.gds: .*strmcmp exit" $(PARTITION_SAME_BAD)/gds.rpt
	! $(PYTHON_EXE) scripts/partition_same.py $(PARTITION_MANIFEST) $(PARTITION_FROM) $(PARTITION_SAME_BAD)/views.rpt \
	    $(patsubst partition/brx_carrier_slow.spef=%,partition/brx_carrier_slow.spef=$(CARRIER_VIEWS)/brx_carrier_fast.spef, \
	      $(patsubst partition/brx_carrier.odb=%,partition/brx_carrier.odb=$(CARRIER_VIEWS)/3_place.odb,$(filter partition/%,$(RELEASE_BUILT)))) \
	    > $(PARTITION_SAME_BAD)/views.log
	grep -q "^FAIL  partition/brx_carrier_slow.spef: .* line [0-9]* differs$$" $(PARTITION_SAME_BAD)/views.rpt
	grep -q "^FAIL  partition/brx_carrier.odb: " $(PARTITION_SAME_BAD)/views.rpt
	@echo "partition-same: fails on a changed LEF, another GDS, another corner's SPEF and the placed database"
