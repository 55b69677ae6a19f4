# Power of both levels at the slow, typical and fast corners, from the
# workload activity that sign-off applied

POWER ?= $(BUILD)/own_checks/power
POWER_CASES := $(POWER)/cases

# The sign-off runs whose netlists, parasitics and activity are read, and
# the names that the table gives them. With HANDOFF_FLOW empty, make reads
# what is there and runs no flow or sign-off.
POWER_TOP_SIGNOFF ?= $(TOP_SIGNOFF)
POWER_CARRIER_SIGNOFF ?= $(CARRIER_SIGNOFF)
POWER_CARRIER_VIEWS ?= $(CARRIER_VIEWS)
POWER_TOP_RUN ?= $(POWER_TOP_SIGNOFF)
POWER_CARRIER_RUN ?= $(POWER_CARRIER_SIGNOFF)

POWER_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
POWER_RUNS := $(foreach level,brx brx_carrier,$(addprefix $(level).,$(POWER_CORNERS)))

POWER_STA = sta -no_init -threads 1 -exit
POWER_LEVEL_ENV = POWER_OUT=$(POWER) POWER_CARRIER_VIEWS=$(POWER_CARRIER_VIEWS)
POWER_TOP_ENV = POWER_LEVEL=brx POWER_SIGNOFF=$(POWER_TOP_SIGNOFF) POWER_RUN=$(POWER_TOP_RUN)
POWER_CARRIER_ENV = POWER_LEVEL=brx_carrier POWER_SIGNOFF=$(POWER_CARRIER_SIGNOFF) POWER_RUN=$(POWER_CARRIER_RUN)
POWER_TABLE_ENV = POWER_TOP_SIGNOFF=$(POWER_TOP_SIGNOFF) POWER_CARRIER_SIGNOFF=$(POWER_CARRIER_SIGNOFF)

.PHONY: power power-corners power-fails

power: power-corners power-fails

power-corners: $(addprefix power.,$(POWER_RUNS))
	env POWER_OUT=$(POWER) $(POWER_TABLE_ENV) $(POWER_STA) scripts/power_table.tcl > $(POWER)/power_table.log 2>&1

power.brx.%: $(if $(HANDOFF_FLOW),signoff-top) | $(POWER)
	env $(POWER_LEVEL_ENV) $(POWER_TOP_ENV) POWER_CORNER=$* \
	    $(POWER_STA) scripts/power_corners.tcl > $(POWER)/brx_$*.log 2>&1

power.brx_carrier.%: $(if $(HANDOFF_FLOW),signoff-carrier) | $(POWER)
	env $(POWER_LEVEL_ENV) $(POWER_CARRIER_ENV) POWER_CORNER=$* \
	    $(POWER_STA) scripts/power_corners.tcl > $(POWER)/brx_carrier_$*.log 2>&1

# Each script on an input broken on purpose, on the partition at the typical
# corner. Every case must fail with its own message.
power-fails: power-corners | $(POWER_CASES)
	! env $(POWER_LEVEL_ENV) $(POWER_CARRIER_ENV) POWER_CORNER=typ_1p20V_25C \
	    POWER_OUT=$(POWER_CASES)/missing POWER_ACTIVITY=$(POWER_CASES)/missing.tcl \
	    $(POWER_STA) scripts/power_corners.tcl > $(POWER_CASES)/missing.log 2>&1
	grep -q '^FAIL: missing input .*/missing.tcl' $(POWER_CASES)/missing.log
	grep -q '^power_corners: [1-9][0-9]* failures' $(POWER_CASES)/missing.log
	awk 'NR % 4 == 0 || !/^set "::so::activity/' $(POWER_CARRIER_SIGNOFF)/activity/activity.tcl \
	    > $(POWER_CASES)/quarter.tcl
	! env $(POWER_LEVEL_ENV) $(POWER_CARRIER_ENV) POWER_CORNER=typ_1p20V_25C \
	    POWER_OUT=$(POWER_CASES)/quarter POWER_ACTIVITY=$(POWER_CASES)/quarter.tcl \
	    $(POWER_STA) scripts/power_corners.tcl > $(POWER_CASES)/quarter.log 2>&1
	grep -q '^FAIL: activity annotates .* pins (.* %, at least 95 %)' $(POWER_CASES)/quarter.log
	grep -q '^power_corners: [1-9][0-9]* failures' $(POWER_CASES)/quarter.log
	rm -rf $(POWER_CASES)/garbled
	mkdir -p $(POWER_CASES)/garbled
	cp -r $(addprefix $(POWER)/,$(subst .,_,$(POWER_RUNS))) $(POWER_CASES)/garbled/
	sed -i 's/^total_mw .*/total_mw 2.29e+01.5/' $(POWER_CASES)/garbled/brx_carrier_slow_1p08V_125C/power.txt
	! env POWER_OUT=$(POWER_CASES)/garbled $(POWER_TABLE_ENV) $(POWER_STA) scripts/power_table.tcl \
	    > $(POWER_CASES)/garbled.log 2>&1
	grep -q '^FAIL: no number for total_mw in .*brx_carrier_slow_1p08V_125C/power.txt' $(POWER_CASES)/garbled.log
	grep -q '^power_table: [1-9][0-9]* failures' $(POWER_CASES)/garbled.log

$(POWER) $(POWER_CASES):
	mkdir -p $@
