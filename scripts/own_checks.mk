# Own checks: scan shift through every chain, unknown outputs after reset, and
# equivalence of the time base

OWN_CHECKS := $(BUILD)/own_checks

.PHONY: scan-sim scan-sim-carrier scan-sim-top x-check equiv-time-base mask-diff mask-diff-fails

# With SCAN_SIM_FLOW empty the shift reads the databases that are there and
# asks the flow for none.
SCAN_SIM_FLOW ?= 1

scan-sim: scan-sim-carrier scan-sim-top

# Each level must pass on its stitched netlist and fail on a copy in which
# one cell of its first chain is bypassed.
scan-sim-carrier: $(if $(SCAN_SIM_FLOW),carrier-place)
	scripts/scan_sim.sh brx_carrier $(BUILD)/brx_carrier/3_place.odb $(OWN_CHECKS)/scan_carrier
	! scripts/scan_sim.sh brx_carrier $(BUILD)/brx_carrier/3_place.odb $(OWN_CHECKS)/scan_carrier bad \
	    > $(OWN_CHECKS)/scan_carrier_bad.log 2>&1
	grep -q '^chain 0: FAIL.*comes back after' $(OWN_CHECKS)/scan_carrier/netlist_bad.sim.log

# The top's chains shift on its final database, where the route stage and
# the ECO have added buffers on the scan paths.
scan-sim-top: $(if $(SCAN_SIM_FLOW),$(TOP_DONE))
	scripts/scan_sim.sh brx $(TOP_OUT)/final.odb $(OWN_CHECKS)/scan_top
	! scripts/scan_sim.sh brx $(TOP_OUT)/final.odb $(OWN_CHECKS)/scan_top bad \
	    > $(OWN_CHECKS)/scan_top_bad.log 2>&1
	grep -q '^chain 16: FAIL.*comes back after' $(OWN_CHECKS)/scan_top/netlist_bad.sim.log

# The run must fail when core_rst_n is left out of the first assertion. It
# runs on the RTL of layout revision 2.
X_CHECK = env X_CHECK_RTL=$(abspath $(REV2_RTL))/rtl scripts/x_check.sh

x-check: rev2-rtl
	$(X_CHECK) $(OWN_CHECKS)/x_check
	! $(X_CHECK) $(OWN_CHECKS)/x_check core_rst_n > $(OWN_CHECKS)/x_check_bad.log 2>&1
	grep -q '^control outputs unknown: [1-9]' $(OWN_CHECKS)/x_check/x_check_core_rst_n.log

# The time base must be proven equal to its revision before the carry-select
# sums, and must fail on a copy in which one block carry ignores its carry-in.
equiv-time-base:
	scripts/equiv_time_base.sh $(OWN_CHECKS)/equiv_time_base
	! scripts/equiv_time_base.sh $(OWN_CHECKS)/equiv_time_base bad \
	    > $(OWN_CHECKS)/equiv_time_base_bad.log 2>&1
	grep -q 'are proven and [1-9][0-9]* are unproven' $(OWN_CHECKS)/equiv_time_base/bad/equiv.log

# The metal revision may change only metal and via layers: a hierarchical
# XOR of brx-1.1's top GDS, rebuilt from its own RTL, and the revision's.
# A copy of the partition's GDS with one Activ box more must fail it.
MASK_DIFF = $(OWN_CHECKS)/mask_diff
MASK_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

mask-diff: top-gds rev2-gds
	mkdir -p $(MASK_DIFF)
	$(PYTHON_EXE) scripts/mask_diff.py $(TOP_BUILD)/final.gds $(TOP_OUT)/final.gds $(MASK_LAYERS) $(MASK_DIFF)/mask_diff.rpt

mask-diff-fails: carrier-gds
	mkdir -p $(MASK_DIFF)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; l = db.Layout(); l.read(sys.argv[1]); \
	    l.top_cell().shapes(l.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000)); l.write(sys.argv[2])' \
	    $(CARRIER_VIEWS)/final.gds $(MASK_DIFF)/carrier_activ.gds
	! $(PYTHON_EXE) scripts/mask_diff.py $(CARRIER_VIEWS)/final.gds $(MASK_DIFF)/carrier_activ.gds $(MASK_LAYERS) \
	    $(MASK_DIFF)/mask_diff_bad.rpt > $(MASK_DIFF)/mask_diff_bad.log 2>&1
	grep -q '^1/0 .*Activ.drawing .*FAIL: not a metal or via layer' $(MASK_DIFF)/mask_diff_bad.rpt
