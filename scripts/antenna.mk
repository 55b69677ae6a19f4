# Stricter antenna deck on both levels' final GDS

ANTENNA_OUT ?= $(BUILD)/own_checks
ANTENNA_CARRIER_GDS ?= $(BUILD)/brx_carrier/final.gds
ANTENNA_TOP_GDS ?= $(TOP_OUT)/final.gds
ANTENNA_THREADS ?= 1
PYTHON_EXE ?= python3

# The deck reads the GDS that sign-off judges (each level's final.gds), so in
# make signoff it runs once the GDS is written, beside that level's sign-off
# run under make -j. With ANTENNA_FLOW empty it reads the GDS that is there
# and runs no flow.
ANTENNA_FLOW ?= 1

ANTENNA_STRICT = env ANTENNA_THREADS=$(ANTENNA_THREADS) PYTHON_EXE=$(PYTHON_EXE) scripts/antenna_strict.sh

.PHONY: antenna-strict antenna-strict-carrier antenna-strict-top antenna-strict-fails

antenna-strict: antenna-strict-carrier antenna-strict-top

antenna-strict-carrier: $(if $(ANTENNA_FLOW),carrier-gds)
	$(ANTENNA_STRICT) $(ANTENNA_CARRIER_GDS) brx_carrier $(ANTENNA_OUT)/antenna_carrier

antenna-strict-top: $(if $(ANTENNA_FLOW),$(TOP_DONE))
	$(ANTENNA_STRICT) $(ANTENNA_TOP_GDS) brx $(ANTENNA_OUT)/antenna_top

# The report reader on a small report with one gate at 236 on Metal2 and one
# at 212 that may stand, and on a report that is not there. Both must fail.
ANTENNA_CASES := $(ANTENNA_OUT)/antenna_fails

antenna-strict-fails:
	mkdir -p $(ANTENNA_CASES)
	! $(PYTHON_EXE) scripts/antenna_report.py tests/cases/antenna_over.lyrdb > $(ANTENNA_CASES)/over.log 2>&1
	grep -q '^FAIL: gate at (105.065, 52.21) in brx_carrier, ratio 236.4 on Metal2' $(ANTENNA_CASES)/over.log
	test $$(grep -c '^FAIL: gate' $(ANTENNA_CASES)/over.log) -eq 1
	grep -q '^antenna_strict: brx_carrier FAIL, 1 of 2 gates over 220' $(ANTENNA_CASES)/over.log
	! $(PYTHON_EXE) scripts/antenna_report.py $(ANTENNA_CASES)/missing.lyrdb > $(ANTENNA_CASES)/missing.log 2>&1
	grep -q '^FAIL: no report at .*missing.lyrdb' $(ANTENNA_CASES)/missing.log
