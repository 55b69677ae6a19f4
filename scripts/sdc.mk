# Hand-off SDC of both levels, one file a mode and corner with the clock
# arrivals of the sign-off layouts written in, each checked alone in sta

SDC_OUT ?= $(BUILD)/sdc
SDC_THREADS ?= 2
CARRIER_SIGNOFF ?= $(BUILD)/signoff/brx_carrier
TOP_SIGNOFF ?= $(BUILD)/signoff/brx
CARRIER_VIEWS ?= $(BUILD)/brx_carrier
HANDOFF_FLOW ?= 1

# The run that each level's arrivals come from, as the SDC names it
SDC_TOP_RUN ?= $(TOP_SIGNOFF)
SDC_CARRIER_RUN ?= $(CARRIER_SIGNOFF)

SDC_LEVELS := brx brx_carrier
SDC_MODES := func shift
SDC_CORNERS := slow_1p08V_125C fast_1p32V_m40C
SDC_SETS := $(foreach level,$(SDC_LEVELS),$(foreach mode,$(SDC_MODES),$(addprefix $(level).$(mode).,$(SDC_CORNERS))))

# LEVEL.MODE.CORNER by part, and the file of a set
sdc_level = $(word 1,$(subst ., ,$(1)))
sdc_mode = $(word 2,$(subst ., ,$(1)))
sdc_corner = $(word 3,$(subst ., ,$(1)))
sdc_file = $(SDC_OUT)/$(call sdc_level,$(1)).$(call sdc_mode,$(1)).$(firstword $(subst _, ,$(call sdc_corner,$(1)))).sdc
sdc_figures = $(SDC_OUT)/project/$(notdir $(basename $(call sdc_file,$(1)))).figures

SDC_SIGNOFF_brx = $(TOP_SIGNOFF)
SDC_SIGNOFF_brx_carrier = $(CARRIER_SIGNOFF)
SDC_RUN_brx = $(SDC_TOP_RUN)
SDC_RUN_brx_carrier = $(SDC_CARRIER_RUN)

SDC_WRITE = openroad -no_init -threads $(SDC_THREADS) -exit scripts/write_sdc.tcl
SDC_CHECK = sta -no_init -threads $(SDC_THREADS) -exit scripts/check_sdc.tcl
sdc_check_env = CHECK_LEVEL=$(call sdc_level,$(1)) CHECK_MODE=$(call sdc_mode,$(1)) CHECK_CORNER=$(call sdc_corner,$(1)) \
    CHECK_SDC=$(call sdc_file,$(1)) CHECK_FIGURES=$(call sdc_figures,$(1)) \
    CHECK_NETLIST=$(SDC_SIGNOFF_$(call sdc_level,$(1)))/layout/final.v \
    CHECK_SPEF=$(SDC_SIGNOFF_$(call sdc_level,$(1)))/parasitics/$(call sdc_corner,$(1)).spef \
    CHECK_CARRIER_VIEWS=$(CARRIER_VIEWS)

.PHONY: sdc sdc-check sdc-fails

sdc: $(addprefix sdc-write.,$(SDC_SETS))

sdc-check: $(addprefix sdc-check.,$(SDC_SETS))

# The project SDC is read as sign-off reads it, on the routed database, and
# its figures are kept for the check beside the written file.
sdc-write.%: $(if $(HANDOFF_FLOW),signoff-top) | $(SDC_OUT)
	env SDC_LEVEL=$(call sdc_level,$*) SDC_MODE=$(call sdc_mode,$*) SDC_CORNER=$(call sdc_corner,$*) \
	    SDC_SIGNOFF=$(SDC_SIGNOFF_$(call sdc_level,$*)) SDC_RUN=$(SDC_RUN_$(call sdc_level,$*)) \
	    SDC_CARRIER_VIEWS=$(CARRIER_VIEWS) SDC_OUT=$(SDC_OUT) \
	    $(SDC_WRITE) > $(SDC_OUT)/logs/write_$*.log 2>&1

sdc-check.%: sdc-write.%
	env $(call sdc_check_env,$*) $(SDC_CHECK) > $(SDC_OUT)/logs/check_$*.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|check_sdc)' $(SDC_OUT)/logs/check_$*.log; exit $$status

# The check on broken copies of the partition's functional SDC at the slow
# corner, each of which must fail with its own message
SDC_CASES := $(SDC_OUT)/cases
SDC_CASE = brx_carrier.func.slow_1p08V_125C
SDC_CASE_FILE = $(call sdc_file,$(SDC_CASE))
sdc_case_check = ! env $(call sdc_check_env,$(SDC_CASE)) CHECK_SDC=$(SDC_CASES)/$(1).sdc $(SDC_CHECK) \
    > $(SDC_CASES)/$(1).log 2>&1

sdc-fails: sdc-write.$(SDC_CASE) sdc-write.brx_carrier.func.fast_1p32V_m40C | $(SDC_CASES)
	sed 's/^\(set_output_delay -clock core_clk -max \)[-0-9.]*\( \[get_ports {out_valid\)/\19.0\2/' \
	    $(SDC_CASE_FILE) > $(SDC_CASES)/value.sdc
	! cmp -s $(SDC_CASE_FILE) $(SDC_CASES)/value.sdc
	$(call sdc_case_check,value)
	grep -q '^FAIL: brx_carrier func slow setup, outputs: WNS -' $(SDC_CASES)/value.log
	grep -q '^check_sdc: brx_carrier func slow FAIL' $(SDC_CASES)/value.log
	sed 's/\[get_ports rx_rst_n\]/[get_ports rx_reset_n]/' $(SDC_CASE_FILE) > $(SDC_CASES)/renamed.sdc
	$(call sdc_case_check,renamed)
	grep -q "^FAIL: renamed.sdc: Warning .*port 'rx_reset_n' not found" $(SDC_CASES)/renamed.log
	grep -q '^check_sdc: brx_carrier func slow FAIL' $(SDC_CASES)/renamed.log
	sed '1a source /opt/signoff/sdc.tcl' $(SDC_CASE_FILE) > $(SDC_CASES)/helper.sdc
	$(call sdc_case_check,helper)
	grep -q '^FAIL: helper.sdc line 2 calls source' $(SDC_CASES)/helper.log
	grep -q '^FAIL: helper.sdc line 2 holds the absolute path /opt/signoff/sdc.tcl' $(SDC_CASES)/helper.log
	grep -q '^check_sdc: brx_carrier func slow FAIL' $(SDC_CASES)/helper.log
	cp $(call sdc_file,brx_carrier.func.fast_1p32V_m40C) $(SDC_CASES)/corner.sdc
	$(call sdc_case_check,corner)
	grep -q '^FAIL: corner.sdc does not say that it is for slow_1p08V_125C alone' $(SDC_CASES)/corner.log
	grep -q '^check_sdc: brx_carrier func slow FAIL' $(SDC_CASES)/corner.log
	! env $(call sdc_check_env,$(SDC_CASE)) CHECK_FIGURES=$(SDC_CASES)/missing.figures $(SDC_CHECK) \
	    > $(SDC_CASES)/missing.log 2>&1
	grep -q '^FAIL: missing input .*missing.figures' $(SDC_CASES)/missing.log
	grep -q '^check_sdc: brx_carrier func slow FAIL' $(SDC_CASES)/missing.log

$(SDC_OUT):
	mkdir -p $@/logs $@/project

$(SDC_CASES):
	mkdir -p $@
